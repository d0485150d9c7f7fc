// Row queue: reads the rows of the started blocks from the buffer, in order and one per free port cycle,
// into six row slots (five queued rows and the row being issued). It follows the write pointer of each
// buffer half, so a row is read as soon as it is written. One symbol leaves per cycle with its TAPS-1
// predecessors, which read as zero at a block's first symbol, and a bubble leaves only while the next row
// is unwritten or still on its way.
module tile_row_queue
  import dfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // pin writes into the buffer
  input  logic                 write_enable,
  input  logic [5:0]           write_address,

  // block being fetched
  input  logic                 fetch_active,
  input  logic                 fetch_half,
  output logic                 fetch_done,

  // buffer read port
  output logic                 read_request,
  output logic [5:0]           read_address,
  input  logic                 read_granted,
  input  logic [BEAT_BITS-1:0] read_data,

  // issue
  input  logic                 issue_first,
  input  logic                 issue_keep,
  input  logic                 issue_switch,
  output logic                 issue_valid,

  // symbol window, x[n-t] in window[t]
  output logic                 window_valid,
  output logic                 window_first,
  output logic                 window_keep,
  output logic                 window_switch,
  output logic [TAPS-1:0][RAILS-1:0][SAMPLE_BITS-1:0] window
);

  localparam int QUEUE_ROWS = 6;
  localparam int SYMBOL_BITS = RAILS * SAMPLE_BITS;
  localparam int LAST_ROW = BLOCK_BEATS - 1;

  logic [5:0]                        written_rows [2];
  logic [4:0]                        fetch_row;
  logic                              row_written;
  logic [2:0]                        rows_held;
  logic [QUEUE_ROWS-1:0]             fill_slot;
  logic [QUEUE_ROWS-1:0]             head_slot;
  logic [2:0]                        symbol_index;
  logic [QUEUE_ROWS-1:0]             slot_full;
  logic [QUEUE_ROWS-1:0]             slot_arriving;
  logic [QUEUE_ROWS-1:0]             slot_clk;
  logic [BEAT_BITS-1:0]              slot_data [QUEUE_ROWS];
  logic [BEAT_BITS-1:0]              head_row;
  logic [RAILS-1:0][SAMPLE_BITS-1:0] symbol;
  logic                              row_consumed;
  logic                              window_clk;

  // Write pointer of each half. A write to row r marks rows 0 to r of its half as written, so a write
  // to row 0 starts the half afresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_rows[0] <= '0;
      written_rows[1] <= '0;
    end else if (write_enable) begin
      written_rows[write_address[5]] <= {1'b0, write_address[4:0]} + 6'd1;
    end
  end

  // fetch in order
  assign row_written = {1'b0, fetch_row} < written_rows[fetch_half];
  assign read_request = fetch_active & row_written & (rows_held != 3'(QUEUE_ROWS));
  assign read_address = {fetch_half, fetch_row};
  assign fetch_done = read_granted & (fetch_row == 5'(LAST_ROW));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_row <= '0;
    end else if (read_granted) begin
      fetch_row <= fetch_row + 5'd1;
    end
  end

  // one-hot slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= QUEUE_ROWS'(1);
    end else if (read_granted) begin
      fill_slot <= {fill_slot[QUEUE_ROWS-2:0], fill_slot[QUEUE_ROWS-1]};
    end
  end

  // read data lands in its slot one cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_arriving <= '0;
    end else begin
      slot_arriving <= read_granted ? fill_slot : '0;
    end
  end

  for (genvar slot = 0; slot < QUEUE_ROWS; slot++) begin : g_slot
    logic [BEAT_BITS-1:0] row;

    dfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_arriving[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      row <= read_data;
    end

    assign slot_data[slot] = row;
  end

  // issue from the head slot
  always_comb begin
    head_row = '0;
    for (int slot = 0; slot < QUEUE_ROWS; slot++) begin
      head_row = head_row | (slot_data[slot] & {BEAT_BITS{head_slot[slot]}});
    end
  end

  assign symbol = head_row[symbol_index * SYMBOL_BITS +: SYMBOL_BITS];
  assign issue_valid = |(slot_full & head_slot);
  assign row_consumed = issue_valid & (symbol_index == 3'(SYMBOLS_PER_BEAT - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
    end else begin
      for (int slot = 0; slot < QUEUE_ROWS; slot++) begin
        if (slot_arriving[slot]) begin
          slot_full[slot] <= 1'b1;
        end else if (row_consumed && head_slot[slot]) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_index <= '0;
    end else if (issue_valid) begin
      symbol_index <= symbol_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= QUEUE_ROWS'(1);
    end else if (row_consumed) begin
      head_slot <= {head_slot[QUEUE_ROWS-2:0], head_slot[QUEUE_ROWS-1]};
    end
  end

  // rows granted and not yet consumed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_held <= '0;
    end else if (read_granted && !row_consumed) begin
      rows_held <= rows_held + 3'd1;
    end else if (!read_granted && row_consumed) begin
      rows_held <= rows_held - 3'd1;
    end
  end

  // symbol window, history cleared at a block's first symbol
  dfe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window[0] <= symbol;
    for (int tap = 1; tap < TAPS; tap++) begin
      window[tap] <= issue_first ? '0 : window[tap - 1];
    end
    window_first <= issue_first;
    window_keep <= issue_keep;
    window_switch <= issue_switch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= issue_valid;
    end
  end

  // Checks begin once this module's registers have been reset, because a
  // simulation may start from random register values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A read granted in cycle c fills its slot at the end of c+1, so whenever the port is free and the next
  // row to fetch is written, a symbol must leave two cycles later.
  property no_bubble_two_cycles_after_free_port_with_next_fetch_row_written;
    @(posedge clk)
    $past(reset_seen, 2) && $past(rst_n, 2) && $past(rst_n) && rst_n && $past(fetch_active && row_written && !write_enable, 2)
      |-> issue_valid;
  endproperty

  assert property (no_bubble_two_cycles_after_free_port_with_next_fetch_row_written);

endmodule
