// Shared sizes of Hoiho-DFE
package dfe_pkg;

  // taps per sub-filter
  localparam int TAPS = 3;

  localparam int RAILS = 4;
  localparam int SAMPLE_BITS = 8;
  localparam int TAP_BITS = 7;
  localparam int Y_BITS = 12;
  localparam int THRESHOLDS = 16;
  localparam int SYMBOLS_PER_BEAT = 8;
  localparam int BEAT_BITS = 256;
  localparam int TILES = 8;

  // block layout
  localparam int BLOCK_BEATS = 32;
  localparam int WARMUP_BEATS = 2;
  localparam int NEW_BEATS = 30;
  localparam int BLOCK_SYMBOLS = 256;
  localparam int WARMUP_SYMBOLS = 16;

  // coefficient broadcast
  localparam int COEF_WORDS = 64;
  localparam logic [6:0] COEF_DISARM_ADDR = 7'h7F;
  localparam int COEF_GUARD_CYCLES = 16;

  // reorder
  localparam int SLOTS = 16;
  localparam int CREDIT_BEATS = 300;

endpackage
