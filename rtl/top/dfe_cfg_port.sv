// Register port on the configuration clock. Register writes go to the staged
// set, and a commit copies it into the committed set and requests a transfer
// into the core. The committed set stays unchanged from the request until the
// core has finished its broadcast, so a further commit is not acknowledged
// before then. The core also requests a transfer of the committed set, without
// a commit, after its own reset.

module dfe_cfg_port
  import dfe_pkg::*;
(
  input  logic                                               cfg_clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,
  input  logic                                               cfg_req,
  input  logic                                               cfg_write,
  input  logic [7:0]                                         cfg_addr,
  input  logic [15:0]                                        cfg_wdata,
  output logic                                               cfg_ack,
  output logic [15:0]                                        cfg_rdata,
  output logic                                               transfer_request,
  output logic [RAILS-1:0][RAILS-1:0][TAPS-1:0][TAP_BITS-1:0] committed_taps,
  output logic [THRESHOLDS-1:0][Y_BITS-1:0]                   committed_thresholds,
  input  logic                                               transfer_ack,
  input  logic                                               refresh_request,
  input  logic                                               commit_pending
);

  localparam logic [7:0] COMMIT_ADDR = 8'h50;
  localparam logic [7:0] STATUS_ADDR = 8'h51;
  localparam logic [3:0] THRESHOLD_PAGE = 4'h4;

  logic                                               request;
  logic                                               ack_sync;
  logic                                               refresh_sync;
  logic                                               pending_sync;
  logic                                               written;
  logic                                               status;
  logic [RAILS-1:0][RAILS-1:0][TAPS-1:0][TAP_BITS-1:0] staged_taps;
  logic [THRESHOLDS-1:0][Y_BITS-1:0]                  staged_thresholds;

  logic                                               access;
  logic                                               in_flight;
  logic                                               commit_effect;
  logic                                               commit_fire;
  logic                                               refresh_fire;
  logic                                               serve;
  logic                                               register_write;
  logic                                               read_serve;
  logic                                               is_tap;
  logic                                               is_threshold;
  logic [15:0]                                        read_value;
  logic                                               committed_clk;
  logic                                               read_clk;

  // signals from the core clock
  dfe_sync2 u_ack_sync (
    .clk   (cfg_clk),
    .d     (transfer_ack),
    .q     (ack_sync)
  );

  dfe_sync2 u_refresh_sync (
    .clk   (cfg_clk),
    .d     (refresh_request),
    .q     (refresh_sync)
  );

  dfe_sync2 u_pending_sync (
    .clk   (cfg_clk),
    .d     (commit_pending),
    .q     (pending_sync)
  );

  // address decode
  assign is_tap = (cfg_addr[7:6] == 2'b00) && (cfg_addr[1:0] < 2'(TAPS));
  assign is_threshold = (cfg_addr[7:4] == THRESHOLD_PAGE);

  // access control
  assign in_flight = transfer_request || ack_sync;
  assign access = request && !cfg_ack;
  assign commit_effect = access && cfg_write && (cfg_addr == COMMIT_ADDR) && written;
  assign commit_fire = commit_effect && !in_flight;
  assign refresh_fire = refresh_sync && !in_flight && !commit_fire;
  assign serve = access && !(commit_effect && in_flight);
  assign register_write = serve && cfg_write && (is_tap || is_threshold);
  assign read_serve = serve && !cfg_write;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      written <= 1'b0;
      transfer_request <= 1'b0;
      status <= 1'b0;
    end else begin
      request <= cfg_req;
      if (serve) begin
        cfg_ack <= 1'b1;
      end else if (!request) begin
        cfg_ack <= 1'b0;
      end
      if (register_write) begin
        written <= 1'b1;
      end
      if (commit_fire || refresh_fire) begin
        transfer_request <= 1'b1;
      end else if (ack_sync) begin
        transfer_request <= 1'b0;
      end
      // STATUS counts commits only. A refresh after a core reset carries the committed set again, and
      // keeps a pending commit pending until the tiles have taken it.
      status <= commit_fire || (status && (transfer_request || ack_sync || pending_sync));
    end
  end

  // Staged set, one clock gate for each register. The gates also open in
  // reset, which clears both sets.
  generate
    for (genvar out_rail = 0; out_rail < RAILS; out_rail++) begin : g_out
      for (genvar in_rail = 0; in_rail < RAILS; in_rail++) begin : g_in
        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
          logic                tap_clk;
          logic                tap_load;
          logic [TAP_BITS-1:0] value;

          assign tap_load = !rst_n || (serve && cfg_write && (cfg_addr == 8'(out_rail * 16 + in_rail * 4 + tap)));

          dfe_clock_gate u_tap_gate (
            .clk         (cfg_clk),
            .enable      (tap_load),
            .test_enable (scan_en),
            .gated_clk   (tap_clk)
          );

          always_ff @(posedge tap_clk) begin
            if (!rst_n) begin
              value <= '0;
            end else begin
              value <= cfg_wdata[TAP_BITS-1:0];
            end
          end

          assign staged_taps[out_rail][in_rail][tap] = value;
        end
      end
    end

    for (genvar threshold = 0; threshold < THRESHOLDS; threshold++) begin : g_threshold
      logic              threshold_clk;
      logic              threshold_load;
      logic [Y_BITS-1:0] value;

      assign threshold_load = !rst_n || (serve && cfg_write && (cfg_addr == {THRESHOLD_PAGE, 4'(threshold)}));

      dfe_clock_gate u_threshold_gate (
        .clk         (cfg_clk),
        .enable      (threshold_load),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
      );

      always_ff @(posedge threshold_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= cfg_wdata[Y_BITS-1:0];
        end
      end

      assign staged_thresholds[threshold] = value;
    end
  endgenerate

  // committed set
  dfe_clock_gate u_committed_gate (
    .clk         (cfg_clk),
    .enable      (!rst_n || commit_fire),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      committed_taps <= '0;
      committed_thresholds <= '0;
    end else begin
      committed_taps <= staged_taps;
      committed_thresholds <= staged_thresholds;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (is_threshold) begin
      read_value[Y_BITS-1:0] = staged_thresholds[cfg_addr[3:0]];
    end else if (is_tap) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (cfg_addr[1:0] == 2'(tap)) begin
          read_value[TAP_BITS-1:0] = staged_taps[cfg_addr[5:4]][cfg_addr[3:2]][tap];
        end
      end
    end else if (cfg_addr == STATUS_ADDR) begin
      read_value[0] = status;
    end
  end

  dfe_clock_gate u_read_gate (
    .clk         (cfg_clk),
    .enable      (!rst_n || read_serve),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
