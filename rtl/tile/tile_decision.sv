// Decision loop: each rail picks its comparison bit with the previous symbol's four decisions.
// At a block's first symbol every entry of the row is replaced by its threshold-0 bit before the
// loop, so the loop itself holds only the 16-to-1 select per rail. Bubbles leave the decisions as
// they are.
module tile_decision
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic cmp_valid,
  input  logic cmp_first,
  input  logic cmp_keep,
  input  logic [RAILS-1:0][THRESHOLDS-1:0] cmp,

  output logic dec_valid,
  output logic [RAILS-1:0] dec_bits
);

  logic [RAILS-1:0][THRESHOLDS-1:0] choices;
  logic [RAILS-1:0] decision;
  logic [RAILS-1:0] decision_next;
  logic decision_valid;
  logic decision_keep;
  logic decision_clk;
  logic output_clk;

  // select 0 at a block's first symbol
  always_comb begin
    for (int rail = 0; rail < RAILS; rail++) begin
      choices[rail] = cmp_first ? {THRESHOLDS{cmp[rail][0]}} : cmp[rail];
    end
  end

  // the one-cycle loop
  always_comb begin
    for (int rail = 0; rail < RAILS; rail++) begin
      decision_next[rail] = choices[rail][decision];
    end
  end

  // The decisions are reset although a block's first symbol ignores them, because an unknown select
  // would otherwise keep them unknown in four-state simulation.
  dfe_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (cmp_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (!rst_n) begin
      decision <= '0;
    end else begin
      decision <= decision_next;
    end
  end

  always_ff @(posedge decision_clk) begin
    decision_keep <= cmp_keep;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= cmp_valid;
    end
  end

  // output flops
  dfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (decision_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      dec_bits <= '0;
    end else begin
      dec_bits <= decision;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= decision_valid & decision_keep;
    end
  end

endmodule
