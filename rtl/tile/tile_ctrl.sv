// Block control: the block being fetched, one started block queued behind it, and the symbol count.
// A block is freed (blk_free) in the cycle after its last row is read from the buffer. The issue count
// wraps every 256 symbols, so it marks each block's first symbol and its 240 kept decisions.
module tile_ctrl
  import dfe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       block_start,
  input  logic       block_half,
  output logic       blk_free,

  // fetch side
  output logic       fetch_active,
  output logic       fetch_half,
  input  logic       fetch_done,

  // issue side
  input  logic       issue_valid,
  output logic       issue_first,
  output logic       issue_keep
);

  logic       queued_valid;
  logic       queued_half;
  logic [7:0] issue_count;

  // fetch and queued block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      queued_valid <= 1'b0;
    end else if (fetch_done) begin
      fetch_active <= queued_valid | block_start;
      queued_valid <= queued_valid & block_start;
    end else if (block_start) begin
      fetch_active <= 1'b1;
      queued_valid <= fetch_active;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_done) begin
      fetch_half <= queued_valid ? queued_half : block_half;
    end else if (block_start && !fetch_active) begin
      fetch_half <= block_half;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      queued_half <= block_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_free <= 1'b0;
    end else begin
      blk_free <= fetch_done;
    end
  end

  // symbols of the current block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_count <= '0;
    end else if (issue_valid) begin
      issue_count <= issue_count + 8'd1;
    end
  end

  assign issue_first = issue_count == 8'd0;
  assign issue_keep = issue_count >= 8'(WARMUP_SYMBOLS);

  // Checks begin once this module's registers have been reset, because a
  // simulation may start from random register values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the top queues at most one started block behind the one being fetched
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) block_start |-> !queued_valid || fetch_done);

  // The top admits a block to a tile only after the tile's blk_free, so no
  // start meets a fetch and the queue above is never used there. A bench that
  // drives the tile alone and queues starts must leave this check out.
  a_start_on_idle_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    block_start |-> !fetch_active);

endmodule
