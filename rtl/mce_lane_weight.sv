// ============================================================================
// mce_lane_weight.sv  Lane tap select and weight multiply
// ============================================================================

module mce_lane_weight
  import mce_pkg::*;
(
  input  logic                               clk,
  input  logic [TAPS-1:0][TAP_BITS-1:0]      taps_u,
  input  logic [TAPS-1:0][TAP_BITS-1:0]      taps_v,
  input  logic [2:0]                         index_u,
  input  logic [2:0]                         index_v,
  output logic signed [WEIGHT_BITS-1:0]      weight
);

  logic signed [TAP_BITS-1:0] tap_u;
  logic signed [TAP_BITS-1:0] tap_v;

  // Select stage
  always_ff @(posedge clk) begin
    tap_u <= taps_u[index_u];
    tap_v <= taps_v[index_v];
  end

  // Multiply stage
  always_ff @(posedge clk) begin
    weight <= tap_u * tap_v;
  end

endmodule
