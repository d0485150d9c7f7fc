// Decision collector of one tile. Eight decisions of the tile are shifted
// into one 32-bit output beat, the oldest ending in bits 3:0. A complete beat
// goes at once into a two-entry buffer that asks the reorder for a write, so
// that a tile which stalls leaves no finished beat behind. The reorder slot
// half of each started block is queued until its last beat is complete.

module dfe_collector
  import dfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_valid_in,
  input  logic [3:0]  dec_bits_in,
  input  logic        block_start,
  input  logic        block_half,
  output logic        request,
  output logic        request_half,
  output logic [4:0]  request_beat,
  output logic [31:0] request_data,
  input  logic        grant
);

  localparam int BEAT_DECISIONS = SYMBOLS_PER_BEAT;

  logic        dec_valid;
  logic [3:0]  dec_bits;
  logic [27:0] shift;
  logic [2:0]  decision_count;
  logic [4:0]  beat;
  logic [1:0]  half_queue;
  logic [1:0]  half_count;
  logic [1:0]  entry_valid;
  logic        head_half;
  logic [4:0]  head_beat;
  logic [31:0] head_data;
  logic        tail_half;
  logic [4:0]  tail_beat;
  logic [31:0] tail_data;

  logic        complete;
  logic        block_done;
  logic [31:0] complete_data;
  logic        head_load;
  logic        tail_load;
  logic        shift_clk;
  logic        head_clk;
  logic        tail_clk;

  // pin register, the tile is at the far end of the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= dec_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    dec_bits <= dec_bits_in;
  end

  // beat assembly
  assign complete = dec_valid && (decision_count == 3'(BEAT_DECISIONS - 1));
  assign block_done = complete && (beat == 5'(NEW_BEATS - 1));
  assign complete_data = {dec_bits, shift};

  dfe_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (dec_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // the seven latest decisions, the latest in bits 27:24
  always_ff @(posedge shift_clk) begin
    shift <= complete_data[31:4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_count <= '0;
      beat <= '0;
    end else if (dec_valid) begin
      decision_count <= decision_count + 3'd1;
      if (complete) begin
        beat <= block_done ? 5'd0 : beat + 5'd1;
      end
    end
  end

  // slot half of each started block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_queue <= '0;
      half_count <= '0;
    end else begin
      case ({block_start, block_done})
        2'b10: begin
          half_queue[half_count[0]] <= block_half;
          half_count <= half_count + 2'd1;
        end
        2'b01: begin
          half_queue[0] <= half_queue[1];
          half_count <= half_count - 2'd1;
        end
        2'b11: begin
          if (half_count == 2'd1) begin
            half_queue[0] <= block_half;
          end else begin
            half_queue[0] <= half_queue[1];
            half_queue[1] <= block_half;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Two-entry buffer toward the reorder, entry 0 at the head. A write waits
  // at most one round of the arbiter, and a tile completes at most one beat
  // in eight cycles, so two entries never overflow.
  assign head_load = grant ? (entry_valid[1] || complete) : (!entry_valid[0] && complete);
  assign tail_load = complete && (grant ? entry_valid[1] : entry_valid[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (grant) begin
      entry_valid[0] <= entry_valid[1] || complete;
      entry_valid[1] <= entry_valid[1] && complete;
    end else begin
      entry_valid[0] <= entry_valid[0] || complete;
      entry_valid[1] <= entry_valid[1] || (entry_valid[0] && complete);
    end
  end

  dfe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  dfe_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (grant && entry_valid[1]) begin
      head_half <= tail_half;
      head_beat <= tail_beat;
      head_data <= tail_data;
    end else begin
      head_half <= half_queue[0];
      head_beat <= beat;
      head_data <= complete_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_half <= half_queue[0];
    tail_beat <= beat;
    tail_data <= complete_data;
  end

  assign request = entry_valid[0];
  assign request_half = head_half;
  assign request_beat = head_beat;
  assign request_data = head_data;

  // Checks begin once this module's registers have been reset, because a
  // simulation may start from random register values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (complete && entry_valid[1]) |-> grant);

  a_grant_only_on_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    grant |-> entry_valid[0]);

  a_decision_of_started_block: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    dec_valid |-> (half_count != 2'd0));

  a_half_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    block_start |-> ((half_count != 2'd2) || block_done));

endmodule
