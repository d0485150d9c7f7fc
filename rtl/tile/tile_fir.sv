// 4x4 real MIMO FIR with TAPS taps per sub-filter, in three stages after the window register.
// The 16*TAPS products are registered first, then the four products of each output rail and tap are
// summed, and the last stage adds the TAPS partial sums, rounds half up, shifts by 6 and saturates to
// 12 bits. Every stage is clocked only when it carries a symbol, so bubbles move through untouched.
module tile_fir
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic window_valid,
  input  logic window_first,
  input  logic window_keep,
  input  logic window_switch,
  input  logic [TAPS-1:0][RAILS-1:0][SAMPLE_BITS-1:0] window,
  input  logic [RAILS-1:0][RAILS-1:0][TAPS-1:0][TAP_BITS-1:0] taps,

  output logic threshold_load,
  output logic y_valid,
  output logic y_first,
  output logic y_keep,
  output logic [RAILS-1:0][Y_BITS-1:0] y
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + TAP_BITS;
  localparam int PARTIAL_BITS = PRODUCT_BITS + 2;
  localparam int SUM_BITS = 18;
  localparam int SHIFT = 6;
  localparam int HALF = 1 << (SHIFT - 1);
  localparam int ROUNDED_BITS = SUM_BITS + 1;
  localparam int SHIFTED_BITS = ROUNDED_BITS - SHIFT;

  logic [RAILS-1:0] product_clk;
  logic [RAILS-1:0] partial_clk;
  logic             y_clk;

  logic product_valid;
  logic product_first;
  logic product_keep;
  logic product_switch;
  logic partial_valid;
  logic partial_first;
  logic partial_keep;
  logic partial_switch;

  logic [RAILS-1:0][Y_BITS-1:0] y_next;

  for (genvar out_rail = 0; out_rail < RAILS; out_rail++) begin : g_rail
    logic signed [PRODUCT_BITS-1:0] product [RAILS][TAPS];
    logic signed [PARTIAL_BITS-1:0] partial_next [TAPS];
    logic signed [PARTIAL_BITS-1:0] partial [TAPS];
    logic signed [SUM_BITS-1:0]     sum;
    logic signed [ROUNDED_BITS-1:0] rounded;
    logic signed [SHIFTED_BITS-1:0] shifted;
    logic                           overflow;
    logic [Y_BITS-1:0]              limit;

    // products
    dfe_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (window_valid),
      .test_enable (test_enable),
      .gated_clk   (product_clk[out_rail])
    );

    always_ff @(posedge product_clk[out_rail]) begin
      for (int in_rail = 0; in_rail < RAILS; in_rail++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          product[in_rail][tap] <= $signed(window[tap][in_rail]) * $signed(taps[out_rail][in_rail][tap]);
        end
      end
    end

    // partial sums over the input rails
    always_comb begin
      for (int tap = 0; tap < TAPS; tap++) begin
        partial_next[tap] = PARTIAL_BITS'(product[0][tap]);
        for (int in_rail = 1; in_rail < RAILS; in_rail++) begin
          partial_next[tap] = partial_next[tap] + PARTIAL_BITS'(product[in_rail][tap]);
        end
      end
    end

    dfe_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (product_valid),
      .test_enable (test_enable),
      .gated_clk   (partial_clk[out_rail])
    );

    always_ff @(posedge partial_clk[out_rail]) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        partial[tap] <= partial_next[tap];
      end
    end

    // sum over the taps, round and shift
    always_comb begin
      sum = SUM_BITS'(partial[0]);
      for (int tap = 1; tap < TAPS; tap++) begin
        sum = sum + SUM_BITS'(partial[tap]);
      end
    end

    assign rounded = ROUNDED_BITS'(sum) + ROUNDED_BITS'(HALF);
    assign shifted = rounded[ROUNDED_BITS-1:SHIFT];

    // The largest sum, 12 x 8192, gives 1536 after the shift, so the saturation never acts. It stays
    // because the arithmetic is specified with it.
    assign overflow = shifted[SHIFTED_BITS-1] ^ shifted[Y_BITS-1];
    assign limit = {shifted[SHIFTED_BITS-1], {(Y_BITS - 1){~shifted[SHIFTED_BITS-1]}}};
    assign y_next[out_rail] = (shifted[Y_BITS-1:0] & {Y_BITS{~overflow}}) | (limit & {Y_BITS{overflow}});
  end

  // stage flags, clocked with rail 0
  always_ff @(posedge product_clk[0]) begin
    product_first <= window_first;
    product_keep <= window_keep;
    product_switch <= window_switch;
  end

  always_ff @(posedge partial_clk[0]) begin
    partial_first <= product_first;
    partial_keep <= product_keep;
    partial_switch <= product_switch;
  end

  // output stage
  dfe_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (test_enable),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y <= y_next;
    y_first <= partial_first;
    y_keep <= partial_keep;
  end

  assign threshold_load = partial_valid & partial_switch;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      product_valid <= window_valid;
      partial_valid <= product_valid;
      y_valid <= partial_valid;
    end
  end

endmodule
