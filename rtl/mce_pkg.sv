// ============================================================================
// mce_pkg.sv  Sizes and derived constants of the engine
// ============================================================================

package mce_pkg;

  // Lanes per unit, legal 3 to 5
  localparam int LANES = 4;

  // Bank schedule
  localparam int BANKS = 16;
  localparam int FOOTPRINT_CELLS = 64;
  localparam int VISIBILITY_CYCLES = (FOOTPRINT_CELLS + LANES - 1) / LANES;
  localparam int WRITE_DELAY = (LANES == 4) ? 7 : 15;
  localparam int BANK_LATENCY = 4;

  // Scatter operations stay in the in-flight table until every younger read
  // that sampled the bank before their write landed has passed its add stage.
  localparam int INFLIGHT_AGES = WRITE_DELAY + BANK_LATENCY - 1;

  // Word and field widths
  localparam int CELL_BITS = 64;
  localparam int PART_BITS = 32;
  localparam int SAMPLE_BITS = 16;
  localparam int TAP_BITS = 12;
  localparam int WEIGHT_BITS = 24;
  localparam int WORD_ADDRESS_BITS = 8;
  localparam int COORDINATE_BITS = 18;
  localparam int PHASE_BITS = 7;
  localparam int TAG_BITS = 16;
  localparam int ACCUMULATOR_BITS = 64;
  localparam int SHIFT_BITS = 6;

  // Tile and kernel geometry
  localparam int TILE_COLUMNS = 64;
  localparam int TILE_ROWS = 32;
  localparam int TILE_BEATS = TILE_COLUMNS * TILE_ROWS / 4;
  localparam int TAPS = 8;
  localparam int SCATTER_SHIFT = 14;

  // Register port
  localparam int REGISTER_ADDRESS_BITS = 12;
  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h02, 8'(LANES)};
  localparam logic [5:0] SCALE_RESET = 6'd30;

  // Scan
  localparam int SCAN_CHAINS = 8;

endpackage
