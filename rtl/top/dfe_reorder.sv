// Output reorder. Block b keeps its 30 output beats in slot b mod 16, two
// beats to a row, with slots 0-7 in the first memory and 8-15 in the second.
// Each memory takes one collector write per cycle through a round-robin
// arbiter, and a count of written beats per slot tells the reader which beat
// it may fetch. Reads go in stream order one beat ahead of the output, into a
// two-entry skid behind the output register, so a beat can leave every cycle.

module dfe_reorder
  import dfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [TILES-1:0]       request,
  input  logic [TILES-1:0]       request_half,
  input  logic [TILES-1:0][4:0]  request_beat,
  input  logic [TILES-1:0][31:0] request_data,
  output logic [TILES-1:0]       grant,
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [31:0]            dec_data,
  output logic                   beat_delivered,
  output logic                   slot_release
);

  localparam int MEMORIES = 2;

  // write side
  logic [TILES-1:0] granted;
  logic [TILES-1:0] asks [MEMORIES];
  logic [TILES-1:0] after_last [MEMORIES];
  logic [TILES-1:0] pick [MEMORIES];
  logic [31:0]      pick_data [MEMORIES];
  logic [4:0]       pick_beat [MEMORIES];
  logic [2:0]       pick_tile [MEMORIES];
  logic             write_enable [MEMORIES];
  logic [31:0]      write_data [MEMORIES];
  logic [4:0]       write_beat [MEMORIES];
  logic [2:0]       write_tile [MEMORIES];
  logic [6:0]       write_row [MEMORIES];
  logic [63:0]      write_mask [MEMORIES];
  logic             write_clk [MEMORIES];
  logic [4:0]       written [SLOTS];

  // read side
  logic [3:0]       read_slot;
  logic [4:0]       read_beat;
  logic [3:0]       after_slot;
  logic [4:0]       after_beat;
  logic             stage_valid;
  logic [3:0]       stage_slot;
  logic [4:0]       stage_beat;
  logic [6:0]       stage_row;
  logic             stage_last;
  logic             collide;
  logic             fire;
  logic             issue;
  logic             beat_written;
  logic [2:0]       held;
  logic             room;
  logic             read_enable [MEMORIES];
  logic [63:0]      read_data [MEMORIES];
  logic             pending_valid;
  logic             pending_memory;
  logic             pending_half;
  logic             pending_last;
  logic [31:0]      arrive_data;

  // output side
  logic             take;
  logic             output_free;
  logic             output_last;
  logic [1:0]       skid_valid;
  logic [31:0]      skid0_data;
  logic [31:0]      skid1_data;
  logic             skid0_last;
  logic             skid1_last;
  logic             output_load;
  logic             skid0_load;
  logic             skid1_load;
  logic             output_clk;
  logic             skid0_clk;
  logic             skid1_clk;

  // Checks begin once this module's registers have been reset, because a
  // simulation may start from random register values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // round-robin arbiter and write register of each memory
  generate
    for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_write
      logic [TILES-1:0] masked;

      always_comb begin
        for (int tile = 0; tile < TILES; tile++) begin
          asks[memory][tile] = request[tile] && !granted[tile] && (request_half[tile] == 1'(memory));
        end
      end

      // lowest asking tile after the last one granted, else the lowest
      assign masked = asks[memory] & after_last[memory];
      assign pick[memory] = (masked != '0) ? (masked & (~masked + 1'b1))
                                           : (asks[memory] & (~asks[memory] + 1'b1));

      always_comb begin
        pick_data[memory] = '0;
        pick_beat[memory] = '0;
        pick_tile[memory] = '0;
        for (int tile = 0; tile < TILES; tile++) begin
          if (pick[memory][tile]) begin
            pick_data[memory] = pick_data[memory] | request_data[tile];
            pick_beat[memory] = pick_beat[memory] | request_beat[tile];
            pick_tile[memory] = pick_tile[memory] | 3'(tile);
          end
        end
      end

      logic        enable_register;
      logic [31:0] data_register;
      logic [4:0]  beat_register;
      logic [2:0]  tile_register;
      logic [TILES-1:0] after_register;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          after_register <= '0;
          enable_register <= 1'b0;
        end else begin
          enable_register <= (asks[memory] != '0);
          if (asks[memory] != '0) begin
            after_register <= ~((pick[memory] << 1) - 1'b1);
          end
        end
      end

      dfe_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (asks[memory] != '0),
        .test_enable (scan_en),
        .gated_clk   (write_clk[memory])
      );

      always_ff @(posedge write_clk[memory]) begin
        data_register <= pick_data[memory];
        beat_register <= pick_beat[memory];
        tile_register <= pick_tile[memory];
      end

      assign after_last[memory] = after_register;
      assign write_enable[memory] = enable_register;
      assign write_data[memory] = data_register;
      assign write_beat[memory] = beat_register;
      assign write_tile[memory] = tile_register;

      // even beats in the low half of a row, odd beats in the high half
      assign write_row[memory] = {write_tile[memory], write_beat[memory][4:1]};
      assign write_mask[memory] = write_beat[memory][0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

      assign read_enable[memory] = fire && (stage_slot[3] == 1'(memory));

      dfe_reorder_ram u_ram (
        .clk          (clk),
        .rst_n        (rst_n),
        .read_enable  (read_enable[memory]),
        .read_row     (stage_row),
        .read_data    (read_data[memory]),
        .write_enable (write_enable[memory]),
        .write_row    (write_row[memory]),
        .write_data   ({write_data[memory], write_data[memory]}),
        .write_mask   (write_mask[memory])
      );

      a_beats_written_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        write_enable[memory] |-> (write_beat[memory] == written[{1'(memory), write_tile[memory]}]));
    end
  endgenerate

  // The grant is registered, to keep the arbiter out of the collectors'
  // clock-gate enables. A tile whose grant is on its way is not picked again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= pick[0] | pick[1];
    end
  end

  assign grant = granted;

  // written beats of each slot, cleared once its last beat is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        written[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fire && stage_last && (stage_slot == 4'(slot))) begin
          written[slot] <= '0;
        end else if (write_enable[slot / TILES] && (write_tile[slot / TILES] == 3'(slot % TILES))) begin
          written[slot] <= written[slot] + 5'd1;
        end
      end
    end
  end

  // Read stage. A read waits one cycle when the write register addresses the
  // same row, because the memory gives unknown data for that row.
  assign stage_row = {stage_slot[2:0], stage_beat[4:1]};
  assign stage_last = (stage_beat == 5'(NEW_BEATS - 1));
  assign collide = write_enable[stage_slot[3]] && (write_row[stage_slot[3]] == stage_row);
  assign fire = stage_valid && !collide;

  // Beats held in the output register and skid, or on their way there, never
  // exceed three.
  assign take = dec_valid && dec_ready;
  assign held = 3'(dec_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(stage_valid) + 3'(pending_valid);
  assign room = (held < 3'd3) || take;
  assign issue = (!stage_valid || fire) && beat_written && room;

  // The flag that the beat at the read pointer is written comes from the
  // counts of the cycle before, for both the present pointer and the next
  // one, so that the slot select stays out of the issue path. Counts only
  // grow while the pointer is on their slot, so the flag is never early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_beat <= '0;
      after_slot <= '0;
      after_beat <= 5'd1;
      beat_written <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_slot <= after_slot;
        read_beat <= after_beat;
        if (after_beat == 5'(NEW_BEATS - 1)) begin
          after_beat <= '0;
          after_slot <= after_slot + 4'd1;
        end else begin
          after_beat <= after_beat + 5'd1;
        end
        beat_written <= (written[after_slot] > after_beat);
      end else begin
        beat_written <= (written[read_slot] > read_beat);
      end
      stage_valid <= issue || (stage_valid && !fire);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_slot <= read_slot;
      stage_beat <= read_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      pending_memory <= stage_slot[3];
      pending_half <= stage_beat[0];
      pending_last <= stage_last;
    end
  end

  assign arrive_data = pending_half ? read_data[pending_memory][63:32] : read_data[pending_memory][31:0];

  // output register with a two-entry skid behind it
  assign output_free = !dec_valid || take;
  assign output_load = output_free && (skid_valid[0] || pending_valid);
  assign skid0_load = output_free ? (skid_valid[0] && (skid_valid[1] || pending_valid)) : (!skid_valid[0] && pending_valid);
  assign skid1_load = pending_valid && (output_free ? skid_valid[1] : skid_valid[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      skid_valid <= '0;
      beat_delivered <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      if (output_free) begin
        dec_valid <= skid_valid[0] || pending_valid;
        skid_valid[0] <= skid_valid[0] && (skid_valid[1] || pending_valid);
        skid_valid[1] <= skid_valid[1] && pending_valid;
      end else begin
        skid_valid[0] <= skid_valid[0] || pending_valid;
        skid_valid[1] <= skid_valid[1] || (skid_valid[0] && pending_valid);
      end
      beat_delivered <= take;
      slot_release <= take && output_last;
    end
  end

  dfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  dfe_clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (skid0_load),
    .test_enable (scan_en),
    .gated_clk   (skid0_clk)
  );

  dfe_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (skid1_load),
    .test_enable (scan_en),
    .gated_clk   (skid1_clk)
  );

  always_ff @(posedge output_clk) begin
    dec_data <= skid_valid[0] ? skid0_data : arrive_data;
    output_last <= skid_valid[0] ? skid0_last : pending_last;
  end

  always_ff @(posedge skid0_clk) begin
    skid0_data <= (output_free && skid_valid[1]) ? skid1_data : arrive_data;
    skid0_last <= (output_free && skid_valid[1]) ? skid1_last : pending_last;
  end

  always_ff @(posedge skid1_clk) begin
    skid1_data <= arrive_data;
    skid1_last <= pending_last;
  end

  a_no_skid_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (pending_valid && skid_valid[1]) |-> output_free);

  a_skid_behind_output: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    skid_valid[0] |-> dec_valid);

  a_no_write_to_cleared_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (fire && stage_last) |-> !(write_enable[stage_slot[3]] && (write_tile[stage_slot[3]] == stage_slot[2:0])));

endmodule
