// ============================================================================
// mce_gather_lane.sv  Gather lane weight, multiply and accumulate
// ============================================================================

module mce_gather_lane
  import mce_pkg::*;
(
  input  logic                               clk,

  input  logic [TAPS-1:0][TAP_BITS-1:0]      taps_u,
  input  logic [TAPS-1:0][TAP_BITS-1:0]      taps_v,
  input  logic [2:0]                         index_u,
  input  logic [2:0]                         index_v,

  input  logic                               read_valid,
  input  logic [CELL_BITS-1:0]               read_data,

  input  logic                               accumulate,
  input  logic                               accumulate_first,
  input  logic                               hand_over,

  output logic [ACCUMULATOR_BITS-1:0]        sum_re,
  output logic [ACCUMULATOR_BITS-1:0]        sum_im
);

  // The cell part is cut into three chunks and the weight into two halves,
  // so that no partial product is wider than 12 x 13 bits
  localparam int CHUNK_BITS = 11;
  localparam int CHUNKS = 3;
  localparam int WEIGHT_HALF_BITS = WEIGHT_BITS / 2;
  localparam int PARTIAL_BITS = CHUNK_BITS + WEIGHT_HALF_BITS + 2;
  localparam int HALF_SUM_BITS = PARTIAL_BITS + CHUNK_BITS * (CHUNKS - 1) + 1;
  localparam int PRODUCT_BITS = HALF_SUM_BITS + WEIGHT_HALF_BITS + 1;

  // Weight, two cycles after the request
  logic signed [WEIGHT_BITS-1:0] weight;
  logic signed [WEIGHT_BITS-1:0] weight_delay [2];

  mce_lane_weight u_weight (
    .clk     (clk),
    .taps_u  (taps_u),
    .taps_v  (taps_v),
    .index_u (index_u),
    .index_v (index_v),
    .weight  (weight)
  );

  // Delay to meet the cell data
  always_ff @(posedge clk) begin
    weight_delay[0] <= weight;
    weight_delay[1] <= weight_delay[0];
  end

  logic [ACCUMULATOR_BITS-1:0] held_sum [2];

  assign sum_re = held_sum[0];
  assign sum_im = held_sum[1];

  // Partial product stage valid
  logic partial_valid;

  always_ff @(posedge clk) begin
    partial_valid <= read_valid;
  end

  // Real and imaginary parts
  for (genvar p = 0; p < 2; p++) begin : g_part
    logic signed [CHUNK_BITS:0]          chunk [CHUNKS];
    logic signed [WEIGHT_HALF_BITS:0]    weight_half [2];
    logic signed [HALF_SUM_BITS-1:0]     half_sum [2];
    logic signed [PRODUCT_BITS-1:0]      product;
    logic [ACCUMULATOR_BITS-1:0]         accumulator;

    // Operand pieces, signed in the top chunk and the top half only
    assign chunk[0] = {1'b0, read_data[PART_BITS*p +: CHUNK_BITS]};
    assign chunk[1] = {1'b0, read_data[PART_BITS*p + CHUNK_BITS +: CHUNK_BITS]};
    assign chunk[2] = (CHUNK_BITS + 1)'($signed(read_data[PART_BITS*p + 2*CHUNK_BITS +: PART_BITS - 2*CHUNK_BITS]));
    assign weight_half[0] = {1'b0, weight_delay[1][WEIGHT_HALF_BITS-1:0]};
    assign weight_half[1] = (WEIGHT_HALF_BITS + 1)'($signed(weight_delay[1][WEIGHT_BITS-1:WEIGHT_HALF_BITS]));

    // Partial products and their sum by weight half, zero for an empty slot.
    // Each half keeps its own one-dimensional array of partial products, so
    // that the registers are named alike in the RTL and the netlist.
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic signed [PARTIAL_BITS-1:0] partial [CHUNKS];

      for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
        always_ff @(posedge clk) begin
          partial[c] <= chunk[c] * weight_half[h];
        end
      end

      always_ff @(posedge clk) begin
        if (partial_valid) begin
          half_sum[h] <= HALF_SUM_BITS'(partial[0])
                         + (HALF_SUM_BITS'(partial[1]) <<< CHUNK_BITS)
                         + (HALF_SUM_BITS'(partial[2]) <<< (2 * CHUNK_BITS));
        end else begin
          half_sum[h] <= '0;
        end
      end
    end

    // Product
    always_ff @(posedge clk) begin
      product <= (PRODUCT_BITS'(half_sum[1]) <<< WEIGHT_HALF_BITS) + PRODUCT_BITS'(half_sum[0]);
    end

    // Accumulator, cleared by the first cycle of a visibility
    always_ff @(posedge clk) begin
      if (accumulate) begin
        accumulator <= (accumulate_first ? '0 : accumulator) + ACCUMULATOR_BITS'(product);
      end
    end

    // Hand-over register
    always_ff @(posedge clk) begin
      if (hand_over) begin
        held_sum[p] <= accumulator;
      end
    end
  end

endmodule
