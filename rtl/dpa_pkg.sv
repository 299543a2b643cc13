// Lovebug-DPA package

package dpa_pkg;

  // Columns per tile
  localparam int COLUMNS = 4;

  // Micro-block and beat widths
  localparam int ELEMENTS = 16;
  localparam int BLOCK_BITS = 72;
  localparam int TILE_B_BITS = BLOCK_BITS * COLUMNS;
  localparam int BEAT_BITS = BLOCK_BITS + 2 * TILE_B_BITS;

  // Array shape
  localparam int TILES = 16;
  localparam int TILE_ROWS = 4;
  localparam int TILES_PER_ROW = 4;
  localparam int ACC_ROWS = 8;

  // Drain pairs per tile and the width of their index
  localparam int PAIRS = ACC_ROWS * COLUMNS / 2;
  localparam int PAIR_INDEX_BITS = $clog2(PAIRS);

  // Scan chains at the top
  localparam int SCAN_CHAINS = TILES + 4;

  // Result FIFO entries behind the result port
  localparam int RESULT_ENTRIES = 14;

endpackage
