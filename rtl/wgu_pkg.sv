// ============================================================================
// wgu_pkg.sv
// Sizes and queue depths shared by every level
// ============================================================================

`ifndef WGU_LANES_PER_TILE
`define WGU_LANES_PER_TILE 2
`endif

package wgu_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int LANES_PER_TILE     = `WGU_LANES_PER_TILE;
  localparam int NLANES             = 4 * LANES_PER_TILE;
  localparam int LANE_SEL_W         = 1;

  // ---------------------------------------------------------------------------
  // Queue depths and credits
  // ---------------------------------------------------------------------------
  localparam int ROW_STAGE_DEPTH    = 4;
  localparam int COL_QUEUE_DEPTH    = 8;
  localparam int DRAIN_FIFO_DEPTH   = 8;
  localparam int TILE_LOAD_CREDITS  = 5;
  localparam int STORE_LOAD_CREDITS = 6;

  // ---------------------------------------------------------------------------
  // Row store
  // ---------------------------------------------------------------------------
  localparam int ROW_STORE_ENTRIES  = 32;
  localparam int LANE_WORDS         = 2 * ROW_STORE_ENTRIES / LANES_PER_TILE;
  localparam int LANE_WORD_BITS     = $clog2(LANE_WORDS);

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  localparam int WINDOW_BITS        = 32;
  localparam int TREE_LATENCY       = 5;
  localparam int ADDER_LATENCY      = 4;

endpackage
