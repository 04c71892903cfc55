// Hureaulite-DRE sizes and constants

package dre_pkg;

  // stripe block geometry
  localparam int BLOCK_WIDTH = 64;
  localparam int BLOCK_HEIGHT = 32;
  localparam int HALO = 4;

  // width check, used by dre_tile and dre at elaboration
  localparam bit WIDTH_LEGAL = (BLOCK_WIDTH == 48) || (BLOCK_WIDTH == 56) || (BLOCK_WIDTH == 64);

  // pixel and word formats
  localparam int LUMA_BITS = 10;
  localparam int WEIGHT_BITS = 4;
  localparam int ITER_BITS = 12;
  localparam int BANK_PIXEL_BITS = 16;
  localparam int WORD_PIXELS = 8;
  localparam int WORD_BITS = WORD_PIXELS * BANK_PIXEL_BITS;
  localparam int BEAT_PIXELS = 4;
  localparam int IN_PIXEL_BITS = LUMA_BITS + WEIGHT_BITS;
  localparam int IN_BEAT_BITS = BEAT_PIXELS * IN_PIXEL_BITS;
  localparam int OUT_BEAT_BITS = BEAT_PIXELS * LUMA_BITS;

  // bank geometry
  localparam int BANK_ADDR_BITS = 8;
  localparam int WORDS_PER_ROW = BLOCK_WIDTH / WORD_PIXELS;
  localparam int BANK_WORDS = BLOCK_HEIGHT * WORDS_PER_ROW;

  // stream lengths
  localparam int BEATS_PER_BLOCK = BLOCK_HEIGHT * BLOCK_WIDTH / BEAT_PIXELS;
  localparam int OUT_WIDTH = BLOCK_WIDTH - 2 * HALO;
  localparam int OUT_HEIGHT = BLOCK_HEIGHT - 2 * HALO;
  localparam int OUT_BEATS_PER_BLOCK = OUT_WIDTH * OUT_HEIGHT / BEAT_PIXELS;

  // iteration schedule
  localparam int ITERATIONS = 4;
  localparam int TILES = 8;
  localparam int CREDITS = 8;

  // settings
  localparam int THRESH_BITS = 12;
  localparam int STEP_SEL_BITS = 2;

  // register port
  localparam int CFG_ADDR_BITS = 4;
  localparam int CFG_DATA_BITS = 16;
  localparam int SCAN_CHAINS_TILE = 4;
  localparam int SCAN_CHAINS_TOP = 17;

endpackage
