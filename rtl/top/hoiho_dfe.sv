// Hoiho-DFE block: eight equalizer tiles and the stream logic around them

module hoiho_dfe
  import dfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 smp_valid,
  output logic                 smp_ready,
  input  logic [BEAT_BITS-1:0] smp_data,
  output logic                 dec_valid,
  input  logic                 dec_ready,
  output logic [31:0]          dec_data,
  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [15:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [15:0]          cfg_rdata,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  logic                                               core_rst_n;
  logic                                               config_rst_n;

  logic                                               sample_taken;
  logic                                               take_allowed;
  logic                                               beat_valid;
  logic                                               beat_accept;
  logic [BEAT_BITS-1:0]                               beat_data;

  logic [TILES-1:0]                                   wr_en;
  logic [TILES-1:0][5:0]                              wr_addr;
  logic [BEAT_BITS-1:0]                               wr_data;
  logic                                               block_open;

  logic [TILES-1:0]                                   blk_start;
  logic                                               blk_half;
  logic [TILES-1:0]                                   blk_free;
  logic [TILES-1:0]                                   tile_free;
  logic [TILES-1:0][1:0]                              tile_live;

  logic [TILES-1:0]                                   tile_dec_valid;
  logic [TILES-1:0][RAILS-1:0]                        tile_dec_bits;
  logic [TILES-1:0]                                   request;
  logic [TILES-1:0]                                   request_half;
  logic [TILES-1:0][4:0]                              request_beat;
  logic [TILES-1:0][31:0]                             request_data;
  logic [TILES-1:0]                                   grant;
  logic                                               beat_delivered;
  logic                                               slot_release;

  logic                                               coef_valid;
  logic [6:0]                                         coef_addr;
  logic [11:0]                                        coef_data;
  logic                                               coef_commit;
  logic                                               refresh_done;
  logic                                               transfer_request;
  logic                                               transfer_ack;
  logic                                               refresh_request;
  logic                                               commit_pending;
  logic [RAILS-1:0][RAILS-1:0][TAPS-1:0][TAP_BITS-1:0] committed_taps;
  logic [THRESHOLDS-1:0][Y_BITS-1:0]                  committed_thresholds;

  // resets
  dfe_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  dfe_reset_sync u_config_reset (
    .clk       (cfg_clk),
    .raw_rst_n (cfg_rst_n),
    .rst_n     (config_rst_n)
  );

  // samples into the tiles
  dfe_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .take_allowed (take_allowed),
    .sample_taken (sample_taken),
    .beat_valid   (beat_valid),
    .beat_accept  (beat_accept),
    .beat_data    (beat_data)
  );

  dfe_distributor u_distributor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .refresh_done   (refresh_done),
    .sample_taken   (sample_taken),
    .take_allowed   (take_allowed),
    .beat_valid     (beat_valid),
    .beat_accept    (beat_accept),
    .beat_data      (beat_data),
    .beat_delivered (beat_delivered),
    .tile_free      (tile_free),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .block_open     (block_open)
  );

  dfe_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .block_open   (block_open),
    .slot_release (slot_release),
    .blk_free_in  (blk_free),
    .tile_free    (tile_free),
    .tile_live    (tile_live),
    .blk_start    (blk_start),
    .blk_half     (blk_half)
  );

  // tiles
  dfe_tile u_tile0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_en       (wr_en[0]),
    .wr_addr     (wr_addr[0]),
    .wr_data     (wr_data),
    .blk_start   (blk_start[0]),
    .blk_half    (blk_half),
    .blk_free    (blk_free[0]),
    .dec_valid   (tile_dec_valid[0]),
    .dec_bits    (tile_dec_bits[0]),
    .coef_valid  (coef_valid),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  dfe_tile u_tile1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_en       (wr_en[1]),
    .wr_addr     (wr_addr[1]),
    .wr_data     (wr_data),
    .blk_start   (blk_start[1]),
    .blk_half    (blk_half),
    .blk_free    (blk_free[1]),
    .dec_valid   (tile_dec_valid[1]),
    .dec_bits    (tile_dec_bits[1]),
    .coef_valid  (coef_valid),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  dfe_tile u_tile2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_en       (wr_en[2]),
    .wr_addr     (wr_addr[2]),
    .wr_data     (wr_data),
    .blk_start   (blk_start[2]),
    .blk_half    (blk_half),
    .blk_free    (blk_free[2]),
    .dec_valid   (tile_dec_valid[2]),
    .dec_bits    (tile_dec_bits[2]),
    .coef_valid  (coef_valid),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  dfe_tile u_tile3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_en       (wr_en[3]),
    .wr_addr     (wr_addr[3]),
    .wr_data     (wr_data),
    .blk_start   (blk_start[3]),
    .blk_half    (blk_half),
    .blk_free    (blk_free[3]),
    .dec_valid   (tile_dec_valid[3]),
    .dec_bits    (tile_dec_bits[3]),
    .coef_valid  (coef_valid),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  dfe_tile u_tile4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_en       (wr_en[4]),
    .wr_addr     (wr_addr[4]),
    .wr_data     (wr_data),
    .blk_start   (blk_start[4]),
    .blk_half    (blk_half),
    .blk_free    (blk_free[4]),
    .dec_valid   (tile_dec_valid[4]),
    .dec_bits    (tile_dec_bits[4]),
    .coef_valid  (coef_valid),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  dfe_tile u_tile5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_en       (wr_en[5]),
    .wr_addr     (wr_addr[5]),
    .wr_data     (wr_data),
    .blk_start   (blk_start[5]),
    .blk_half    (blk_half),
    .blk_free    (blk_free[5]),
    .dec_valid   (tile_dec_valid[5]),
    .dec_bits    (tile_dec_bits[5]),
    .coef_valid  (coef_valid),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  dfe_tile u_tile6 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_en       (wr_en[6]),
    .wr_addr     (wr_addr[6]),
    .wr_data     (wr_data),
    .blk_start   (blk_start[6]),
    .blk_half    (blk_half),
    .blk_free    (blk_free[6]),
    .dec_valid   (tile_dec_valid[6]),
    .dec_bits    (tile_dec_bits[6]),
    .coef_valid  (coef_valid),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  dfe_tile u_tile7 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_en       (wr_en[7]),
    .wr_addr     (wr_addr[7]),
    .wr_data     (wr_data),
    .blk_start   (blk_start[7]),
    .blk_half    (blk_half),
    .blk_free    (blk_free[7]),
    .dec_valid   (tile_dec_valid[7]),
    .dec_bits    (tile_dec_bits[7]),
    .coef_valid  (coef_valid),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // decisions back into stream order
  dfe_collector u_collector0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid_in (tile_dec_valid[0]),
    .dec_bits_in  (tile_dec_bits[0]),
    .block_start  (blk_start[0]),
    .block_half   (blk_half),
    .request      (request[0]),
    .request_half (request_half[0]),
    .request_beat (request_beat[0]),
    .request_data (request_data[0]),
    .grant        (grant[0])
  );

  dfe_collector u_collector1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid_in (tile_dec_valid[1]),
    .dec_bits_in  (tile_dec_bits[1]),
    .block_start  (blk_start[1]),
    .block_half   (blk_half),
    .request      (request[1]),
    .request_half (request_half[1]),
    .request_beat (request_beat[1]),
    .request_data (request_data[1]),
    .grant        (grant[1])
  );

  dfe_collector u_collector2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid_in (tile_dec_valid[2]),
    .dec_bits_in  (tile_dec_bits[2]),
    .block_start  (blk_start[2]),
    .block_half   (blk_half),
    .request      (request[2]),
    .request_half (request_half[2]),
    .request_beat (request_beat[2]),
    .request_data (request_data[2]),
    .grant        (grant[2])
  );

  dfe_collector u_collector3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid_in (tile_dec_valid[3]),
    .dec_bits_in  (tile_dec_bits[3]),
    .block_start  (blk_start[3]),
    .block_half   (blk_half),
    .request      (request[3]),
    .request_half (request_half[3]),
    .request_beat (request_beat[3]),
    .request_data (request_data[3]),
    .grant        (grant[3])
  );

  dfe_collector u_collector4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid_in (tile_dec_valid[4]),
    .dec_bits_in  (tile_dec_bits[4]),
    .block_start  (blk_start[4]),
    .block_half   (blk_half),
    .request      (request[4]),
    .request_half (request_half[4]),
    .request_beat (request_beat[4]),
    .request_data (request_data[4]),
    .grant        (grant[4])
  );

  dfe_collector u_collector5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid_in (tile_dec_valid[5]),
    .dec_bits_in  (tile_dec_bits[5]),
    .block_start  (blk_start[5]),
    .block_half   (blk_half),
    .request      (request[5]),
    .request_half (request_half[5]),
    .request_beat (request_beat[5]),
    .request_data (request_data[5]),
    .grant        (grant[5])
  );

  dfe_collector u_collector6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid_in (tile_dec_valid[6]),
    .dec_bits_in  (tile_dec_bits[6]),
    .block_start  (blk_start[6]),
    .block_half   (blk_half),
    .request      (request[6]),
    .request_half (request_half[6]),
    .request_beat (request_beat[6]),
    .request_data (request_data[6]),
    .grant        (grant[6])
  );

  dfe_collector u_collector7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid_in (tile_dec_valid[7]),
    .dec_bits_in  (tile_dec_bits[7]),
    .block_start  (blk_start[7]),
    .block_half   (blk_half),
    .request      (request[7]),
    .request_half (request_half[7]),
    .request_beat (request_beat[7]),
    .request_data (request_data[7]),
    .grant        (grant[7])
  );

  dfe_reorder u_reorder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_half   (request_half),
    .request_beat   (request_beat),
    .request_data   (request_data),
    .grant          (grant),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .beat_delivered (beat_delivered),
    .slot_release   (slot_release)
  );

  // coefficients
  dfe_cfg_port u_cfg_port (
    .cfg_clk              (cfg_clk),
    .rst_n                (config_rst_n),
    .scan_en              (scan_en),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .transfer_request     (transfer_request),
    .committed_taps       (committed_taps),
    .committed_thresholds (committed_thresholds),
    .transfer_ack         (transfer_ack),
    .refresh_request      (refresh_request),
    .commit_pending       (commit_pending)
  );

  dfe_coef_bcast u_coef_bcast (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .transfer_request     (transfer_request),
    .committed_taps       (committed_taps),
    .committed_thresholds (committed_thresholds),
    .transfer_ack         (transfer_ack),
    .refresh_request      (refresh_request),
    .commit_pending       (commit_pending),
    .tile_free            (tile_free),
    .tile_live            (tile_live),
    .coef_valid           (coef_valid),
    .coef_addr            (coef_addr),
    .coef_data            (coef_data),
    .coef_commit          (coef_commit),
    .refresh_done         (refresh_done)
  );

endmodule
