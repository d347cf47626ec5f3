// ============================================================================
// mce_scatter_lane.sv  Scatter lane weight, delta and saturating add
// ============================================================================

module mce_scatter_lane
  import mce_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // Working taps and request register, age 0
  input  logic [TAPS-1:0][TAP_BITS-1:0] taps_u,
  input  logic [TAPS-1:0][TAP_BITS-1:0] taps_v,
  input  logic [2:0]                    index_u,
  input  logic [2:0]                    index_v,

  // Residual of the visibility, age 2
  input  logic [SAMPLE_BITS-1:0]        residual_re,
  input  logic [SAMPLE_BITS-1:0]        residual_im,

  // Cell or forwarded sum and the entry's valid, age 4
  input  logic [CELL_BITS-1:0]          operand,
  input  logic                          add_valid,

  // Sum register and saturation flag, age 5
  output logic [CELL_BITS-1:0]          sum,
  output logic                          saturated
);

  localparam int PRODUCT_BITS = 40;
  localparam int DELTA_BITS = PRODUCT_BITS - SCATTER_SHIFT;

  // ==========================================================================
  // Weight, ages 1 and 2
  // ==========================================================================

  logic signed [WEIGHT_BITS-1:0] weight;

  mce_lane_weight u_weight (
    .clk     (clk),
    .taps_u  (taps_u),
    .taps_v  (taps_v),
    .index_u (index_u),
    .index_v (index_v),
    .weight  (weight)
  );

  // ==========================================================================
  // Delta and add per part
  // ==========================================================================

  logic [1:0] limited;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [SAMPLE_BITS-1:0] residual;
    logic [7:0]             residual_low;
    logic [7:0]             residual_high;
    logic [11:0]            weight_low;
    logic [11:0]            weight_high;

    assign residual = (part == 0) ? residual_re : residual_im;
    assign residual_low = residual[7:0];
    assign residual_high = residual[15:8];
    assign weight_low = weight[11:0];
    assign weight_high = weight[23:12];

    // Partial products, age 3
    // The 16 x 24 product is split into four 8 x 12 products so that no
    // stage holds a multiplier wider than 12 x 12. The rounding bias rides
    // on the low product to keep the next stage at four operands.
    logic        [20:0] product_low_low;
    logic signed [20:0] product_low_high;
    logic signed [20:0] product_high_low;
    logic signed [19:0] product_high_high;

    always_ff @(posedge clk) begin
      product_low_low <= {13'b0, residual_low} * {9'b0, weight_low} + 21'(1 << (SCATTER_SHIFT - 1));
      product_low_high <= $signed({13'b0, residual_low}) * $signed({{9{weight_high[11]}}, weight_high});
      product_high_low <= $signed({{13{residual_high[7]}}, residual_high}) * $signed({9'b0, weight_low});
      product_high_high <= $signed({{12{residual_high[7]}}, residual_high}) * $signed({{8{weight_high[11]}}, weight_high});
    end

    // Rounded delta, age 4
    logic [PRODUCT_BITS-1:0] total;
    logic [DELTA_BITS-1:0]   delta;

    always_comb begin
      total = {{(PRODUCT_BITS - 21){1'b0}}, product_low_low}
            + {{(PRODUCT_BITS - 29){product_high_low[20]}}, product_high_low, 8'b0}
            + {{(PRODUCT_BITS - 33){product_low_high[20]}}, product_low_high, 12'b0}
            + {product_high_high, 20'b0};
    end

    always_ff @(posedge clk) begin
      delta <= DELTA_BITS'(total >> SCATTER_SHIFT);
    end

    // Saturating add into the sum register, age 5
    logic [PART_BITS-1:0] base;
    logic [PART_BITS:0]   wide;
    logic [PART_BITS-1:0] part_sum;

    assign base = operand[PART_BITS*part +: PART_BITS];
    assign wide = {base[PART_BITS-1], base} + {{(PART_BITS + 1 - DELTA_BITS){delta[DELTA_BITS-1]}}, delta};
    assign limited[part] = wide[PART_BITS] != wide[PART_BITS-1];

    always_ff @(posedge clk) begin
      if (limited[part]) begin
        part_sum <= {wide[PART_BITS], {(PART_BITS - 1){!wide[PART_BITS]}}};
      end else begin
        part_sum <= wide[PART_BITS-1:0];
      end
    end

    assign sum[PART_BITS*part +: PART_BITS] = part_sum;
  end

  // Saturation flag, age 5
  // Only an add with a valid entry counts, since the lanes also add during
  // bubbles and clipped visibilities. The flag reloads every cycle while the
  // scatter clock runs, and that clock runs until the last entry has passed
  // the write age, so the flag is low whenever the clock stops.
  always_ff @(posedge clk) begin
    if (reset) begin
      saturated <= 1'b0;
    end else begin
      saturated <= add_valid && (limited != '0);
    end
  end

endmodule
