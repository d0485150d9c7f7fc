// Block distributor. The accepted beats are cut into blocks of 30 new beats,
// and block b is written into tile b mod 8, buffer half (b / 8) mod 2, at row
// {half, beat index}. The last two beats of a block are also rows 0 and 1 of
// the next block, so they are written into two tiles in one cycle. A beat that
// opens a block waits until that tile has read its previous block, and the
// input stops once 300 accepted beats are waiting for their decisions.

module dfe_distributor
  import dfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       refresh_done,
  input  logic                       sample_taken,
  output logic                       take_allowed,
  input  logic                       beat_valid,
  output logic                       beat_accept,
  input  logic [BEAT_BITS-1:0]       beat_data,
  input  logic                       beat_delivered,
  input  logic [TILES-1:0]           tile_free,
  output logic [TILES-1:0]           wr_en,
  output logic [TILES-1:0][5:0]      wr_addr,
  output logic [BEAT_BITS-1:0]       wr_data,
  output logic                       block_open
);

  // wide enough for CREDIT_BEATS + 1
  localparam int CREDIT_BITS = 9;
  localparam int CLOSING_POSITION = NEW_BEATS - WARMUP_BEATS;

  typedef enum logic [1:0] {
    WAIT_REFRESH,
    WARMUP_ROW1,
    STREAM
  } phase_t;

  phase_t                 phase;
  logic                   first_block;
  logic [3:0]             block;
  logic [4:0]             position;
  logic [TILES-1:0]       busy;
  logic [CREDIT_BITS-1:0] credit;

  logic                   warmup_write;
  logic                   warmup_row;
  logic [3:0]             next_block;
  logic [2:0]             primary_tile;
  logic [2:0]             secondary_tile;
  logic [4:0]             primary_row;
  logic [4:0]             secondary_row;
  logic                   closing;
  logic                   opening;
  logic                   admit;
  logic                   write_any;
  logic [TILES-1:0]       write_tile;
  logic [TILES-1:0]       hold_tile;
  logic                   open_next;
  logic                   credit_ok_next;
  logic                   bus_clk;

  // The zero warm-up rows of block 0 are written as soon as the refresh is
  // done, but block 0 is reported open only with its first beat, so that it
  // starts with the set committed before the stream.
  assign warmup_write = ((phase == WAIT_REFRESH) && refresh_done) || (phase == WARMUP_ROW1);
  assign warmup_row = (phase == WARMUP_ROW1);

  // targets of the beat at the head
  assign next_block = block + 4'd1;
  assign primary_tile = block[2:0];
  assign secondary_tile = next_block[2:0];
  assign primary_row = position + 5'(WARMUP_BEATS);
  assign secondary_row = position - 5'(CLOSING_POSITION);
  assign closing = (position >= 5'(CLOSING_POSITION));
  assign opening = (position == 5'(CLOSING_POSITION));

  // A beat that opens the next block needs that tile to have read the last
  // block written into it.
  assign admit = !(opening && busy[secondary_tile]);
  assign beat_accept = (phase == STREAM) && beat_valid && admit;
  assign write_any = warmup_write || beat_accept;
  assign open_next = beat_accept && opening;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      write_tile[tile] = warmup_write ? (tile == 0)
                       : (beat_accept && ((primary_tile == 3'(tile)) || (closing && (secondary_tile == 3'(tile)))));
      hold_tile[tile] = warmup_write ? ((tile == 0) && !warmup_row)
                      : (open_next && (secondary_tile == 3'(tile)));
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= WAIT_REFRESH;
      first_block <= 1'b1;
      block <= '0;
      position <= '0;
    end else begin
      case (phase)
        WAIT_REFRESH: begin
          if (refresh_done) begin
            phase <= WARMUP_ROW1;
          end
        end
        WARMUP_ROW1: begin
          phase <= STREAM;
        end
        default: begin
          if (beat_accept) begin
            first_block <= 1'b0;
            if (position == 5'(NEW_BEATS - 1)) begin
              position <= '0;
              block <= next_block;
            end else begin
              position <= position + 5'd1;
            end
          end
        end
      endcase
    end
  end

  // tiles holding a block not yet read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (hold_tile[tile]) begin
          busy[tile] <= 1'b1;
        end else if (tile_free[tile]) begin
          busy[tile] <= 1'b0;
        end
      end
    end
  end

  // Accepted beats not yet delivered. The limit is compared against the
  // next count, picked from three compares of the present one.
  always_comb begin
    if (sample_taken && !beat_delivered) begin
      credit_ok_next = (credit < CREDIT_BITS'(CREDIT_BEATS - 1));
    end else if (!sample_taken && beat_delivered) begin
      credit_ok_next = (credit < CREDIT_BITS'(CREDIT_BEATS + 1));
    end else begin
      credit_ok_next = (credit < CREDIT_BITS'(CREDIT_BEATS));
    end
  end

  // the first beat reaches the head one cycle after the warm-up rows
  assign take_allowed = (phase != WAIT_REFRESH) && credit_ok_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (sample_taken && !beat_delivered) begin
      credit <= credit + 1'b1;
    end else if (!sample_taken && beat_delivered) begin
      credit <= credit - 1'b1;
    end
  end

  // write bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= '0;
      block_open <= 1'b0;
    end else begin
      wr_en <= write_tile;
      block_open <= open_next || (beat_accept && first_block);
    end
  end

  dfe_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    wr_data <= (phase != STREAM) ? '0 : beat_data;
    for (int tile = 0; tile < TILES; tile++) begin
      if (phase != STREAM) begin
        wr_addr[tile] <= {1'b0, 4'd0, warmup_row};
      end else if (primary_tile == 3'(tile)) begin
        wr_addr[tile] <= {block[3], primary_row};
      end else begin
        wr_addr[tile] <= {next_block[3], secondary_row};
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

  a_hold_only_free_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (hold_tile & busy) == '0);

  a_free_only_busy_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (tile_free & ~busy) == '0);

  a_credit_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    credit <= CREDIT_BITS'(CREDIT_BEATS));

  a_delivery_has_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    beat_delivered |-> ((credit != '0) || sample_taken));

  a_no_beat_before_warmup: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (phase != STREAM) |-> !beat_valid);

endmodule
