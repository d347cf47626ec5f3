// ============================================================================
// mce_reset_sync.sv  Reset synchronizer with early and late outputs
// ============================================================================

// The early output asserts one cycle before the late one and releases one
// cycle after it, so ready registers cleared by it never accept a transfer
// while the logic behind them is in reset. In test mode both stay released.
module mce_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_early,
  output logic reset_late
);

  logic reset_synced_n;
  logic late_stage;
  logic early_stage;

  mce_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (reset_synced_n)
  );

  always_ff @(posedge clk) begin
    late_stage <= !reset_synced_n;
    early_stage <= !reset_synced_n || late_stage;
  end

  assign reset_early = (!reset_synced_n || early_stage) && !test_mode;
  assign reset_late = late_stage && !test_mode;

endmodule
