// Shared sizes and widths of the Kaveri-MLSE detector.
package mlse_pkg;

  // TRELLIS AND WINDOWS
  localparam int SAMPLE_W     = 6;
  localparam int STATES       = 4;
  localparam int WIN_LEN      = 36;
  localparam int WIN_HEAD     = 6;
  localparam int WIN_PAYLOAD  = 24;
  localparam int ALPHA_W      = 7;
  localparam int SCALE_W      = 4;
  localparam int REL_W        = 4;
  localparam int DELTA_W      = 6;
  localparam int LLR_W        = 5;
  localparam int COUNT_W      = 5;

  // LANE AND BUS SIZES
  localparam int BEAT_SAMPLES = 25;
  localparam int SMP_W        = BEAT_SAMPLES * SAMPLE_W;
  localparam int LLR_BUS_W    = BEAT_SAMPLES * 2 * LLR_W;
  localparam int WIN_SMP_W    = WIN_LEN * SAMPLE_W;
  localparam int RES_LLR_W    = WIN_PAYLOAD * 2 * LLR_W;

  // ARRAY
  localparam int ENGINES_PER_TILE = 5;
  localparam int ROWS             = 2;
  localparam int COLS             = 4;
  localparam int TILES            = ROWS * COLS;
  localparam int ENGINES          = TILES * ENGINES_PER_TILE;
  localparam int ROW_ENGINES      = COLS * ENGINES_PER_TILE;
  localparam int ENGINE_W         = 3;
  localparam int HOPS_W           = 2;

  // PIPELINE
  localparam int ENGINE_LATENCY   = 41;   // capture input to result register of one engine
  localparam int ENGINE_BUSY      = WIN_LEN;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int SCAN_TOP_CHAINS  = TILES * TILE_SCAN_CHAINS + 3;

endpackage
