// Reference equalizer of the testbench: coefficient sets and the decisions of one block
class hoiho_dfe_reference;

  localparam int TAPS = 3;
  localparam int THRESHOLDS = 16;
  localparam int REGISTERS = 80;
  localparam int MAX_SETS = 256;
  localparam int SLOTS = 8;

  logic [15:0] register [MAX_SETS][REGISTERS];
  int tap [MAX_SETS][4][4][TAPS];
  int threshold [MAX_SETS][THRESHOLDS];

  // one block in progress under each candidate set
  int slot_set [SLOTS];
  int history [SLOTS][4][TAPS-1];
  logic [3:0] select [SLOTS];

  function void set_register(int set, int address, logic [15:0] value);
    register[set][address] = value;
    if (address < 64) begin
      if (address % 4 < TAPS) begin
        tap[set][address / 16][(address / 4) % 4][address % 4] = int'($signed(value[6:0]));
      end
    end else if (address < REGISTERS) begin
      threshold[set][address - 64] = int'($signed(value[11:0]));
    end
  endfunction

  function bit same(int a, int b);
    for (int r = 0; r < REGISTERS; r++) begin
      if (register[a][r] !== register[b][r]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Zero history and select 0 at the block's first symbol.
  function void start(int slot, int set);
    slot_set[slot] = set;
    select[slot] = 4'b0000;
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < TAPS - 1; t++) begin
        history[slot][i][t] = 0;
      end
    end
  endfunction

  function logic [3:0] symbol(int slot, logic [31:0] data);
    int k;
    int x [4][TAPS];
    int sum;
    int y;
    logic [3:0] decision;
    k = slot_set[slot];
    for (int i = 0; i < 4; i++) begin
      x[i][0] = int'($signed(data[8*i +: 8]));
      for (int t = 1; t < TAPS; t++) begin
        x[i][t] = history[slot][i][t-1];
      end
    end

    // FIR, rounding half-up, 12-bit saturation, then the threshold picked by the last decision
    for (int o = 0; o < 4; o++) begin
      sum = 0;
      for (int i = 0; i < 4; i++) begin
        for (int t = 0; t < TAPS; t++) begin
          sum += tap[k][o][i][t] * x[i][t];
        end
      end
      y = (sum + 32) >>> 6;
      if (y > 2047) y = 2047;
      if (y < -2048) y = -2048;
      decision[o] = (y >= threshold[k][select[slot]]);
    end

    for (int i = 0; i < 4; i++) begin
      for (int t = TAPS - 2; t > 0; t--) begin
        history[slot][i][t] = history[slot][i][t-1];
      end
      history[slot][i][0] = x[i][0];
    end
    select[slot] = decision;
    return decision;
  endfunction

  function logic [31:0] beat(int slot, logic [255:0] data);
    logic [31:0] decisions;
    for (int k = 0; k < 8; k++) begin
      decisions[4*k +: 4] = symbol(slot, data[32*k +: 32]);
    end
    return decisions;
  endfunction

endclass
