// Coefficient sets: the pending set written by the broadcast, and the working set used by the pipeline.
// A commit arms the pending set and every broadcast word disarms it. The first symbol of a block that
// leaves the row queue while the set is armed takes it: its taps load as that symbol enters the
// multipliers, and its thresholds when the FIR reports the same symbol entering the slicer.
module tile_coef
  import dfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // broadcast
  input  logic        coef_valid,
  input  logic [6:0]  coef_addr,
  input  logic [11:0] coef_data,
  input  logic        coef_commit,

  // switch points
  input  logic        issue_valid,
  input  logic        issue_first,
  output logic        taps_switch,
  input  logic        threshold_load,

  // working set
  output logic [RAILS-1:0][RAILS-1:0][TAPS-1:0][TAP_BITS-1:0] taps,
  output logic [THRESHOLDS-1:0][Y_BITS-1:0]                   thresholds
);

  localparam logic [6:0] THRESHOLD_BASE = 7'h40;

  logic                                                armed;
  logic                                                fresh;
  logic                                                load_now;
  logic [RAILS-1:0][RAILS-1:0][TAPS-1:0][TAP_BITS-1:0] pending_taps;
  logic [THRESHOLDS-1:0][Y_BITS-1:0]                   pending_thresholds;
  logic                                                pending_clk;
  logic [RAILS-1:0]                                    taps_clk;
  logic                                                thresholds_clk;

  // arm and take
  assign taps_switch = issue_valid & issue_first & armed;

  // The first commit after a reset is the refresh, which reaches an empty tile, so it loads the
  // working set at once. Were it only armed, a broadcast starting before the first block would
  // disarm it and leave that block on the cleared set.
  assign load_now = coef_commit & fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (coef_commit) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (load_now) begin
      armed <= 1'b0;
    end else if (coef_commit) begin
      armed <= 1'b1;
    end else if (coef_valid || taps_switch) begin
      armed <= 1'b0;
    end
  end

  // The pending words sit behind a second level of gates, so that an idle tile clocks one gate here
  // instead of one for each word.
  dfe_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (coef_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  // pending taps, one gated word each
  for (genvar out_rail = 0; out_rail < RAILS; out_rail++) begin : g_pending_out
    for (genvar in_rail = 0; in_rail < RAILS; in_rail++) begin : g_pending_in
      for (genvar tap = 0; tap < TAPS; tap++) begin : g_pending_tap
        localparam logic [6:0] ADDRESS = 7'(out_rail * 16 + in_rail * 4 + tap);
        logic word_clk;
        logic [TAP_BITS-1:0] word;

        dfe_clock_gate u_gate (
          .clk         (pending_clk),
          .enable      ((coef_valid && coef_addr == ADDRESS) || !rst_n),
          .test_enable (test_enable),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          if (!rst_n) begin
            word <= '0;
          end else begin
            word <= coef_data[TAP_BITS-1:0];
          end
        end

        assign pending_taps[out_rail][in_rail][tap] = word;
      end
    end
  end

  // pending thresholds
  for (genvar index = 0; index < THRESHOLDS; index++) begin : g_pending_threshold
    localparam logic [6:0] ADDRESS = THRESHOLD_BASE + 7'(index);
    logic word_clk;
    logic [Y_BITS-1:0] word;

    dfe_clock_gate u_gate (
      .clk         (pending_clk),
      .enable      ((coef_valid && coef_addr == ADDRESS) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= coef_data;
      end
    end

    assign pending_thresholds[index] = word;
  end

  // working taps, one gate per output rail
  for (genvar out_rail = 0; out_rail < RAILS; out_rail++) begin : g_working_taps
    logic [RAILS-1:0][TAPS-1:0][TAP_BITS-1:0] working;

    dfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (taps_switch || load_now || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (taps_clk[out_rail])
    );

    always_ff @(posedge taps_clk[out_rail]) begin
      if (!rst_n) begin
        working <= '0;
      end else begin
        working <= pending_taps[out_rail];
      end
    end

    assign taps[out_rail] = working;
  end

  // working thresholds
  dfe_clock_gate u_thresholds_gate (
    .clk         (clk),
    .enable      (threshold_load || load_now || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (thresholds_clk)
  );

  always_ff @(posedge thresholds_clk) begin
    if (!rst_n) begin
      thresholds <= '0;
    end else begin
      thresholds <= pending_thresholds;
    end
  end

endmodule
