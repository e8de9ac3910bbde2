// Bluefin-PCE shared sizes

package pce_pkg;

  // lanes per tile and fixed array shape
  localparam int LANES = 4;
  localparam int TILES = 8;
  localparam int OUTS = 4;
  localparam int ENTRIES = 16;

  // word widths
  localparam int IDX_BITS = 4 * OUTS * LANES;
  localparam int LANE_BYTES = 8 * LANES;
  localparam int PROD_BITS = 16;
  localparam int PSUM_BITS = 18;
  localparam int ACC_BITS = 24;
  localparam int PSUM_PORT = OUTS * PSUM_BITS;
  localparam int ACC_WORD = TILES * OUTS * ACC_BITS;
  localparam int BEAT_BITS = 256;

  // memories
  localparam int BUF_WORDS = 256;
  localparam int BUF_ADDR = 8;
  localparam int ACC_DEPTH = 128;
  localparam int ACC_ADDR = 7;
  localparam int FIFO_WORDS = 12;

  // configuration limits
  localparam int MAX_GROUPS = 64;
  localparam int MAX_SEGMENT_PASSES = 21;

  // scan chains
  localparam int TILE_CHAINS = 2;
  localparam int ENGINE_CHAINS = 17;

endpackage
