// ============================================================================
// mce_footprint.sv  Footprint slot sequencer and lane request registers
// ============================================================================

module mce_footprint
  import mce_pkg::*;
#(
  parameter int OFFSET = 0
) (
  input  logic                                        clk,
  input  logic                                        reset,

  input  logic [3:0]                                  pointer_next,

  input  logic                                        start,
  output logic                                        ready,
  input  logic                                        tile,
  input  logic                                        mask,
  input  logic signed [COORDINATE_BITS-1:0]           column,
  input  logic signed [COORDINATE_BITS-1:0]           row,

  output logic                                        busy,
  output logic                                        first,
  output logic                                        last,
  output logic [LANES-1:0]                            request_valid,
  output logic [LANES-1:0][WORD_ADDRESS_BITS-1:0]     request_address,
  output logic [LANES-1:0][3:0]                       request_bank,
  output logic [LANES-1:0][2:0]                       request_tap_u,
  output logic [LANES-1:0][2:0]                       request_tap_v
);

  localparam int SLOT_BITS = 7;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT_BASE = SLOT_BITS'((VISIBILITY_CYCLES - 1) * LANES);
  localparam logic [3:0] BANK_OFFSET = 4'((OFFSET * LANES) % BANKS);
  localparam logic signed [COORDINATE_BITS-1:0] COLUMN_LAST = COORDINATE_BITS'(TILE_COLUMNS - 1);
  localparam logic signed [COORDINATE_BITS-1:0] ROW_LAST = COORDINATE_BITS'(TILE_ROWS - 1);

  // Per-visibility tables, indexed by tap
  typedef struct packed {
    logic [TAPS-1:0]        column_inside;
    logic [TAPS-1:0][3:0]   column_word;
    logic [1:0]             column_low;
    logic [TAPS-1:0]        row_inside;
    logic [TAPS-1:0][2:0]   row_word;
    logic [1:0]             row_low;
    logic                   tile;
    logic                   mask;
  } table_t;

  table_t                 table_input;
  table_t                 table_held;
  table_t                 table_used;

  logic [SLOT_BITS-1:0]   slot_base;
  logic [SLOT_BITS-1:0]   slot_base_next;
  logic                   load_active;

  // Tables from the start inputs. The range checks compare the origin with
  // constants, so that no carry chain sits ahead of them.
  always_comb begin
    logic [1:0] column_carry;
    logic [1:0] row_carry;
    for (int t = 0; t < TAPS; t++) begin
      column_carry = 2'(({2'b00, column[1:0]} + 4'(t)) >> 2);
      row_carry = 2'(({2'b00, row[1:0]} + 4'(t)) >> 2);
      table_input.column_inside[t] = (column >= -COORDINATE_BITS'(t)) && (column <= COLUMN_LAST - COORDINATE_BITS'(t));
      table_input.column_word[t] = column[5:2] + 4'(column_carry);
      table_input.row_inside[t] = (row >= -COORDINATE_BITS'(t)) && (row <= ROW_LAST - COORDINATE_BITS'(t));
      table_input.row_word[t] = row[4:2] + 3'(row_carry);
    end
    table_input.column_low = column[1:0];
    table_input.row_low = row[1:0];
    table_input.tile = tile;
    table_input.mask = mask;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_held <= table_input;
    end
  end

  assign table_used = start ? table_input : table_held;

  // Slot sequencing
  assign ready = !busy || last;
  assign load_active = start || (busy && !last);
  assign slot_base_next = start ? '0 : slot_base + SLOT_BITS'(LANES);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
    end else begin
      busy <= load_active;
      first <= start;
      last <= load_active && (slot_base_next == LAST_SLOT_BASE);
    end
  end

  always_ff @(posedge clk) begin
    if (load_active) begin
      slot_base <= slot_base_next;
    end
  end

  // Lane request registers
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [SLOT_BITS-1:0] slot;
    logic [3:0]           bank;
    logic [2:0]           tap_u;
    logic [2:0]           tap_v;
    logic                 cell_inside;

    assign slot = slot_base_next + SLOT_BITS'(k);
    assign bank = pointer_next + BANK_OFFSET + 4'(k);
    assign tap_u = {slot[4], bank[1:0] - table_used.column_low};
    assign tap_v = {slot[5], bank[3:2] - table_used.row_low};
    assign cell_inside = table_used.column_inside[tap_u] && table_used.row_inside[tap_v];

    always_ff @(posedge clk) begin
      if (reset) begin
        request_valid[k] <= 1'b0;
      end else begin
        request_valid[k] <= load_active && (slot < SLOT_BITS'(FOOTPRINT_CELLS)) && !table_used.mask && cell_inside;
      end
    end

    always_ff @(posedge clk) begin
      if (load_active) begin
        request_address[k] <= {table_used.tile, table_used.column_word[tap_u], table_used.row_word[tap_v]};
        request_bank[k] <= bank;
        request_tap_u[k] <= tap_u;
        request_tap_v[k] <= tap_v;
      end
    end
  end

  // Registers power up unknown, so the checks wait for the first reset
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!start || ready)
        else $error("mce_footprint: start while not ready");
    end
  end

endmodule
