// Sample input skid buffer, so that smp_ready comes from a flop

module dfe_ingress
  import dfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 smp_valid,
  output logic                 smp_ready,
  input  logic [BEAT_BITS-1:0] smp_data,
  input  logic                 take_allowed,
  output logic                 sample_taken,
  output logic                 beat_valid,
  input  logic                 beat_accept,
  output logic [BEAT_BITS-1:0] beat_data
);

  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_data;
  logic                 head_free;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_valid_next;
  logic                 skid_valid_next;
  logic                 head_clk;
  logic                 skid_clk;

  assign sample_taken = smp_valid && smp_ready;

  // The head register presents the oldest beat and the skid register holds
  // the one that arrives while the head is stalled.
  assign head_free = !beat_valid || beat_accept;
  assign head_load = head_free && (skid_valid || sample_taken);
  assign skid_load = sample_taken && !(head_free && !skid_valid);
  assign head_valid_next = head_free ? (skid_valid || sample_taken) : 1'b1;
  assign skid_valid_next = head_free ? (skid_valid && sample_taken) : (skid_valid || sample_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      beat_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      smp_ready <= take_allowed && !skid_valid_next;
    end
  end

  // data registers
  dfe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  dfe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    beat_data <= skid_valid ? skid_data : smp_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= smp_data;
  end

  // Checks begin once this module's registers have been reset, because a
  // simulation may start from random register values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_skid_free_when_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    sample_taken |-> !skid_valid);

  a_skid_only_behind_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    skid_valid |-> beat_valid);

endmodule
