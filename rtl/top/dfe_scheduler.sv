// Block scheduler. Blocks start in stream order, and block b goes to tile
// b mod 8 once its row 0 has been written, its reorder slot (b mod 16) is free
// and the tile has at most its current block still to read. The start pulse and the
// buffer half also tell the tile's collector which slot the block uses.

module dfe_scheduler
  import dfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  block_open,
  input  logic                  slot_release,
  input  logic [TILES-1:0]      blk_free_in,
  output logic [TILES-1:0]      tile_free,
  output logic [TILES-1:0][1:0] tile_live,
  output logic [TILES-1:0]      blk_start,
  output logic                  blk_half
);

  localparam int SLOT_COUNT_BITS = 5;

  logic [3:0]                 open_pending;
  logic [3:0]                 next_block;
  logic [SLOT_COUNT_BITS-1:0] slots_busy;
  logic                       available;
  logic                       start;
  logic [2:0]                 start_tile;

  assign start_tile = next_block[2:0];
  assign available = (open_pending != '0) || block_open;
  assign start = available && (slots_busy != SLOT_COUNT_BITS'(SLOTS)) && (tile_live[start_tile] < 2'd2);

  // tile pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_free <= '0;
      blk_start <= '0;
    end else begin
      tile_free <= blk_free_in;
      for (int tile = 0; tile < TILES; tile++) begin
        blk_start[tile] <= start && (start_tile == 3'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_half <= 1'b0;
    end else if (start) begin
      blk_half <= next_block[3];
    end
  end

  // order, slots and blocks in each tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pending <= '0;
      next_block <= '0;
      slots_busy <= '0;
    end else begin
      if (block_open && !start) begin
        open_pending <= open_pending + 4'd1;
      end else if (!block_open && start) begin
        open_pending <= open_pending - 4'd1;
      end
      if (start) begin
        next_block <= next_block + 4'd1;
      end
      if (start && !slot_release) begin
        slots_busy <= slots_busy + 1'b1;
      end else if (!start && slot_release) begin
        slots_busy <= slots_busy - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_live <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (start && (start_tile == 3'(tile)) && !tile_free[tile]) begin
          tile_live[tile] <= tile_live[tile] + 2'd1;
        end else if (!(start && (start_tile == 3'(tile))) && tile_free[tile]) begin
          tile_live[tile] <= tile_live[tile] - 2'd1;
        end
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

  a_open_count_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    block_open |-> (open_pending != 4'hF));

  a_release_of_busy_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    slot_release |-> (slots_busy != '0));

  generate
    for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_check
      a_free_after_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        tile_free[tile] |-> (tile_live[tile] != 2'd0));
    end
  endgenerate

endmodule
