// Equalizer tile: row buffer, row queue, FIR, slicer and decision loop for one block at a time.
// Every input is registered at the pin and every output leaves a flop. The scan chains are stitched in
// the layout, so scan_in is not read here and scan_out is tied low.
module dfe_tile
  import dfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 wr_en,
  input  logic [5:0]           wr_addr,
  input  logic [BEAT_BITS-1:0] wr_data,

  input  logic                 blk_start,
  input  logic                 blk_half,
  output logic                 blk_free,

  output logic                 dec_valid,
  output logic [RAILS-1:0]     dec_bits,

  input  logic                 coef_valid,
  input  logic [6:0]           coef_addr,
  input  logic [11:0]          coef_data,
  input  logic                 coef_commit,

  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  logic                 rst_n_q;
  logic                 wr_en_q;
  logic [5:0]           wr_addr_q;
  logic [BEAT_BITS-1:0] wr_data_q;
  logic                 blk_start_q;
  logic                 blk_half_q;
  logic                 coef_valid_q;
  logic [6:0]           coef_addr_q;
  logic [11:0]          coef_data_q;
  logic                 coef_commit_q;
  logic                 write_clk;
  logic                 coef_clk;

  logic                 read_request;
  logic [5:0]           read_address;
  logic                 read_granted;
  logic [BEAT_BITS-1:0] read_data;

  logic fetch_active;
  logic fetch_half;
  logic fetch_done;
  logic issue_valid;
  logic issue_first;
  logic issue_keep;
  logic taps_switch;
  logic threshold_load;

  logic window_valid;
  logic window_first;
  logic window_keep;
  logic window_switch;
  logic [TAPS-1:0][RAILS-1:0][SAMPLE_BITS-1:0] window;
  logic [RAILS-1:0][RAILS-1:0][TAPS-1:0][TAP_BITS-1:0] taps;
  logic [THRESHOLDS-1:0][Y_BITS-1:0] thresholds;

  logic y_valid;
  logic y_first;
  logic y_keep;
  logic [RAILS-1:0][Y_BITS-1:0] y;
  logic cmp_valid;
  logic cmp_first;
  logic cmp_keep;
  logic [RAILS-1:0][THRESHOLDS-1:0] cmp;

  assign scan_out = '0;

  // pin registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wr_en_q <= 1'b0;
      blk_start_q <= 1'b0;
      coef_valid_q <= 1'b0;
      coef_commit_q <= 1'b0;
    end else begin
      wr_en_q <= wr_en;
      blk_start_q <= blk_start;
      coef_valid_q <= coef_valid;
      coef_commit_q <= coef_commit;
    end
  end

  always_ff @(posedge clk) begin
    blk_half_q <= blk_half;
  end

  // The write and broadcast words are captured behind gates enabled straight from their valid pins, so
  // the words load in the same cycle as the valid flops.
  dfe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  dfe_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_valid),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_addr_q <= coef_addr;
    coef_data_q <= coef_data;
  end

  // buffer and fetch
  tile_buffer u_buffer (
    .clk           (clk),
    .write_enable  (wr_en_q),
    .write_address (wr_addr_q),
    .write_data    (wr_data_q),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_granted  (read_granted),
    .read_data     (read_data)
  );

  tile_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .block_start  (blk_start_q),
    .block_half   (blk_half_q),
    .blk_free     (blk_free),
    .fetch_active (fetch_active),
    .fetch_half   (fetch_half),
    .fetch_done   (fetch_done),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_keep   (issue_keep)
  );

  tile_row_queue u_row_queue (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_enable   (scan_en),
    .write_enable  (wr_en_q),
    .write_address (wr_addr_q),
    .fetch_active  (fetch_active),
    .fetch_half    (fetch_half),
    .fetch_done    (fetch_done),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_granted  (read_granted),
    .read_data     (read_data),
    .issue_first   (issue_first),
    .issue_keep    (issue_keep),
    .issue_switch  (taps_switch),
    .issue_valid   (issue_valid),
    .window_valid  (window_valid),
    .window_first  (window_first),
    .window_keep   (window_keep),
    .window_switch (window_switch),
    .window        (window)
  );

  // coefficients
  tile_coef u_coef (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .test_enable    (scan_en),
    .coef_valid     (coef_valid_q),
    .coef_addr      (coef_addr_q),
    .coef_data      (coef_data_q),
    .coef_commit    (coef_commit_q),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .taps_switch    (taps_switch),
    .threshold_load (threshold_load),
    .taps           (taps),
    .thresholds     (thresholds)
  );

  // equalizer pipeline
  tile_fir u_fir (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .test_enable    (scan_en),
    .window_valid   (window_valid),
    .window_first   (window_first),
    .window_keep    (window_keep),
    .window_switch  (window_switch),
    .window         (window),
    .taps           (taps),
    .threshold_load (threshold_load),
    .y_valid        (y_valid),
    .y_first        (y_first),
    .y_keep         (y_keep),
    .y              (y)
  );

  tile_slicer u_slicer (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_enable (scan_en),
    .y_valid     (y_valid),
    .y_first     (y_first),
    .y_keep      (y_keep),
    .y           (y),
    .thresholds  (thresholds),
    .cmp_valid   (cmp_valid),
    .cmp_first   (cmp_first),
    .cmp_keep    (cmp_keep),
    .cmp         (cmp)
  );

  tile_decision u_decision (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_enable (scan_en),
    .cmp_valid   (cmp_valid),
    .cmp_first   (cmp_first),
    .cmp_keep    (cmp_keep),
    .cmp         (cmp),
    .dec_valid   (dec_valid),
    .dec_bits    (dec_bits)
  );

endmodule
