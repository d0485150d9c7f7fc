// Slicer: each rail's y against all 16 thresholds, registered as 64 comparison bits
module tile_slicer
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic y_valid,
  input  logic y_first,
  input  logic y_keep,
  input  logic [RAILS-1:0][Y_BITS-1:0] y,
  input  logic [THRESHOLDS-1:0][Y_BITS-1:0] thresholds,

  output logic cmp_valid,
  output logic cmp_first,
  output logic cmp_keep,
  output logic [RAILS-1:0][THRESHOLDS-1:0] cmp
);

  logic cmp_clk;
  logic [RAILS-1:0][THRESHOLDS-1:0] cmp_next;

  always_comb begin
    for (int rail = 0; rail < RAILS; rail++) begin
      for (int index = 0; index < THRESHOLDS; index++) begin
        cmp_next[rail][index] = $signed(y[rail]) >= $signed(thresholds[index]);
      end
    end
  end

  dfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (test_enable),
    .gated_clk   (cmp_clk)
  );

  always_ff @(posedge cmp_clk) begin
    cmp <= cmp_next;
    cmp_first <= y_first;
    cmp_keep <= y_keep;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= y_valid;
    end
  end

endmodule
