`timescale 1ns/1ps

// Self-checking top-level testbench of hoiho_dfe
module hoiho_dfe_tb;

  // sizes and limits of the specification
  localparam int TAPS = 3;
  localparam int THRESHOLDS = 16;
  localparam int REGISTERS = 80;
  localparam int NEW_BEATS = 30;
  localparam int ROUND = 256;
  localparam int LATENCY_LIMIT = 320;
  localparam int CREDIT_LIMIT = 300;
  localparam int FLIGHT_LIMIT = 12;
  localparam int MIN_SYMBOLS_PER_KCYCLE = 7500;

  // A refresh or broadcast is at least 82 cycles long (the disarm word, 16 idle cycles, 64 words
  // and the arm pulse), so smp_ready can't rise sooner after a core reset, and a new set can't
  // reach a block that is decided less than about a hundred cycles after the commit.
  localparam int REFRESH_MIN = 80;
  localparam int ARM_MIN = 96;

  // bench capacity; the stream is kept in a ring far larger than the beats in flight
  localparam int RING = 4096;
  localparam int MAX_MODEL_BEATS = 32768;
  localparam int MAX_SETS = 256;
  localparam int MAX_CAND = 8;
  localparam int MAX_CONF = 64;
  localparam int MAX_ERRORS = 20;
  localparam int NEVER = 32'h7fff_ffff;

  localparam int SRC_OFF = 0;
  localparam int SRC_LINE = 1;
  localparam int SRC_ALWAYS = 2;
  localparam int SRC_GAPS = 3;
  localparam int SRC_PATTERN = 4;
  localparam int SINK_HIGH = 0;
  localparam int SINK_LOW = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_PULSE = 3;
  localparam int GAP_PERIOD = 1024;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  logic [255:0] smp_data = '0;
  wire dec_valid;
  logic dec_ready = 1'b0;
  wire [31:0] dec_data;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [15:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  hoiho_dfe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  hoiho_dfe_reference reference = new();

  // run control
  localparam real CFG_PERIOD_NS = 4.0;
  string test_name = "workload";
  real period_ns = 1.0;
  real cfg_phase_ns = 0.3;
  int test_index = 0;
  int max_cycles = 30000;
  int errors = 0;
  bit finished = 1'b0;

  // At a falling edge, cycle is the number of rising edges so far, so the coming rising edge is
  // cycle + 1. Transfers are counted at that edge.
  int cycle = 0;
  int cfg_cycle = 0;

  // bench random numbers, independent of the simulator's seed
  longint unsigned data_seed = 64'h9e37_79b9_7f4a_7c15;
  longint unsigned ctl_seed = 64'hd1b5_4a32_d192_ed03;

  // accepted stream of the current core epoch
  logic [255:0] stream_beat [RING];
  int accept_edge [RING];
  int stream_count = 0;
  int out_next = 0;
  int epoch = 0;

  // source
  int src_mode = SRC_OFF;
  int src_limit = -1;
  int src_credit = 0;
  int src_phase = 0;
  int src_skip = 0;
  bit src_pending = 1'b0;
  bit src_from_file = 1'b0;
  bit src_lsb = 1'b0;
  int credit_lost = 0;
  bit gap_pattern [GAP_PERIOD];

  // sink
  int sink_mode = SINK_LOW;
  int sink_percent = 50;
  bit hold_armed = 1'b0;
  logic [31:0] hold_data = '0;
  int last_ready_low = 0;
  int pulse_gap = 8;
  int pulse_left = 0;
  int pulse_count = 0;

  // latency
  int max_latency = 0;
  int max_latency_beat = -1;
  int late_reported = -1;
  int most_in_flight = 0;

  // counters and measurement windows
  int taken_total = 0;
  int accepted_total = 0;
  int window_start = NEVER;
  int window_end = NEVER;
  int window_takes = 0;
  int window_accepts = 0;
  int window_ready_low = 0;
  int ready_low_in_stall = 0;
  bit burst_active = 1'b0;
  int burst_left = 0;

  // reset windows, as the rising edges at which the pin is first seen
  int core_fall_edge = 1;
  int core_rise_edge = NEVER;
  int core_quiet_until = NEVER;
  int cfg_fall_edge = 1;
  int cfg_rise_edge = NEVER;

  // coefficient sets: every commit with effect, every refresh and every commit that a
  // configuration reset may or may not cancel adds one
  int set_avail [MAX_SETS];
  string set_name [MAX_SETS];
  int set_blocks [MAX_SETS];
  int set_count = 0;
  int epoch_base_set = 0;
  logic [15:0] set_scratch [REGISTERS];

  // register port model
  logic [15:0] staged [256];
  logic [15:0] committed [REGISTERS];
  bit cfg_written = 1'b0;
  int newest_commit = -1;
  bit pending_known = 1'b1;
  bit pending_expected = 1'b0;
  int last_transfer_cfg = -1000;
  int core_release_cfg = -1000;

  // register access server
  bit command_write = 1'b0;
  logic [7:0] command_address = '0;
  logic [15:0] command_data = '0;
  bit command_may_wait = 1'b0;
  logic [15:0] command_result = '0;
  int commands_issued = 0;
  int commands_served = 0;
  realtime command_done_ns = 0.0;
  bit trace_cfg = 1'b0;
  int commit_req_clk = 0;
  int commit_ack_wait = 0;
  int commit_ack_phase = 0;
  longint commit_ack_ps = 0;
  int cfg_req_clk = 0;
  int cfg_ack_clk = 0;
  int cfg_ack_wait = 0;
  int cfg_ack_phase = 0;
  longint cfg_ack_ps = 0;

  // last falling edge of clk and the measured period, in ps
  longint clk_fall_ps = 0;
  longint clk_period_ps = 0;

  // STATUS reads of 0, each checked against the blocks complete by then
  int conf_edge [MAX_CONF];
  int conf_set [MAX_CONF];
  int conf_blocks [MAX_CONF];
  int conf_epoch [MAX_CONF];
  int conf_count = 0;

  // block checking
  int cur_block = -1;
  int cand_count = 0;
  int cand_set [MAX_CAND];
  bit cand_alive [MAX_CAND];
  logic [31:0] cand_expect [MAX_CAND];
  bit block_reported = 1'b0;
  int blocks_checked = 0;
  int blocks_ambiguous = 0;

  // the last blocks checked, for STATUS reads that come after them
  localparam int CLOSED = 128;
  int closed_set [CLOSED];
  int closed_last_edge [CLOSED];
  int closed_count = 0;

  // LSB phase: the set in use, and the product bits whose error would flip a kept decision
  int lsb_set = -1;
  int lsb_threshold = 0;
  int lsb_symbols = 0;
  int lsb_missed = 0;
  bit lsb_down [8][4][4][TAPS];
  bit lsb_up [8][4][4][TAPS];

  // reference model files
  int model_epoch = -1;
  logic [255:0] model_sample [MAX_MODEL_BEATS];
  logic [31:0] model_decision [MAX_MODEL_BEATS];
  logic [15:0] model_coef [REGISTERS];
  int model_beats = 0;
  int model_decisions = 0;
  int model_checked = 0;

  // ---------------------------------------------------------------------------------------------
  // utilities

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors, the rest are not shown");
    end
  endfunction

  function automatic longint unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int ctl_random(int range);
    longint unsigned value;
    value = next_random(ctl_seed);
    return int'(value % longint'(range));
  endfunction

  function automatic int ctl_between(int low, int high);
    return low + ctl_random(high - low + 1);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 4; word++) begin
      beat[64*word +: 64] = next_random(data_seed);
    end
    return beat;
  endfunction

  task automatic clk_wait(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic cfg_wait(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // Inside an expression, Verilator drops the fraction of $realtime, so it is read into a variable
  // first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // register map and coefficient sets

  function automatic logic [15:0] register_value(int address, logic [15:0] data);
    if (address < 64) begin
      return (address % 4 < TAPS) ? {9'b0, data[6:0]} : 16'h0000;
    end
    if (address < 80) begin
      return {4'b0, data[11:0]};
    end
    return 16'h0000;
  endfunction

  function automatic bit is_coefficient(int address);
    return (address < 64) ? (address % 4 < TAPS) : (address < 80);
  endfunction

  function automatic int tap_address(int o, int i, int t);
    return o * 16 + i * 4 + t;
  endfunction

  // Adds the set in set_scratch, usable by blocks decided from avail + ARM_MIN on.
  function automatic int add_set(int avail, string name);
    int k;
    k = set_count;
    if (k >= MAX_SETS) begin
      fail("bench: too many coefficient sets");
      return MAX_SETS - 1;
    end
    set_count++;
    for (int a = 0; a < REGISTERS; a++) begin
      reference.set_register(k, a, set_scratch[a]);
    end
    set_avail[k] = avail;
    set_name[k] = name;
    set_blocks[k] = 0;
    return k;
  endfunction

  // Every tap over its full range, thresholds over the range of y.
  function automatic void make_random_set();
    for (int a = 0; a < REGISTERS; a++) begin
      if (a < 64) begin
        set_scratch[a] = register_value(a, 16'(ctl_between(-64, 63)));
      end else begin
        set_scratch[a] = register_value(a, 16'(ctl_between(-300, 300)));
      end
    end
  endfunction

  // Three families of sets that decide most symbols differently from each other: a strong
  // main tap of either sign with thresholds on the matching side of zero (families 0 and 1),
  // or a strong tap from the next rail (family 2). Only 12 taps and the thresholds are set,
  // so a change of family costs at most 28 register writes.
  function automatic void make_family_set(int family, bit random_cross);
    int o;
    int i;
    int t;
    int value;
    for (int a = 0; a < REGISTERS; a++) begin
      o = a / 16;
      i = (a / 4) % 4;
      t = a % 4;
      if (random_cross && a < 64) begin
        value = ctl_between(-10, 10);
      end else begin
        value = int'($signed(staged[a]));
      end
      if (a >= 64) begin
        case (family)
          0: value = ctl_between(-48, -8);
          1: value = ctl_between(8, 48);
          default: value = ctl_between(-24, 24);
        endcase
      end else if (t == 0 && i == o) begin
        case (family)
          0: value = ctl_between(48, 63);
          1: value = -ctl_between(48, 63);
          default: value = ctl_between(-10, 10);
        endcase
      end else if (t == 0 && i == (o + 1) % 4) begin
        value = (family == 2) ? ctl_between(48, 63) : ctl_between(-10, 10);
      end else if (t == 1 && i == o) begin
        value = ctl_between(-20, 20);
      end
      set_scratch[a] = register_value(a, 16'(value));
    end
  endfunction

  // A main tap far from its old value, of the other sign.
  function automatic logic [15:0] flipped_tap(logic [15:0] value);
    return ($signed(value[6:0]) >= 0) ? 16'h0044 : 16'h003c;
  endfunction

  // Odd taps everywhere, a main tap of +1 or -1 for the symbol generator to solve with, and one
  // threshold in all sixteen places, so that the decision loop's select does not matter.
  function automatic void make_lsb_set(int threshold);
    for (int a = 0; a < REGISTERS; a++) begin
      if (a >= 64) begin
        set_scratch[a] = register_value(a, 16'(threshold));
      end else if (a % 4 == 0 && a / 16 == (a / 4) % 4) begin
        set_scratch[a] = register_value(a, ctl_random(2) ? 16'h0001 : 16'hffff);
      end else begin
        set_scratch[a] = register_value(a, 16'(2 * ctl_between(-3, 2) + 1));
      end
    end
  endfunction

  function automatic int data_between(int low, int high);
    longint unsigned value;
    value = next_random(data_seed);
    return low + int'(value % longint'(high - low + 1));
  endfunction

  // Symbol k tests output rail k mod 4. Its full sum is solved to 64T-32 or 64T-33 through the
  // rail's own sample, so y sits at T or one below: a product or rounding one LSB low then turns
  // a 1 into 0, one LSB high a 0 into 1. Whether each product was odd or even at such a symbol is
  // recorded per tile, rail, input rail and tap, because only an odd product can lose bit 0.
  function automatic logic [255:0] lsb_beat();
    logic [255:0] beat;
    logic [255:0] last;
    int history [TAPS][4];
    int o;
    int k;
    int tile;
    int target;
    int rest;
    int value;
    int free;
    bit solved;
    bit low;
    last = (stream_count > 0) ? stream_beat[(stream_count - 1) % RING] : '0;
    for (int t = 1; t < TAPS; t++) begin
      for (int i = 0; i < 4; i++) begin
        history[t][i] = int'($signed(last[32 * (8 - t) + 8 * i +: 8]));
      end
    end
    tile = (stream_count / NEW_BEATS) % 8;
    for (int j = 0; j < 8; j++) begin
      k = 8 * stream_count + j;
      o = k % 4;
      low = ((k / 4) % 2 == 0);
      target = 64 * lsb_threshold - (low ? 32 : 33);
      // Two free rails are drawn, the third is aimed so that the tested rail's own sample lands
      // near a random value, and that sample is then solved exactly.
      solved = 1'b0;
      for (int attempt = 0; attempt < 8 && !solved; attempt++) begin
        free = (o + 1 + data_between(0, 2)) % 4;
        rest = 0;
        for (int i = 0; i < 4; i++) begin
          if (i != o && i != free) history[0][i] = data_between(-64, 63);
          for (int t = 0; t < TAPS; t++) begin
            if ((i != o && i != free) || t != 0) rest += reference.tap[lsb_set][o][i][t] * history[t][i];
          end
        end
        value = target - rest - reference.tap[lsb_set][o][o][0] * data_between(-64, 63);
        history[0][free] = value / reference.tap[lsb_set][o][free][0];
        if (history[0][free] > 127) history[0][free] = 127;
        if (history[0][free] < -128) history[0][free] = -128;
        rest += reference.tap[lsb_set][o][free][0] * history[0][free];
        value = reference.tap[lsb_set][o][o][0] * (target - rest);
        if (value >= -128 && value <= 127) begin
          history[0][o] = value;
          solved = 1'b1;
        end
      end
      if (solved) begin
        lsb_symbols++;
        for (int i = 0; i < 4; i++) begin
          for (int t = 0; t < TAPS; t++) begin
            if (low && history[t][i] % 2 != 0) lsb_down[tile][o][i][t] = 1'b1;
            if (!low && history[t][i] % 2 == 0) lsb_up[tile][o][i][t] = 1'b1;
          end
        end
      end else begin
        lsb_missed++;
      end
      for (int i = 0; i < 4; i++) begin
        beat[32 * j + 8 * i +: 8] = 8'(history[0][i]);
      end
      for (int t = TAPS - 1; t > 0; t--) begin
        for (int i = 0; i < 4; i++) begin
          history[t][i] = history[t - 1][i];
        end
      end
    end
    return beat;
  endfunction

  function automatic int lsb_reached();
    int count;
    count = 0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int o = 0; o < 4; o++) begin
        for (int i = 0; i < 4; i++) begin
          for (int t = 0; t < TAPS; t++) begin
            count += lsb_down[tile][o][i][t] + lsb_up[tile][o][i][t];
          end
        end
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // block checking

  function automatic int block_row0_edge(int b);
    return (b == 0) ? accept_edge[0] : accept_edge[(NEW_BEATS * b - 2) % RING];
  endfunction

  // A block's candidates run from the newest set that every tile was known to hold when the
  // block's first row was accepted, to the newest set that could have been armed before the
  // block began. Equal sets count once.
  function automatic void open_block(int b, int take);
    int low;
    int high;
    int row0;
    bit seen;
    row0 = block_row0_edge(b);
    low = epoch_base_set;
    for (int n = 0; n < conf_count; n++) begin
      if (conf_epoch[n] == epoch && conf_edge[n] < row0 && conf_set[n] > low) begin
        low = conf_set[n];
      end
    end
    high = low;
    for (int k = low + 1; k < set_count; k++) begin
      if (set_avail[k] + ARM_MIN < take) high = k;
    end
    cand_count = 0;
    for (int k = high; k >= low; k--) begin
      seen = 1'b0;
      for (int c = 0; c < cand_count; c++) begin
        if (reference.same(cand_set[c], k)) seen = 1'b1;
      end
      if (!seen) begin
        if (cand_count == MAX_CAND) begin
          fail($sformatf("bench: block %0d has more than %0d candidate sets", b, MAX_CAND));
        end else begin
          cand_set[cand_count] = k;
          cand_count++;
        end
      end
    end
    for (int c = 0; c < cand_count; c++) begin
      cand_alive[c] = 1'b1;
      reference.start(c, cand_set[c]);
      if (b > 0) begin
        void'(reference.beat(c, stream_beat[(NEW_BEATS * b - 2) % RING]));
        void'(reference.beat(c, stream_beat[(NEW_BEATS * b - 1) % RING]));
      end else begin
        void'(reference.beat(c, 256'b0));
        void'(reference.beat(c, 256'b0));
      end
    end
    cur_block = b;
    block_reported = 1'b0;
  endfunction

  function automatic void close_block(int b);
    int chosen;
    int alive;
    chosen = -1;
    alive = 0;
    for (int c = 0; c < cand_count; c++) begin
      if (cand_alive[c]) begin
        alive++;
        if (chosen < 0 || cand_set[c] < chosen) chosen = cand_set[c];
      end
    end
    blocks_checked++;
    if (alive > 1) blocks_ambiguous++;
    closed_set[closed_count % CLOSED] = chosen;
    closed_last_edge[closed_count % CLOSED] = accept_edge[(NEW_BEATS * b + NEW_BEATS - 1) % RING];
    closed_count++;
    if (chosen >= 0) begin
      set_blocks[chosen]++;
      for (int n = 0; n < conf_count; n++) begin
        if (conf_epoch[n] == epoch && reference.same(conf_set[n], chosen)
            && accept_edge[(NEW_BEATS * b + NEW_BEATS - 1) % RING] < conf_edge[n]) begin
          conf_blocks[n]++;
        end
      end
    end
  endfunction

  function automatic void check_output(logic [31:0] data, int take);
    int j;
    int b;
    int latency;
    int alive;
    string detail;
    j = out_next;
    if (j >= stream_count) begin
      fail($sformatf("output beat %0d delivered, but only %0d beats were accepted", j, stream_count));
      return;
    end

    // latency, unless dec_ready was low since the beat was accepted
    latency = take - accept_edge[j % RING];
    if (latency > max_latency) begin
      max_latency = latency;
      max_latency_beat = j;
    end
    if (latency > LATENCY_LIMIT && accept_edge[j % RING] > last_ready_low && late_reported < j) begin
      fail($sformatf("beat %0d: latency %0d cycles (accepted at cycle %0d, taken at %0d)",
                     j, latency, accept_edge[j % RING], take));
      late_reported = j;
    end

    // decisions against every candidate set still matching the block
    b = j / NEW_BEATS;
    if (b != cur_block) begin
      if (j % NEW_BEATS != 0) begin
        fail($sformatf("bench: block %0d opened at beat %0d", b, j));
      end
      open_block(b, take);
    end
    alive = 0;
    detail = "";
    for (int c = 0; c < cand_count; c++) begin
      cand_expect[c] = reference.beat(c, stream_beat[j % RING]);
      if (cand_alive[c] && cand_expect[c] !== data) cand_alive[c] = 1'b0;
      if (cand_alive[c]) alive++;
      detail = {detail, $sformatf(" %s %08h", set_name[cand_set[c]], cand_expect[c])};
    end
    if (alive == 0 && !block_reported) begin
      fail($sformatf("beat %0d (block %0d, beat %0d of it): got %08h, which no complete candidate set gives; this beat under each set:%s",
                     j, b, j % NEW_BEATS, data, detail));
      block_reported = 1'b1;
    end

    if (epoch == model_epoch && j < model_beats) begin
      model_checked++;
      if (data !== model_decision[j]) begin
        fail($sformatf("beat %0d: got %08h, the reference model's file gives %08h", j, data, model_decision[j]));
      end
    end

    if (j % NEW_BEATS == NEW_BEATS - 1) close_block(b);
    out_next++;
    taken_total++;
    if (take >= window_start && take < window_end) window_takes++;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // core clock side: at every falling edge, the sink and then the source

  function automatic int blocks_using(int k);
    int count;
    count = 0;
    for (int n = 0; n < set_count; n++) begin
      if (reference.same(n, k)) count += set_blocks[n];
    end
    return count;
  endfunction

  function automatic bit pattern_bit(int phase);
    case (src_mode)
      SRC_LINE: return (phase % 32) < 30;
      SRC_ALWAYS: return 1'b1;
      SRC_GAPS: return gap_pattern[phase % GAP_PERIOD];
      SRC_PATTERN: return (phase < GAP_PERIOD) ? gap_pattern[phase] : (phase % 32) < 30;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int credit_cap();
    case (src_mode)
      SRC_LINE: return 2;
      SRC_GAPS: return 64;
      default: return 1;
    endcase
  endfunction

  function automatic void sink_step(int e);
    bit quiet;
    bit fire;
    quiet = (e >= core_fall_edge + 4) && (e < core_quiet_until);
    if ($isunknown(dec_valid)) begin
      fail("dec_valid is unknown after reset");
    end
    if (hold_armed && !(e >= core_fall_edge && e < core_fall_edge + 4)) begin
      if (dec_valid !== 1'b1) begin
        fail($sformatf("dec_valid fell before beat %0d was taken", out_next));
      end else if (dec_data !== hold_data) begin
        fail($sformatf("dec_data changed from %08h to %08h before beat %0d was taken", hold_data, dec_data, out_next));
      end
    end
    case (sink_mode)
      SINK_HIGH: dec_ready = 1'b1;
      SINK_LOW: dec_ready = 1'b0;
      SINK_PULSE: begin
        pulse_count++;
        dec_ready = (pulse_left == 0) || (pulse_count % pulse_gap == 0);
        if (dec_ready && pulse_left > 0) pulse_left--;
      end
      default: dec_ready = (ctl_random(100) < sink_percent);
    endcase
    if (!dec_ready) last_ready_low = e;
    if (quiet && dec_valid === 1'b1) begin
      fail("dec_valid high while the core is in reset or before its refresh");
      hold_armed = 1'b0;
      return;
    end
    fire = (dec_valid === 1'b1) && dec_ready;
    hold_armed = (dec_valid === 1'b1) && !dec_ready;
    hold_data = dec_data;
    if (burst_active) begin
      if (!fire) begin
        fail($sformatf("output burst: no beat taken with %0d complete beats left", burst_left));
      end else begin
        burst_left--;
        if (burst_left == 0) burst_active = 1'b0;
      end
    end
    if (fire) check_output(dec_data, e);
  endfunction

  function automatic void source_step(int e);
    bit ready;
    bit quiet;
    bit fire;
    quiet = (e >= core_fall_edge + 4) && (e < core_quiet_until);
    if ($isunknown(smp_ready)) begin
      fail("smp_ready is unknown after reset");
    end
    ready = (smp_ready === 1'b1);

    // credit from the offer pattern
    if (src_mode != SRC_OFF) begin
      if (src_skip > 0) begin
        src_skip--;
      end else begin
        if (pattern_bit(src_phase)) src_credit++;
        src_phase++;
      end
      if (src_credit > credit_cap()) begin
        src_credit = credit_cap();
        if (src_mode == SRC_GAPS) credit_lost++;
      end
    end

    // a beat offered stays offered until it is taken
    if (src_mode == SRC_OFF) begin
      smp_valid = 1'b0;
      src_pending = 1'b0;
      smp_data = random_beat();
    end else if (!src_pending) begin
      if (src_credit > 0 && (src_limit < 0 || stream_count < src_limit)
          && !(src_from_file && stream_count >= model_beats)) begin
        smp_valid = 1'b1;
        if (src_from_file) begin
          smp_data = model_sample[stream_count];
        end else if (src_lsb) begin
          smp_data = lsb_beat();
        end else begin
          smp_data = random_beat();
        end
      end else begin
        smp_valid = 1'b0;
        smp_data = random_beat();
      end
    end

    if (quiet && ready) begin
      fail("smp_ready high while the core is in reset or before its refresh");
      ready = 1'b0;
    end
    if (window_start <= e && e < window_end && !ready) window_ready_low++;
    if (sink_mode == SINK_LOW && !ready) ready_low_in_stall++;
    fire = smp_valid && ready;
    if (fire) begin
      stream_beat[stream_count % RING] = smp_data;
      accept_edge[stream_count % RING] = e;
      stream_count++;
      accepted_total++;
      if (e >= window_start && e < window_end) window_accepts++;
      src_credit--;
      src_pending = 1'b0;
    end else begin
      src_pending = smp_valid;
    end
  endfunction

  // A core reset loses every undelivered beat and restarts the stream at beat 0.
  function automatic void check_confirmations();
    for (int n = 0; n < conf_count; n++) begin
      if (conf_epoch[n] == epoch && conf_blocks[n] < 8) begin
        fail($sformatf("STATUS read commit_pending 0 at cycle %0d, when only %0d blocks of set %s had been accepted whole",
                       conf_edge[n], conf_blocks[n], set_name[conf_set[n]]));
      end
      conf_epoch[n] = -1;
    end
  endfunction

  function automatic void core_epoch_flush();
    check_confirmations();
    epoch++;
    stream_count = 0;
    out_next = 0;
    cur_block = -1;
    closed_count = 0;
    hold_armed = 1'b0;
    src_pending = 1'b0;
    late_reported = -1;
  endfunction

  always @(negedge clk) begin
    int e;
    int flight;
    e = cycle + 1;
    clk_period_ps = now_ps() - clk_fall_ps;
    clk_fall_ps = now_ps();
    if (!finished) begin
      if (e == core_fall_edge + 4) core_epoch_flush();
      if (e >= 5) begin
        sink_step(e);
        source_step(e);
        if (stream_count - out_next > CREDIT_LIMIT) begin
          fail($sformatf("%0d accepted beats undelivered, above the credit limit of %0d", stream_count - out_next, CREDIT_LIMIT));
        end

        // At most 12 blocks in flight keep the scheduler from ever meeting its limit of 16 busy slots.
        flight = blocks_in_flight();
        if (flight > most_in_flight) most_in_flight = flight;
        if (flight > FLIGHT_LIMIT) begin
          fail($sformatf("%0d blocks in flight, above the %0d that the credit limit allows", flight, FLIGHT_LIMIT));
        end

        if (out_next < stream_count && late_reported < out_next && accept_edge[out_next % RING] > last_ready_low
            && e - accept_edge[out_next % RING] > LATENCY_LIMIT) begin
          fail($sformatf("beat %0d accepted at cycle %0d still undelivered after %0d cycles",
                         out_next, accept_edge[out_next % RING], LATENCY_LIMIT));
          late_reported = out_next;
        end
      end
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
        finish_now();
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  always @(negedge cfg_clk) begin
    if (!finished && cfg_cycle >= 5) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown after reset");
      end
      if (cfg_cycle >= cfg_fall_edge + 3 && cfg_cycle <= cfg_rise_edge + 2 && cfg_ack === 1'b1) begin
        fail("cfg_ack high during a configuration reset");
      end
    end
  end

  // The synchronized reset acts at the third rising edge after the pin falls, even on an
  // acknowledge whose request is still high.
  always @(negedge cfg_clk) begin
    if (!finished && cfg_cycle >= 5 && cfg_cycle == cfg_fall_edge + 2 && cfg_ack === 1'b1) begin
      fail("cfg_ack still high three cycles after cfg_rst_n fell");
    end
  end

  // ---------------------------------------------------------------------------------------------
  // register port

  // One four-phase access at a time. The request rises at a falling edge of cfg_clk and the port
  // first sees it at the next rising edge. The acknowledge must then be seen two to four rising
  // edges later, unless a commit waits for an earlier transfer.
  always begin
    int n;
    wait (commands_issued != commands_served);
    if ($realtime != command_done_ns) @(negedge cfg_clk);
    cfg_write = command_write;
    cfg_addr = command_address;
    cfg_wdata = command_data;
    cfg_req = 1'b1;
    cfg_req_clk = cycle + 1;
    n = 0;
    forever begin
      @(negedge cfg_clk);
      n++;
      if (cfg_ack === 1'b1) break;
      if (n == 5 && !command_may_wait) begin
        fail($sformatf("cfg_ack not raised within 4 cycles of a %s of 0x%02h", command_write ? "write" : "read", command_address));
      end
      if (n > 3000) begin
        fail($sformatf("cfg_ack never raised for a %s of 0x%02h", command_write ? "write" : "read", command_address));
        break;
      end
    end
    cfg_ack_wait = n;
    cfg_ack_clk = cycle;
    if (n < 2) begin
      fail($sformatf("cfg_ack raised %0d cycle after the request for 0x%02h", n, command_address));
    end
    command_result = cfg_rdata;
    if (trace_cfg) $display("cfg %s 0x%02h: request at cycle %0d, acknowledge seen at %0d after %0d cfg cycles",
                            command_write ? "write" : "read", command_address, cfg_req_clk, cycle, n);
    cfg_req = 1'b0;
    n = 0;
    forever begin
      @(negedge cfg_clk);
      n++;
      if (n == 1) begin
        cfg_write = 1'(ctl_random(2));
        cfg_addr = 8'(ctl_random(256));
        cfg_wdata = 16'(ctl_random(65536));
      end
      if (cfg_ack === 1'b0) break;
      if (n > 8) begin
        fail($sformatf("cfg_ack still high 8 cycles after the request for 0x%02h fell", command_address));
        break;
      end
    end
    command_done_ns = $realtime;
    commands_served = commands_issued;
  end

  // A commit's transfer request rises with cfg_ack, at the same cfg_clk edge, so the first rising
  // edge of clk after cfg_ack is the first that can see it. Its place in the source's pattern is
  // src_phase less one while clk is still low, since src_phase has already moved past that edge.
  always @(posedge cfg_ack) begin
    cfg_ack_ps = now_ps();
    cfg_ack_phase = src_phase - ((clk === 1'b1) ? 0 : 1);
  end

  task automatic cfg_access(bit write, logic [7:0] address, logic [15:0] data,
                            output logic [15:0] result, input bit may_wait);
    command_write = write;
    command_address = address;
    command_data = data;
    command_may_wait = may_wait;
    commands_issued++;
    wait (commands_served == commands_issued);
    result = command_result;
  endtask

  task automatic reg_write(int address, logic [15:0] data);
    logic [15:0] unused;
    cfg_access(1'b1, 8'(address), data, unused, 1'b0);
    if (address < 80) begin
      staged[address] = register_value(address, data);
      if (is_coefficient(address)) cfg_written = 1'b1;
    end
  endtask

  function automatic logic [15:0] expected_read(int address);
    return (address < 80) ? staged[address] : 16'h0000;
  endfunction

  task automatic reg_read_check(int address);
    logic [15:0] data;
    cfg_access(1'b0, 8'(address), 16'h0000, data, 1'b0);
    if (data !== expected_read(address)) begin
      fail($sformatf("read of 0x%02h gave %04h, expected %04h", address, data, expected_read(address)));
    end
  endtask

  // Writes the coefficient registers whose staged value differs from set_scratch, with random
  // ignored upper bits. While a commit is outstanding, STATUS is read between the writes, so that
  // a commit_pending that falls too early is seen.
  task automatic program_scratch(bit all);
    bit pending;
    int writes;
    logic [15:0] ignored;
    writes = 0;
    for (int a = 0; a < REGISTERS; a++) begin
      if (is_coefficient(a) && (all || staged[a] !== set_scratch[a])) begin
        ignored = 16'(ctl_random(65536)) & ((a < 64) ? 16'hff80 : 16'hf000);
        reg_write(a, set_scratch[a] | ignored);
        writes++;
        if (writes % 4 == 0 && pending_known && pending_expected) read_status(pending);
      end
    end
  endtask

  task automatic read_status(output bit pending);
    logic [15:0] data;
    cfg_access(1'b0, 8'h51, 16'h0000, data, 1'b0);
    if (data[15:1] !== 15'b0) fail($sformatf("STATUS read %04h, bits 15:1 must be 0", data));
    pending = data[0];
    if (pending_known && !pending_expected && pending === 1'b1) begin
      fail("STATUS commit_pending reads 1 with no commit outstanding");
    end
    if (pending_known && pending_expected && pending === 1'b0) begin
      pending_expected = 1'b0;
      if (conf_count < MAX_CONF) begin
        conf_edge[conf_count] = cfg_ack_clk;
        conf_set[conf_count] = newest_commit;
        conf_blocks[conf_count] = 0;
        conf_epoch[conf_count] = epoch;
        for (int n = (closed_count > CLOSED) ? closed_count - CLOSED : 0; n < closed_count; n++) begin
          if (closed_set[n % CLOSED] >= 0 && reference.same(closed_set[n % CLOSED], newest_commit)
              && closed_last_edge[n % CLOSED] < cfg_ack_clk) begin
            conf_blocks[conf_count]++;
          end
        end
        conf_count++;
      end
    end
  endtask

  task automatic commit(output int k, input string name);
    logic [15:0] unused;
    // A commit waits for a transfer in flight: an earlier commit's, which also waits out a core
    // reset, or the refresh that follows a core reset.
    cfg_access(1'b1, 8'h50, 16'h0001, unused,
               (cfg_cycle - last_transfer_cfg) < 150 || rst_n !== 1'b1 || (cfg_cycle - core_release_cfg) < 150);
    commit_req_clk = cfg_req_clk;
    commit_ack_wait = cfg_ack_wait;
    commit_ack_phase = cfg_ack_phase;
    commit_ack_ps = cfg_ack_ps;
    k = -1;
    if (cfg_written) begin
      for (int r = 0; r < REGISTERS; r++) begin
        committed[r] = staged[r];
        set_scratch[r] = staged[r];
      end
      k = add_set(cfg_ack_clk - 16, name);
      newest_commit = k;
      pending_known = 1'b1;
      pending_expected = 1'b1;
      last_transfer_cfg = cfg_cycle;
    end
  endtask

  task automatic check_pending_after_commit(int k);
    bit pending;
    read_status(pending);
    if (k >= 0 && pending !== 1'b1) begin
      fail($sformatf("STATUS commit_pending read %b right after the commit of %s", pending, set_name[k]));
    end
  endtask

  task automatic commit_and_check(output int k, input string name);
    commit(k, name);
    check_pending_after_commit(k);
  endtask

  task automatic wait_status_clear(int timeout);
    bit pending;
    int start;
    start = cycle;
    pending = 1'b1;
    while (pending === 1'b1) begin
      read_status(pending);
      if (cycle - start > timeout) begin
        fail($sformatf("STATUS commit_pending still 1 %0d cycles after the commit of %s", cycle - start,
                       set_name[newest_commit]));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  // The source keeps a beat offered from the pin's fall on, so one is waiting in the first cycle
  // after the reset ends.
  task automatic core_reset(int low_cycles);
    int saved_mode;
    saved_mode = src_mode;
    core_reset_begin();
    src_mode = SRC_ALWAYS;
    clk_wait(low_cycles);
    core_release();
    wait (stream_count > 0);
    src_mode = saved_mode;
  endtask

  task automatic cfg_reset_begin();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_fall_edge = cfg_cycle + 1;
    cfg_rise_edge = NEVER;
  endtask

  task automatic cfg_reset_end();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_rise_edge = cfg_cycle + 1;
    for (int a = 0; a < 256; a++) begin
      staged[a] = 16'h0000;
    end
    for (int r = 0; r < REGISTERS; r++) begin
      committed[r] = 16'h0000;
    end
    cfg_written = 1'b0;
    pending_known = 1'b1;
    pending_expected = 1'b0;
    last_transfer_cfg = cfg_cycle;
  endtask

  // A reset of the register port alone, with traffic running. The request of the access after it
  // rises offset cycles after the pin, and the runs between them try every cycle around the end
  // of the reset. A request seen while still in reset is served when it ends.
  task automatic cfg_reset_alone(int offset);
    logic [15:0] data;
    int address;
    bit pending;
    cfg_reset_begin();
    cfg_wait(5);
    cfg_reset_end();
    cfg_wait(offset);
    address = ctl_random(80);
    cfg_access(1'b0, 8'(address), 16'h0000, data, 1'b1);
    if (cfg_ack_wait > ((offset < 2) ? 6 - offset : 4)) begin
      fail($sformatf("the read after a configuration reset was acknowledged %0d cycles after its request", cfg_ack_wait));
    end
    if (data !== 16'h0000) begin
      fail($sformatf("read of 0x%02h right after a configuration reset gave %04h", address, data));
    end
    read_status(pending);
  endtask

  // ---------------------------------------------------------------------------------------------
  // run structure

  // Both resets from time zero. The first set is written while the core is still in reset and
  // committed once the refresh (of the cleared set) is over, and traffic starts after its
  // broadcast.
  task automatic start_run();
    int k;
    cfg_wait(6);
    cfg_reset_end();
    cfg_wait(2);
    make_random_set();
    program_scratch(1'b1);
    reg_read_check(8'h00);
    reg_read_check(8'h4f);
    core_release();
    wait (cycle >= core_quiet_until);
    commit(k, "A");
    clk_wait(200);
  endtask

  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    core_fall_edge = cycle + 1;
    core_rise_edge = NEVER;
    core_quiet_until = NEVER;
    if (trace_cfg) $display("rst_n falls before cycle %0d", core_fall_edge);
  endtask

  task automatic core_release();
    @(negedge clk);
    rst_n = 1'b1;
    core_rise_edge = cycle + 1;
    core_release_cfg = cfg_cycle;
    if (trace_cfg) $display("rst_n rises before cycle %0d", core_rise_edge);
    core_quiet_until = core_rise_edge + REFRESH_MIN;
    for (int r = 0; r < REGISTERS; r++) begin
      set_scratch[r] = committed[r];
    end
    epoch_base_set = add_set(core_rise_edge, $sformatf("refresh%0d", epoch));
    if (pending_expected) pending_known = 1'b0;
  endtask

  task automatic wait_accepted(int count, int timeout);
    int start;
    start = cycle;
    while (stream_count < count && cycle - start < timeout) @(negedge clk);
    if (stream_count < count) begin
      fail($sformatf("source stuck: %0d of %0d beats accepted after %0d cycles", stream_count, count, timeout));
    end
  endtask

  task automatic drain(int timeout);
    int start;
    start = cycle;
    while (out_next < stream_count && cycle - start < timeout) @(negedge clk);
    if (out_next < stream_count) begin
      fail($sformatf("%0d accepted beats not delivered %0d cycles after the source stopped", stream_count - out_next, timeout));
    end
  endtask

  task automatic run_rounds(int rounds);
    clk_wait(rounds * ROUND);
  endtask

  // Blocks opened and not yet delivered whole. Block b opens with beat 30b-2, block 0 with beat 0.
  function automatic int blocks_in_flight();
    int opened;
    opened = (stream_count == 0) ? 0 : (stream_count + 1) / NEW_BEATS + 1;
    return opened - out_next / NEW_BEATS;
  endfunction

  task automatic restart_from_empty(int mode);
    src_mode = SRC_OFF;
    drain(2 * LATENCY_LIMIT);
    clk_wait(20);
    src_mode = mode;
  endtask

  // Throughput over whole rounds, starting right away.
  task automatic measure_window(int rounds, output int per_kcycle);
    window_takes = 0;
    window_accepts = 0;
    window_ready_low = 0;
    @(negedge clk);
    window_start = cycle + 2;
    window_end = window_start + rounds * ROUND;
    wait (cycle >= window_end);
    per_kcycle = (window_takes * 8 * 1000) / (rounds * ROUND);
  endtask

  // Every run ends with each reset alone in mid-traffic: the register port's first, then a new
  // set is committed, then the core's, whose refresh must carry that set.
  task automatic reset_tail();
    int k;
    bit pending;
    src_limit = -1;
    src_mode = SRC_LINE;
    sink_mode = SINK_HIGH;
    clk_wait(ctl_between(100, 300));
    cfg_reset_alone(test_index % 4);
    make_family_set(2, 1'b0);
    program_scratch(1'b0);
    commit_and_check(k, "tail");
    clk_wait(ctl_between(0, 40));
    core_reset(ctl_between(8, 20));
    read_status(pending);
    clk_wait(3 * ROUND);
  endtask

  task automatic finish_now();
    finished = 1'b1;
    $display("run %s: %0d cycles, %0d beats accepted, %0d delivered, %0d blocks checked (%0d matched more than one set), largest latency %0d, at most %0d blocks in flight",
             test_name, cycle, accepted_total, taken_total, blocks_checked, blocks_ambiguous, max_latency, most_in_flight);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic end_run();
    src_mode = SRC_OFF;
    sink_mode = SINK_HIGH;
    drain(2 * LATENCY_LIMIT + ROUND);
    clk_wait(100);
    check_confirmations();
    if (blocks_checked == 0) fail("no block was checked");
    if (test_name == "workload") begin
      $display("FIGURE latency_cycles %0d", max_latency);
      if (max_latency > LATENCY_LIMIT) begin
        fail($sformatf("largest latency %0d cycles (beat %0d), above %0d", max_latency, max_latency_beat, LATENCY_LIMIT));
      end
    end
    finish_now();
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs

  // Line rate with dec_ready high, then an idle window with the clock running.
  task automatic test_workload();
    int rate;
    int load_start_ns;
    int load_end_ns;
    int idle_start_ns;
    int idle_end_ns;
    sink_mode = SINK_HIGH;
    src_mode = SRC_LINE;
    run_rounds(4);
    load_start_ns = $rtoi($realtime);
    measure_window(8, rate);
    load_end_ns = $rtoi($realtime);
    run_rounds(1);
    src_mode = SRC_OFF;
    drain(LATENCY_LIMIT + 64);
    clk_wait(64);
    idle_start_ns = $rtoi($realtime);
    clk_wait(2 * ROUND);
    idle_end_ns = $rtoi($realtime);
    $display("FIGURE symbols_per_kcycle %0d", rate);
    $display("FIGURE load_start_ns %0d", load_start_ns);
    $display("FIGURE load_end_ns %0d", load_end_ns);
    $display("FIGURE idle_start_ns %0d", idle_start_ns);
    $display("FIGURE idle_end_ns %0d", idle_end_ns);
    if (rate < MIN_SYMBOLS_PER_KCYCLE) begin
      fail($sformatf("throughput %0d symbols per 1000 cycles, below %0d", rate, MIN_SYMBOLS_PER_KCYCLE));
    end
  endtask

  // With the reorder full, dec_ready is high one cycle in eight, so that each beat passes the
  // skid behind the output register. Starting at beat 2 of a block keeps the 21 beats that pass
  // it clear of a block's last beat, which releases the slot. After a drain and a restart every
  // slot must be free again, which the throughput and latency that follow show.
  task automatic slow_sink_phase();
    int rate;
    while (!(dec_valid === 1'b1 && out_next % NEW_BEATS == 2)) @(negedge clk);
    sink_mode = SINK_LOW;
    clk_wait(40);
    pulse_gap = 8;
    pulse_count = 0;
    pulse_left = 20;
    sink_mode = SINK_PULSE;
    wait (pulse_left == 0);
    sink_mode = SINK_HIGH;
    restart_from_empty(SRC_LINE);
    run_rounds(2);
    measure_window(2, rate);
    $display("slow sink: %0d symbols per 1000 cycles after the restart", rate);
    if (rate < MIN_SYMBOLS_PER_KCYCLE) begin
      fail($sformatf("throughput %0d symbols per 1000 cycles after a slow sink and a restart", rate));
    end
  endtask

  // A commit with one tile left behind. The source stops after row 29 of a block of that tile, so
  // the block has begun but is not read whole when the set is committed. The next seven blocks
  // and the first rows of the tile's next one follow, and STATUS must stay 1 with the source
  // stopped. Once that block is complete too, STATUS must read 0.
  task automatic lagging_tile_phase(int lag);
    int k;
    int base;
    bit pending;
    src_mode = SRC_LINE;
    base = lag;
    while (NEW_BEATS * base + 28 <= stream_count) base += 8;

    src_limit = NEW_BEATS * base + 28;
    wait_accepted(src_limit, 4 * ROUND);
    drain(2 * LATENCY_LIMIT);
    make_random_set();
    program_scratch(1'b0);
    commit_and_check(k, $sformatf("L%0d", lag));
    clk_wait(ROUND);

    src_limit = NEW_BEATS * (base + 8);
    wait_accepted(src_limit, 4 * ROUND);
    drain(2 * LATENCY_LIMIT);
    clk_wait(ROUND);
    read_status(pending);
    if (pending !== 1'b1) begin
      fail($sformatf("STATUS commit_pending fell before tile %0d read a block started after the commit", lag));
    end

    src_limit = NEW_BEATS * (base + 9);
    wait_accepted(src_limit, 4 * ROUND);
    drain(2 * LATENCY_LIMIT);
    clk_wait(64);
    read_status(pending);
    if (pending !== 1'b0) begin
      fail("STATUS commit_pending still 1 after every tile read a block started after the commit");
    end
    src_limit = -1;
  endtask

  // The source stops at several points of a block, each time for longer than the latency limit,
  // and every accepted beat must come out in that time. A stream of 30b-1 beats leaves block b
  // with its first row only, and one of 30b+1 leaves it one new beat. Then the slow sink.
  task automatic test_stop();
    int stops [8] = '{1, 30 * 4 - 1, 30 * 5 + 15, 30 * 7 + 29, 30 * 9 + 28, 30 * 11, 30 * 12 + 2, 30 * 14 + 1};
    int k;
    bit pending;
    sink_mode = SINK_HIGH;
    src_mode = SRC_LINE;
    for (int n = 0; n < 8; n++) begin
      src_limit = stops[n];
      wait_accepted(src_limit, 4 * ROUND);
      clk_wait(LATENCY_LIMIT + 1);
      if (out_next != stream_count) begin
        fail($sformatf("source stopped after beat %0d: only %0d beats delivered %0d cycles later",
                       stream_count - 1, out_next, LATENCY_LIMIT + 1));
      end

      // a commit while stopped stays pending until blocks start again
      if (n == 3) begin
        make_random_set();
        program_scratch(1'b0);
        commit_and_check(k, "B");
        clk_wait(2 * ROUND);
        read_status(pending);
        if (pending !== 1'b1) fail("STATUS commit_pending fell while the source was stopped");
      end
      clk_wait(ctl_between(0, 40));
    end
    src_limit = -1;
    wait_status_clear(6 * ROUND);
    run_rounds(2);
    for (int n = 0; n < 2; n++) begin
      lagging_tile_phase(4 + 2 * n);
    end
    run_rounds(1);
    slow_sink_phase();
  endtask

  // LSB set taken by every tile, then solved symbols until each product bit is met both ways
  task automatic lsb_phase();
    int k;
    int rounds;
    int goal;
    int first;
    lsb_threshold = ctl_between(-4, 4);
    make_lsb_set(lsb_threshold);
    program_scratch(1'b0);
    commit_and_check(k, "LSB");
    wait_status_clear(6 * ROUND);
    lsb_set = k;
    lsb_symbols = 0;
    lsb_missed = 0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int o = 0; o < 4; o++) begin
        for (int i = 0; i < 4; i++) begin
          for (int t = 0; t < TAPS; t++) begin
            lsb_down[tile][o][i][t] = 1'b0;
            lsb_up[tile][o][i][t] = 1'b0;
          end
        end
      end
    end
    goal = 2 * 8 * 4 * 4 * TAPS;
    src_lsb = 1'b1;
    first = cycle;
    rounds = 0;
    while (lsb_reached() < goal && rounds < 8) begin
      run_rounds(1);
      rounds++;
    end
    run_rounds(1);
    src_lsb = 1'b0;
    $display("LSB phase: cycles %0d to %0d, threshold %0d, %0d symbols solved, %0d not, %0d of %0d product bits met",
             first, cycle, lsb_threshold, lsb_symbols, lsb_missed, lsb_reached(), goal);
    if (lsb_reached() < goal) fail($sformatf("bench: the LSB phase met only %0d of %0d product bits", lsb_reached(), goal));
  endtask

  // Commits spread over a round, each of a new random set, the next set being written while the
  // tiles take the last one. Then the LSB phase.
  task automatic test_commit();
    int k;
    int phase;
    sink_mode = SINK_HIGH;
    src_mode = SRC_LINE;
    run_rounds(2);
    wait_status_clear(6 * ROUND);
    make_random_set();
    program_scratch(1'b1);
    for (int n = 0; n < 8; n++) begin
      phase = (n * 37) % ROUND;
      while (((src_phase - phase) % ROUND + ROUND) % ROUND > 3) @(negedge clk);
      commit_and_check(k, $sformatf("C%0d", n));
      make_random_set();
      program_scratch(1'b0);
      wait_status_clear(6 * ROUND);
    end
    lsb_phase();
    run_rounds(2);
  endtask

  // Two commits less than a block apart; the second set differs from the first in one or two
  // main taps, written between them.
  task automatic test_double_commit();
    int k;
    int first;
    int first_ack;
    int address;
    sink_mode = SINK_HIGH;
    src_mode = SRC_LINE;
    run_rounds(2);
    wait_status_clear(6 * ROUND);
    for (int n = 0; n < 4; n++) begin
      make_random_set();
      program_scratch(1'b0);
      clk_wait(ctl_between(0, 63));
      commit(first, $sformatf("B%0d", n));
      first_ack = cfg_ack_clk;
      for (int w = 0; w <= n % 2; w++) begin
        address = tap_address(3 * w, 3 * w, 0);
        reg_write(address, flipped_tap(staged[address]));
      end
      cfg_wait(n / 2);
      commit_and_check(k, $sformatf("C%0d", n));
      $display("double commit %0d: second request %0d cycles after the first acknowledge, acknowledged after %0d cfg cycles",
               n, commit_req_clk - first_ack, commit_ack_wait);
      wait_status_clear(6 * ROUND);
      clk_wait(ctl_between(0, 100));
    end
    run_rounds(2);
  endtask

  task automatic test_always_valid();
    int rate;
    int rounds;
    sink_mode = SINK_HIGH;
    src_mode = SRC_ALWAYS;
    run_rounds(4);
    rounds = 8;
    measure_window(rounds, rate);
    $display("always valid: %0d symbols per 1000 cycles, smp_ready low in %0d of %0d cycles",
             rate, window_ready_low, rounds * ROUND);
    if (rate < MIN_SYMBOLS_PER_KCYCLE) begin
      fail($sformatf("throughput %0d symbols per 1000 cycles with the source always valid", rate));
    end
    if (window_ready_low < 16 * rounds - 4 || window_ready_low > 16 * rounds + 4) begin
      fail($sformatf("smp_ready low in %0d cycles of %0d rounds, not about 2 in 32", window_ready_low, rounds));
    end
  endtask

  // The stream restarts from empty and the source pauses as soon as nine blocks are in flight.
  // When the next block has left, dec_ready stalls for 800 cycles with the source always valid,
  // and the blocks opened meanwhile must start on the free slots, so that beats accepted after
  // the stall meet the latency limit. Done twice in a row, because a wrong slot count can depend
  // on the restarts that came before.
  task automatic stall_in_flight_phase();
    for (int n = 0; n < 2; n++) begin
      restart_from_empty(SRC_LINE);
      while (blocks_in_flight() < 9) @(negedge clk);
      src_mode = SRC_OFF;
      while (blocks_in_flight() > 8) @(negedge clk);
      sink_mode = SINK_LOW;
      src_mode = SRC_ALWAYS;
      clk_wait(800);
      sink_mode = SINK_HIGH;
      src_mode = SRC_LINE;
      run_rounds(3);
    end
  endtask

  // A dec_ready stall far longer than the reorder can absorb, with the source always valid, then
  // stalls that begin with eight blocks in flight.
  task automatic test_stall();
    int stall;
    int accepted_before;
    sink_mode = SINK_HIGH;
    src_mode = SRC_ALWAYS;
    run_rounds(3);
    stall = 3000;
    accepted_before = accepted_total;
    ready_low_in_stall = 0;
    sink_mode = SINK_LOW;
    clk_wait(stall);
    sink_mode = SINK_HIGH;
    $display("stall: %0d beats accepted during a %0d-cycle stall, smp_ready low in %0d cycles",
             accepted_total - accepted_before, stall, ready_low_in_stall);
    if (ready_low_in_stall < stall - CREDIT_LIMIT) begin
      fail($sformatf("smp_ready low in only %0d cycles of a %0d-cycle output stall", ready_low_in_stall, stall));
    end
    run_rounds(5);
    stall_in_flight_phase();
  endtask

  // After a drain to a 16-block boundary the stream restarts at the line rate, with two extra
  // gaps (3 cycles before restart beat 215 and 1 before beat 237) while the eighth block is
  // written. They move tile 7 against the others while all eight tiles write the first reorder
  // memory, so that collector 6 waits a whole arbiter round and uses its second buffer entry.
  // The gaps were found by a search over gap patterns.
  task automatic collector_phase();
    int gap_before [2] = '{215, 237};
    int gap_length [2] = '{3, 1};
    int beats;
    int line;
    int n;
    n = 0;
    beats = 0;
    line = 0;
    while (n < GAP_PERIOD) begin
      for (int g = 0; g < 2; g++) begin
        if (beats == gap_before[g]) begin
          for (int z = 0; z < gap_length[g] && n < GAP_PERIOD; z++) begin
            gap_pattern[n] = 1'b0;
            n++;
          end
          gap_length[g] = 0;
        end
      end
      if (n < GAP_PERIOD) begin
        gap_pattern[n] = (line % 32) < 30;
        beats += gap_pattern[n];
        line++;
        n++;
      end
    end
    src_limit = (stream_count / (16 * NEW_BEATS) + 1) * 16 * NEW_BEATS - 2;
    wait_accepted(src_limit, 4 * ROUND);
    clk_wait(600);
    src_limit = -1;
    src_phase = 0;
    src_mode = SRC_PATTERN;
    run_rounds(5);
  endtask

  // Random short gaps, repeated every 1024 cycles with 960 beats in each, so that the source
  // keeps the line rate on average and whole periods can be measured. Then the collector phase.
  task automatic test_gaps();
    int rate;
    int zeros;
    int position;
    int length;
    for (int n = 0; n < GAP_PERIOD; n++) begin
      gap_pattern[n] = 1'b1;
    end
    zeros = 0;
    while (zeros < GAP_PERIOD / 16) begin
      position = ctl_random(GAP_PERIOD);
      length = ctl_between(1, 3);
      for (int n = 0; n < length && zeros < GAP_PERIOD / 16; n++) begin
        if (gap_pattern[(position + n) % GAP_PERIOD]) begin
          gap_pattern[(position + n) % GAP_PERIOD] = 1'b0;
          zeros++;
        end
      end
    end
    sink_mode = SINK_HIGH;
    src_mode = SRC_GAPS;
    clk_wait(2 * GAP_PERIOD);
    measure_window(4 * GAP_PERIOD / ROUND, rate);
    $display("gaps: %0d symbols per 1000 cycles over %0d cycles, %0d beats accepted, %0d offers dropped for a full source buffer",
             rate, 4 * GAP_PERIOD, window_accepts, credit_lost);
    if (rate < MIN_SYMBOLS_PER_KCYCLE) begin
      fail($sformatf("throughput %0d symbols per 1000 cycles with short source gaps", rate));
    end
    collector_phase();
  endtask

  // A commit request and a configuration reset close together. Either the core took the
  // transfer before the reset acted and broadcasts it whole, or it is cancelled; no block may
  // use anything but the old set or the whole new one. When the reset acts before the port can
  // see the request, the commit is a new access after the reset and has no effect.
  task automatic cfg_reset_race(int offset, output int k);
    bit acked;
    int n;
    k = -1;
    for (int r = 0; r < REGISTERS; r++) begin
      set_scratch[r] = staged[r];
    end
    if (offset < 0) begin
      cfg_reset_begin();
      cfg_wait(-offset - 1);
    end
    @(negedge cfg_clk);
    cfg_write = 1'b1;
    cfg_addr = 8'h50;
    cfg_wdata = 16'h0001;
    cfg_req = 1'b1;
    if (offset >= -1 && cfg_written) begin
      k = add_set(cycle + 1 - 16, $sformatf("race%0d", offset));
    end
    acked = 1'b0;
    if (offset >= 0) begin
      for (n = 0; n < offset; n++) begin
        @(negedge cfg_clk);
        if (cfg_ack === 1'b1) acked = 1'b1;
        if (acked) cfg_req = 1'b0;
      end
      cfg_rst_n = 1'b0;
      cfg_fall_edge = cfg_cycle + 1;
      cfg_rise_edge = NEVER;
    end
    cfg_wait(5);
    cfg_reset_end();
    if (acked) begin
      $display("configuration reset %0d cycles after a commit request: acknowledged before the reset", offset);
    end else begin
      $display("configuration reset %0d cycles after a commit request: request held across the reset", offset);
      n = 0;
      while (cfg_ack !== 1'b1 && n < 12) begin
        @(negedge cfg_clk);
        n++;
      end
      if (cfg_ack !== 1'b1) fail("a commit request held across a configuration reset was not acknowledged after it");
      cfg_req = 1'b0;
      while (cfg_ack === 1'b1) @(negedge cfg_clk);
    end
    cfg_req = 1'b0;
  endtask

  // A commit raised during a configuration reset and held past it: acknowledged after the reset,
  // without effect, since no register has been written since.
  task automatic cfg_held_across_reset();
    int n;
    bit pending;
    make_family_set(0, 1'b0);
    program_scratch(1'b0);
    cfg_reset_begin();
    cfg_wait(4);
    @(negedge cfg_clk);
    cfg_write = 1'b1;
    cfg_addr = 8'h50;
    cfg_wdata = 16'h0001;
    cfg_req = 1'b1;
    cfg_wait(4);
    cfg_reset_end();
    n = 0;
    while (cfg_ack !== 1'b1 && n < 12) begin
      @(negedge cfg_clk);
      n++;
    end
    if (cfg_ack !== 1'b1) fail("a commit request held across a configuration reset was not acknowledged after it");
    if (n > 7) fail($sformatf("a commit held across a configuration reset was acknowledged %0d cycles after the pin rose", n));
    cfg_req = 1'b0;
    while (cfg_ack === 1'b1) @(negedge cfg_clk);
    read_status(pending);
    if (pending !== 1'b0) fail("STATUS commit_pending 1 after a commit that had no effect");
    reg_read_check(8'h00);
  endtask

  // A read whose request is still high after its acknowledge when the register port is reset.
  // The acknowledge must fall with the reset, and the request is served again after it.
  task automatic cfg_reset_under_ack();
    int n;
    @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 16'h0000;
    cfg_req = 1'b1;
    n = 0;
    while (cfg_ack !== 1'b1 && n < 8) begin
      @(negedge cfg_clk);
      n++;
    end
    if (cfg_ack !== 1'b1) fail("a read before a configuration reset was not acknowledged");
    cfg_wait(ctl_between(0, 3));
    cfg_reset_begin();
    cfg_wait(5);
    cfg_reset_end();
    n = 0;
    while (cfg_ack !== 1'b1 && n < 12) begin
      @(negedge cfg_clk);
      n++;
    end
    if (cfg_ack !== 1'b1) fail("a read held across a configuration reset was not acknowledged after it");
    if (cfg_rdata !== 16'h0000) fail($sformatf("a read held across a configuration reset gave %04h", cfg_rdata));
    cfg_req = 1'b0;
    while (cfg_ack === 1'b1) @(negedge cfg_clk);
  endtask

  // Core reset while the register port is in reset: smp_ready waits for the port, and the
  // refresh then carries the cleared, all-zero set.
  task automatic core_reset_in_cfg_reset();
    cfg_reset_begin();
    cfg_wait(2);
    core_reset_begin();
    clk_wait(12);
    rst_n = 1'b1;
    core_rise_edge = cycle + 1;
    clk_wait(200);
    cfg_reset_end();
    @(negedge clk);
    core_quiet_until = cycle + REFRESH_MIN;
    for (int r = 0; r < REGISTERS; r++) begin
      set_scratch[r] = 16'h0000;
    end
    epoch_base_set = add_set(cycle, "zero");
    pending_known = 1'b1;
  endtask

  task automatic test_cfg_reset();
    int k;
    int offsets [6] = '{-4, -1, 0, 1, 2, 4};
    int race_set [6];
    bit pending;
    int others [6] = '{8'h52, 8'h5f, 8'h60, 8'h80, 8'hc3, 8'hff};

    // register map, while the core is still in reset
    cfg_wait(6);
    cfg_reset_end();
    cfg_wait(2);
    for (int a = 0; a < REGISTERS; a++) begin
      reg_write(a, 16'(ctl_random(65536)));
    end
    for (int n = 0; n < 6; n++) begin
      reg_write(others[n], 16'(ctl_random(65536)));
    end
    for (int a = 0; a < REGISTERS; a++) begin
      reg_read_check(a);
    end
    for (int n = 0; n < 6; n++) begin
      reg_read_check(others[n]);
    end
    reg_read_check(8'h50);
    read_status(pending);
    core_release();
    wait (cycle >= core_quiet_until);
    commit(k, "A");
    clk_wait(200);
    sink_mode = SINK_HIGH;
    src_mode = SRC_LINE;
    run_rounds(2);
    wait_status_clear(6 * ROUND);

    // configuration reset against a commit, swept around its request
    for (int n = 0; n < 6; n++) begin
      make_family_set((2 * n) % 3, 1'b0);
      program_scratch(1'b0);
      cfg_reset_race(offsets[n], race_set[n]);
      clk_wait(ROUND);
      read_status(pending);
      make_family_set((2 * n + 1) % 3, 1'b0);
      program_scratch(1'b0);
      commit_and_check(k, $sformatf("R%0d", n));
      wait_status_clear(6 * ROUND);
    end
    for (int n = 0; n < 6; n++) begin
      if (race_set[n] >= 0) begin
        $display("configuration reset %0d cycles after a commit request: %0d blocks used the new set",
                 offsets[n], set_blocks[race_set[n]]);
      end
    end

    // an access at each cycle around the end of a reset
    for (int offset = 0; offset < 4; offset++) begin
      clk_wait(ctl_between(20, 60));
      cfg_reset_alone(offset);
    end

    clk_wait(100);
    cfg_held_across_reset();
    clk_wait(100);
    cfg_reset_under_ack();
    run_rounds(3);

    core_reset_in_cfg_reset();
    run_rounds(3);
    if (set_blocks[epoch_base_set] == 0) fail("no block used the zero set after both resets");

    make_random_set();
    program_scratch(1'b0);
    commit_and_check(k, "D");
    wait_status_clear(6 * ROUND);
  endtask

  // A core reset with the source off, and a commit that waits for the refresh. Its broadcast
  // disarms the tiles before the source starts, so the first block begins between that disarm
  // and the new set's arm pulse and must use the refreshed set. The commit is written only once
  // the refresh is in flight, or it would itself serve as the refresh.
  task automatic refresh_then_commit_phase();
    int k;
    src_mode = SRC_OFF;
    drain(2 * LATENCY_LIMIT);
    make_family_set(1, 1'b1);
    program_scratch(1'b0);
    core_reset_begin();
    clk_wait(12);
    core_release();
    clk_wait(REFRESH_MIN / 2);
    commit(k, "F");
    clk_wait(24);
    src_mode = SRC_LINE;
    run_rounds(2);
    if (set_blocks[epoch_base_set] == 0) fail("no block used the refreshed set before the commit that followed it");
    wait_status_clear(6 * ROUND);
  endtask

  // Set A in use and part of set B staged, then core resets alone in mid-traffic, each with a
  // register access during it.
  task automatic test_core_reset();
    int k;
    bit pending;
    sink_mode = SINK_HIGH;
    src_mode = SRC_LINE;
    run_rounds(2);
    wait_status_clear(6 * ROUND);
    make_random_set();
    for (int n = 0; n < 24; n++) begin
      k = ctl_random(REGISTERS);
      reg_write(k, set_scratch[k]);
    end
    for (int n = 0; n < 4; n++) begin
      clk_wait(ctl_between(0, 255));
      fork
        core_reset(8 + 4 * n);
        begin
          clk_wait(2);
          read_status(pending);
          reg_read_check(5);
          read_status(pending);
        end
      join
      run_rounds(2);
      if (set_blocks[epoch_base_set] == 0) begin
        fail("no block used the committed set after a core reset");
      end
    end
    // A commit during a core reset is served as usual and its transfer waits for the core, so
    // the refresh carries the new set. The release does not wait for the acknowledge, so that a
    // late one is reported once.
    clk_wait(ctl_between(0, 255));
    core_reset_begin();
    make_random_set();
    program_scratch(1'b0);
    fork
      commit(k, "B");
      begin
        cfg_wait(40);
        core_release();
      end
    join
    run_rounds(3);
    if (k < 0 || blocks_using(k) == 0) begin
      fail("no block used the set committed during the core reset");
    end
    refresh_then_commit_phase();
  endtask

  // One beat per cycle once beats are complete, then random dec_ready.
  task automatic test_output();
    int rate;
    int target;
    sink_mode = SINK_HIGH;
    src_mode = SRC_LINE;
    run_rounds(3);
    measure_window(2, rate);
    if (rate < MIN_SYMBOLS_PER_KCYCLE) begin
      fail($sformatf("throughput %0d symbols per 1000 cycles with dec_ready high", rate));
    end

    // eight whole blocks held back, then taken at once
    target = (stream_count / NEW_BEATS + 2) * NEW_BEATS;
    src_limit = target;
    wait_accepted(target, 2 * ROUND);
    drain(LATENCY_LIMIT + 64);
    sink_mode = SINK_LOW;
    src_limit = target + 8 * NEW_BEATS;
    wait_accepted(src_limit, 2 * ROUND);
    clk_wait(3 * ROUND);
    @(negedge clk);
    burst_left = 8 * NEW_BEATS;
    burst_active = 1'b1;
    sink_mode = SINK_HIGH;
    wait (!burst_active);
    src_limit = -1;

    for (int n = 0; n < 3; n++) begin
      sink_percent = (n == 0) ? 50 : ((n == 1) ? 90 : 20);
      sink_mode = SINK_RANDOM;
      run_rounds(4);
    end
    sink_mode = SINK_HIGH;
    run_rounds(2);
  endtask

  // Hex files of the reference model, one value a line; a line starting with // is a comment.
  task automatic read_hex_file(string name, int kind, output int count);
    int fd;
    string line;
    logic [255:0] value;
    count = 0;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail({"the model run needs ", name, ", written by the reference model; it does not exist"});
      return;
    end
    while (!$feof(fd) && count < MAX_MODEL_BEATS) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 1 && line.substr(0, 1) != "//" && $sscanf(line, "%h", value) == 1) begin
        case (kind)
          0: model_sample[count] = value;
          1: model_decision[count] = value[31:0];
          default: if (count < REGISTERS) model_coef[count] = value[15:0];
        endcase
        count++;
      end
    end
    $fclose(fd);
  endtask

  task automatic load_model_case(string stem);
    int count;
    read_hex_file({"tests/cases/", stem, ".samples.hex"}, 0, model_beats);
    read_hex_file({"tests/cases/", stem, ".decisions.hex"}, 1, model_decisions);
    read_hex_file({"tests/cases/", stem, ".coef.hex"}, 2, count);
    if (errors > 0) return;
    if (count != REGISTERS) begin
      fail($sformatf("%s: the coefficient file has %0d values, not %0d", stem, count, REGISTERS));
    end
    if (model_beats == 0) fail({stem, ": the sample file is empty"});
    if (model_decisions != model_beats) begin
      fail($sformatf("%s: %0d sample beats but %0d decision beats", stem, model_beats, model_decisions));
    end
  endtask

  // A case of the reference model from the start of a stream: a core reset, the case's
  // coefficient registers written during it and committed after its refresh, then the samples
  // at the line rate, every output beat checked against the case's decisions and the bench's
  // own reference.
  task automatic run_model_case(string stem);
    int k;
    load_model_case(stem);
    if (errors > 0) return;
    src_mode = SRC_OFF;
    drain(2 * LATENCY_LIMIT);
    core_reset_begin();
    for (int a = 0; a < REGISTERS; a++) begin
      reg_write(a, model_coef[a]);
    end
    core_release();
    wait (cycle >= core_quiet_until);
    commit(k, stem);
    clk_wait(200);
    model_epoch = epoch;
    model_checked = 0;
    src_from_file = 1'b1;
    src_mode = SRC_LINE;
    wait_accepted(model_beats, model_beats * 2 + ROUND);
    drain(LATENCY_LIMIT + 64);
    src_from_file = 1'b0;
    src_mode = SRC_OFF;
    $display("model case %s: %0d of %0d beats compared", stem, model_checked, model_beats);
    if (model_checked != model_beats) begin
      fail($sformatf("%s: only %0d of %0d beats compared", stem, model_checked, model_beats));
    end
    model_epoch = -1;
  endtask

  task automatic test_model();
    sink_mode = SINK_HIGH;
    run_model_case("model_workload");
    run_model_case("model_stress");
    run_model_case("model_blockstart");
  endtask

  // Pattern position of the first rising edge of clk after time_ps, given that the source does not
  // slip before then: every falling edge up to that one advances src_phase by one.
  function automatic int phase_after(longint time_ps);
    return src_phase + int'((time_ps - clk_fall_ps - clk_period_ps / 2) / clk_period_ps);
  endfunction

  // Commits whose broadcast lands at every offset of the 32-cycle pattern of block starts. A
  // commit counts for the offset of the first clk edge that sees its transfer request, and each
  // one aims at the lowest offset not reached yet. At every cfg_clk edge we work out the offset
  // that a commit started there would reach, taking its time from that edge to cfg_ack from the
  // last commit. The first edge that lands at most seven cycles past the target is taken, and the
  // source slips by that many cycles, which also serves a whole ratio of the two clocks, where the
  // edges meet only some offsets. A commit that lands elsewhere counts for that offset, and the
  // sweep goes on until all 32 are reached.
  task automatic test_race();
    int k;
    int target;
    int past;
    int aims;
    int tries;
    int misses;
    int made;
    int commits;
    longint start_ps;
    longint ack_delay_ps;
    logic [31:0] reached;
    sink_mode = SINK_HIGH;
    src_mode = SRC_LINE;
    run_rounds(2);
    wait_status_clear(6 * ROUND);
    make_family_set(1, 1'b1);
    program_scratch(1'b1);

    // room for a few commits that land off target
    commits = 40;
    void'($value$plusargs("commits=%d", commits));
    reached = '0;
    tries = 0;
    misses = 0;
    made = 0;

    // the request rises one cfg_clk cycle on, and cfg_ack one and a half after that
    ack_delay_ps = longint'(2.5 * CFG_PERIOD_NS * 1000.0);
    while (made < commits && reached !== '1) begin
      target = 0;
      while (reached[target]) target++;

      aims = 0;
      forever begin
        @(negedge cfg_clk);
        start_ps = now_ps();
        past = (phase_after(start_ps + ack_delay_ps) - target) % 32;
        if (src_skip == 0 && past < 8) break;
        aims++;
      end
      src_skip = past;
      commit(k, $sformatf("%s%0d", (made % 2 == 0) ? "N" : "P", made));
      ack_delay_ps = commit_ack_ps - start_ps;
      reached[commit_ack_phase % 32] = 1'b1;
      if (commit_ack_phase % 32 != target) misses++;
      tries += aims;
      if (trace_cfg) $display("race %0d: target %0d, request seen at offset %0d after %0d tries", made, target, commit_ack_phase % 32, aims);
      check_pending_after_commit(k);
      make_family_set(made % 2, 1'b0);
      program_scratch(1'b0);
      wait_status_clear(6 * ROUND);
      made++;
    end
    $display("race: commit requests at %0d of the 32 offsets in the pattern of block starts (reached %08h) after %0d commits, %0d of them off target, and %0d tries",
             $countones(reached), reached, made, misses, tries);
    if (commits >= 32 && reached !== '1) begin
      fail($sformatf("bench: the commit sweep missed offsets (reached %08h)", reached));
    end
    run_rounds(2);
  endtask

  // ---------------------------------------------------------------------------------------------
  // main

  string test_names [12] = '{"workload", "stop", "commit", "double_commit", "always_valid", "stall",
                             "gaps", "cfg_reset", "core_reset", "output", "model", "race"};

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    test_index = -1;
    for (int n = 0; n < 12; n++) begin
      if (test_names[n] == test_name) test_index = n;
    end
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    data_seed = data_seed ^ (64'(test_index + 1) << 32) ^ 64'(seed);
    ctl_seed = ctl_seed ^ (64'(test_index + 1) << 40) ^ (64'(seed) << 8);
    cfg_phase_ns = 0.13 + 0.24 * (test_index % 8);
    for (int a = 0; a < 256; a++) begin
      staged[a] = 16'h0000;
    end
    for (int r = 0; r < REGISTERS; r++) begin
      committed[r] = 16'h0000;
    end
    case (test_name)
      "commit", "cfg_reset", "race": max_cycles = 60000;
      default: max_cycles = 30000;
    endcase
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace_cfg = $test$plusargs("trace_cfg");
    $display("run %s: clk period %0.3f ns, cfg_clk period %0.3f ns", test_name, period_ns, CFG_PERIOD_NS);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none

    if (test_index < 0) begin
      fail({"unknown test ", test_name});
      finish_now();
    end
    if (test_name == "model") begin
      load_model_case("model_workload");
      if (errors > 0) finish_now();
    end
    if (test_name != "cfg_reset") start_run();

    case (test_name)
      "workload": test_workload();
      "stop": test_stop();
      "commit": test_commit();
      "double_commit": test_double_commit();
      "always_valid": test_always_valid();
      "stall": test_stall();
      "gaps": test_gaps();
      "cfg_reset": test_cfg_reset();
      "core_reset": test_core_reset();
      "output": test_output();
      "model": test_model();
      default: test_race();
    endcase
    reset_tail();
    end_run();
  end

endmodule
