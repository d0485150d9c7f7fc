// Coefficient transfer into the core and broadcast to the tiles. The
// configuration side holds its committed set stable while it requests a
// transfer, so we copy it into a shadow in one cycle once the request is seen,
// and acknowledge it only if the request is still high eight cycles later (a
// configuration reset drops it and so cancels the transfer). The shadow then
// goes to every tile: a disarm word, 16 idle cycles, the 64 words and a commit.
// After a core reset we ask the configuration side for a transfer and let the
// input start only once its broadcast is done.

module dfe_coef_bcast
  import dfe_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,
  input  logic                                               transfer_request,
  input  logic [RAILS-1:0][RAILS-1:0][TAPS-1:0][TAP_BITS-1:0] committed_taps,
  input  logic [THRESHOLDS-1:0][Y_BITS-1:0]                   committed_thresholds,
  output logic                                               transfer_ack,
  output logic                                               refresh_request,
  output logic                                               commit_pending,
  input  logic [TILES-1:0]                                   tile_free,
  input  logic [TILES-1:0][1:0]                              tile_live,
  output logic                                               coef_valid,
  output logic [6:0]                                         coef_addr,
  output logic [11:0]                                        coef_data,
  output logic                                               coef_commit,
  output logic                                               refresh_done
);

  localparam int CONFIRM_CYCLES = 8;
  localparam int SET_WORDS = RAILS * RAILS * TAPS + THRESHOLDS;

  typedef enum logic [2:0] {
    IDLE,
    CONFIRM,
    GUARD,
    WORDS,
    COMMIT,
    DONE
  } state_t;

  state_t                                             state;
  logic [5:0]                                         count;
  logic [6:0]                                         word_addr;
  logic                                               request_sync;
  logic                                               request_seen;
  logic                                               request_rise;
  logic                                               confirm;
  logic                                               emit_disarm;
  logic                                               emit_word;
  logic [11:0]                                        word_data;
  logic [6:0]                                         next_word_addr;
  logic [RAILS-1:0][RAILS-1:0][TAPS-1:0][TAP_BITS-1:0] shadow_taps;
  logic [THRESHOLDS-1:0][Y_BITS-1:0]                  shadow_thresholds;
  logic                                               shadow_clk;
  logic                                               word_clk;
  logic                                               watch;
  logic [TILES-1:0]                                   taken;
  logic [TILES-1:0][1:0]                              before_count;
  logic                                               refresh_wanted;

  // request from the configuration clock
  dfe_sync2 u_request_sync (
    .clk   (clk),
    .d     (transfer_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign request_rise = (state == IDLE) && request_sync && !request_seen;

  // The committed set has been stable since the request rose, and the
  // synchronizer output qualifies the copy.
  dfe_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_taps <= committed_taps;
    shadow_thresholds <= committed_thresholds;
  end

  // broadcast sequence
  assign confirm = (state == CONFIRM) && request_sync && (count == 6'(CONFIRM_CYCLES - 1));
  assign emit_disarm = confirm;
  assign emit_word = (state == WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      word_addr <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_rise) begin
            state <= CONFIRM;
            count <= '0;
          end
        end
        CONFIRM: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (confirm) begin
            state <= GUARD;
            count <= '0;
          end else begin
            count <= count + 6'd1;
          end
        end
        GUARD: begin
          if (count == 6'(COEF_GUARD_CYCLES - 1)) begin
            state <= WORDS;
            count <= '0;
            word_addr <= '0;
          end else begin
            count <= count + 6'd1;
          end
        end
        WORDS: begin
          word_addr <= next_word_addr;
          if (count == 6'(SET_WORDS - 1)) begin
            state <= COMMIT;
          end else begin
            count <= count + 6'd1;
          end
        end
        COMMIT: begin
          state <= DONE;
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // tap addresses with t >= TAPS are skipped
  assign next_word_addr = (!word_addr[6] && (word_addr[1:0] == 2'(TAPS - 1))) ? {word_addr[6:2] + 5'd1, 2'b00}
                                                                            : word_addr + 7'd1;

  always_comb begin
    word_data = '0;
    if (word_addr[6]) begin
      word_data = shadow_thresholds[word_addr[3:0]];
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        if (word_addr[1:0] == 2'(t)) begin
          word_data = 12'(signed'(shadow_taps[word_addr[5:4]][word_addr[3:2]][t]));
        end
      end
    end
  end

  // tile pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_commit <= 1'b0;
    end else begin
      coef_valid <= emit_disarm || emit_word;
      coef_commit <= (state == COMMIT);
    end
  end

  dfe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (emit_disarm || emit_word),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    coef_addr <= emit_disarm ? COEF_DISARM_ADDR : word_addr;
    coef_data <= emit_disarm ? 12'd0 : word_data;
  end

  // Handshake back to the configuration side. The acknowledge falls once the
  // request has fallen and the broadcast is done. The refresh request falls
  // as soon as a transfer is confirmed, well before the acknowledge falls, so
  // the other side never sees it after the transfer ends.
  // The refresh is asked for only once the reset has ended, so a commit
  // written during a core reset finds no transfer in flight and is served at
  // once. Any transfer confirmed after the reset carries the committed set and
  // serves as the refresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_ack <= 1'b0;
      refresh_wanted <= 1'b1;
      refresh_request <= 1'b0;
      refresh_done <= 1'b0;
    end else begin
      refresh_request <= refresh_wanted && !confirm;
      if (confirm) begin
        transfer_ack <= 1'b1;
        refresh_wanted <= 1'b0;
      end else if ((state == DONE) && !request_sync) begin
        transfer_ack <= 1'b0;
      end
      if (coef_commit) begin
        refresh_done <= 1'b1;
      end
    end
  end

  // A broadcast stays pending until every tile has read a whole block that
  // was started after its commit. Blocks started up to the commit's cycle are
  // counted and skipped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      watch <= 1'b0;
      taken <= '0;
      before_count <= '0;
    end else if (confirm) begin
      commit_pending <= 1'b1;
      watch <= 1'b0;
    end else if (coef_commit) begin
      watch <= 1'b1;
      taken <= '0;
      for (int tile = 0; tile < TILES; tile++) begin
        before_count[tile] <= tile_live[tile] - 2'(tile_free[tile]);
      end
    end else if (watch) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (tile_free[tile]) begin
          if (before_count[tile] != 2'd0) begin
            before_count[tile] <= before_count[tile] - 2'd1;
          end else begin
            taken[tile] <= 1'b1;
          end
        end
      end
      if (taken == '1) begin
        commit_pending <= 1'b0;
        watch <= 1'b0;
      end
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

  a_set_word_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (state == COMMIT) |-> (word_addr == 7'h40 + 7'(THRESHOLDS)));

endmodule
