// ---------------------------------------------------------------------------
// swa_pkg.sv  Shared sizes and field positions
// ---------------------------------------------------------------------------

package swa_pkg;

  // Tile and image
  localparam int TILE_ROWS       = 6;
  localparam int TILE_COLS       = 32;
  localparam int MAX_WIDTH_TILES = 8;
  localparam int MAX_WIDTH       = MAX_WIDTH_TILES * TILE_COLS;

  // Lanes and beats
  localparam int LANES         = 8;
  localparam int LANE_BITS     = 72;
  localparam int ENTRY_BITS    = 15;
  localparam int BEAT_ENTRIES  = 16;
  localparam int BEAT_BITS     = ENTRY_BITS * BEAT_ENTRIES;
  localparam int COUNT_BITS    = 5;

  // Credit loop
  localparam int CREDIT_DEPTH  = 24;

  // Tag fields
  localparam int TAG_BITS      = 14;
  localparam int TAG_ROW_LSB   = 0;
  localparam int TAG_COL_LSB   = 3;
  localparam int TAG_TILE_LSB  = 8;
  localparam int TAG_FIRST_ROW = 11;
  localparam int TAG_LAST_ROW  = 12;
  localparam int TAG_LAST_TILE = 13;

  // Configuration widths
  localparam int WIDTH_BITS    = 4;
  localparam int HEIGHT_BITS   = 8;

  // Macros per partition
  localparam int MACROS        = 7;

endpackage
