// ============================================================================
// mce.sv  Major-cycle engine top level
// ============================================================================

module mce
  import mce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Visibilities and residuals
  input  logic                             vis_in_valid,
  output logic                             vis_in_ready,
  input  logic [95:0]                      vis_in_data,
  output logic                             vis_out_valid,
  input  logic                             vis_out_ready,
  output logic [63:0]                      vis_out_data,

  // Tile transfers
  input  logic                             tile_in_valid,
  output logic                             tile_in_ready,
  input  logic [4*CELL_BITS-1:0]           tile_in_data,
  input  logic                             tile_in_sel,
  input  logic                             tile_in_last,
  output logic                             tile_out_valid,
  input  logic                             tile_out_ready,
  output logic [4*CELL_BITS-1:0]           tile_out_data,
  output logic                             tile_out_last,

  // Register port
  input  logic                             reg_clk,
  input  logic                             reg_rst_n,
  input  logic                             reg_req,
  input  logic                             reg_we,
  input  logic [REGISTER_ADDRESS_BITS-1:0] reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic                             reg_ack,
  output logic [31:0]                      reg_rdata,
  output logic                             reg_err,

  // Test
  input  logic                             test_mode,
  input  logic                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_early;
  logic core_reset;
  logic register_reset_early;
  logic register_reset;

  mce_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_early (core_reset_early),
    .reset_late  (core_reset)
  );

  mce_reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_early (register_reset_early),
    .reset_late  (register_reset)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================

  logic input_enable;
  logic gather_enable;
  logic subtract_enable;
  logic scatter_enable;
  logic crossbar_enable;
  logic tile_enable;
  logic config_enable;

  logic input_clk;
  logic gather_clk;
  logic subtract_clk;
  logic scatter_clk;
  logic crossbar_clk;
  logic tile_clk;
  logic config_clk;

  mce_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  mce_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (gather_enable),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  mce_clock_gate u_subtract_gate (
    .clk       (clk),
    .enable    (subtract_enable),
    .scan_en   (scan_en),
    .gated_clk (subtract_clk)
  );

  mce_clock_gate u_scatter_gate (
    .clk       (clk),
    .enable    (scatter_enable),
    .scan_en   (scan_en),
    .gated_clk (scatter_clk)
  );

  mce_clock_gate u_crossbar_gate (
    .clk       (clk),
    .enable    (crossbar_enable),
    .scan_en   (scan_en),
    .gated_clk (crossbar_clk)
  );

  mce_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (tile_enable),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  mce_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  logic                             request_level;
  logic                             request_write;
  logic [REGISTER_ADDRESS_BITS-1:0] request_address;
  logic [31:0]                      request_data;
  logic                             acknowledge_level;
  logic [31:0]                      response_data;
  logic                             response_error;

  logic                             hold;
  logic [15:0]                      origin_u;
  logic [15:0]                      origin_v;
  logic [SHIFT_BITS-1:0]            scale;
  logic                             unload_request;
  logic                             unload_select;
  logic                             gather_kernel_write_valid;
  logic                             scatter_kernel_write_valid;
  logic [WORD_ADDRESS_BITS-1:0]     kernel_write_address;
  logic [CELL_BITS-1:0]             kernel_write_data;

  logic                             engine_drained;
  logic [LANES-1:0]                 lane_saturated;
  logic                             tile_busy;

  mce_register_port u_register_port (
    .reg_clk           (reg_clk),
    .reset_early       (register_reset_early),
    .reset             (register_reset),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .response_data     (response_data),
    .response_error    (response_error),
    .core_in_reset     (core_reset)
  );

  mce_config u_config (
    .clk_free                   (clk),
    .clk                        (config_clk),
    .reset                      (core_reset),
    .request_level              (request_level),
    .request_write              (request_write),
    .request_address            (request_address),
    .request_data               (request_data),
    .acknowledge_level          (acknowledge_level),
    .response_data              (response_data),
    .response_error             (response_error),
    .engine_drained             (engine_drained),
    .tile_busy                  (tile_busy),
    .lane_saturated             (lane_saturated),
    .hold                       (hold),
    .origin_u                   (origin_u),
    .origin_v                   (origin_v),
    .scale                      (scale),
    .unload_request             (unload_request),
    .unload_select              (unload_select),
    .gather_kernel_write_valid  (gather_kernel_write_valid),
    .scatter_kernel_write_valid (scatter_kernel_write_valid),
    .kernel_write_address       (kernel_write_address),
    .kernel_write_data          (kernel_write_data),
    .clock_enable               (config_enable)
  );

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic                               accepting;
  logic                               input_empty;
  logic                               decoded_valid;
  logic                               decoded_ready;
  logic [SAMPLE_BITS-1:0]             decoded_re;
  logic [SAMPLE_BITS-1:0]             decoded_im;
  logic [TAG_BITS-1:0]                decoded_tag;
  logic signed [COORDINATE_BITS-1:0]  decoded_column;
  logic signed [COORDINATE_BITS-1:0]  decoded_row;
  logic [PHASE_BITS-1:0]              decoded_phase_u;
  logic [PHASE_BITS-1:0]              decoded_phase_v;
  logic                               decoded_clipped;

  mce_input u_input (
    .clk_free        (clk),
    .clk             (input_clk),
    .reset_early     (core_reset_early),
    .reset           (core_reset),
    .vis_in_valid    (vis_in_valid),
    .vis_in_data     (vis_in_data),
    .vis_in_ready    (vis_in_ready),
    .hold            (hold),
    .tile_busy       (tile_busy),
    .origin_u        (origin_u),
    .origin_v        (origin_v),
    .accepting       (accepting),
    .empty           (input_empty),
    .decoded_valid   (decoded_valid),
    .decoded_ready   (decoded_ready),
    .decoded_re      (decoded_re),
    .decoded_im      (decoded_im),
    .decoded_tag     (decoded_tag),
    .decoded_column  (decoded_column),
    .decoded_row     (decoded_row),
    .decoded_phase_u (decoded_phase_u),
    .decoded_phase_v (decoded_phase_v),
    .decoded_clipped (decoded_clipped),
    .clock_enable    (input_enable)
  );

  // ==========================================================================
  // Gather unit
  // ==========================================================================

  logic [3:0]                                  pointer_next;

  logic [LANES-1:0]                            gather_request_valid;
  logic [LANES-1:0][WORD_ADDRESS_BITS-1:0]     gather_request_address;
  logic [LANES-1:0]                            gather_read_valid;
  logic [LANES-1:0][CELL_BITS-1:0]             gather_read_data;

  logic                                        sums_valid;
  logic                                        sums_ready;
  logic [LANES-1:0][ACCUMULATOR_BITS-1:0]      sums_re;
  logic [LANES-1:0][ACCUMULATOR_BITS-1:0]      sums_im;
  logic [SAMPLE_BITS-1:0]                      sums_sample_re;
  logic [SAMPLE_BITS-1:0]                      sums_sample_im;
  logic [TAG_BITS-1:0]                         sums_tag;
  logic signed [COORDINATE_BITS-1:0]           sums_column;
  logic signed [COORDINATE_BITS-1:0]           sums_row;
  logic [PHASE_BITS-1:0]                       sums_phase_u;
  logic [PHASE_BITS-1:0]                       sums_phase_v;
  logic                                        sums_clipped;
  logic                                        gather_idle;

  mce_gather u_gather (
    .clk                    (gather_clk),
    .reset                  (core_reset),
    .pointer_next           (pointer_next),
    .decoded_valid          (decoded_valid),
    .decoded_ready          (decoded_ready),
    .decoded_re             (decoded_re),
    .decoded_im             (decoded_im),
    .decoded_tag            (decoded_tag),
    .decoded_column         (decoded_column),
    .decoded_row            (decoded_row),
    .decoded_phase_u        (decoded_phase_u),
    .decoded_phase_v        (decoded_phase_v),
    .decoded_clipped        (decoded_clipped),
    .gather_request_valid   (gather_request_valid),
    .gather_request_address (gather_request_address),
    .gather_read_valid      (gather_read_valid),
    .gather_read_data       (gather_read_data),
    .kernel_write_valid     (gather_kernel_write_valid),
    .kernel_write_address   (kernel_write_address),
    .kernel_write_data      (kernel_write_data),
    .sums_valid             (sums_valid),
    .sums_ready             (sums_ready),
    .sums_re                (sums_re),
    .sums_im                (sums_im),
    .sums_sample_re         (sums_sample_re),
    .sums_sample_im         (sums_sample_im),
    .sums_tag               (sums_tag),
    .sums_column            (sums_column),
    .sums_row               (sums_row),
    .sums_phase_u           (sums_phase_u),
    .sums_phase_v           (sums_phase_v),
    .sums_clipped           (sums_clipped),
    .idle                   (gather_idle),
    .clock_enable           (gather_enable)
  );

  // ==========================================================================
  // Subtract stage
  // ==========================================================================

  logic                               residual_valid;
  logic                               residual_ready;
  logic signed [SAMPLE_BITS-1:0]      residual_re;
  logic signed [SAMPLE_BITS-1:0]      residual_im;
  logic signed [COORDINATE_BITS-1:0]  residual_column;
  logic signed [COORDINATE_BITS-1:0]  residual_row;
  logic [PHASE_BITS-1:0]              residual_phase_u;
  logic [PHASE_BITS-1:0]              residual_phase_v;
  logic                               residual_clipped;
  logic                               subtract_empty;

  mce_subtract u_subtract (
    .clk_free         (clk),
    .clk              (subtract_clk),
    .reset            (core_reset),
    .scale            (scale),
    .sums_valid       (sums_valid),
    .sums_ready       (sums_ready),
    .sums_re          (sums_re),
    .sums_im          (sums_im),
    .sums_sample_re   (sums_sample_re),
    .sums_sample_im   (sums_sample_im),
    .sums_tag         (sums_tag),
    .sums_column      (sums_column),
    .sums_row         (sums_row),
    .sums_phase_u     (sums_phase_u),
    .sums_phase_v     (sums_phase_v),
    .sums_clipped     (sums_clipped),
    .vis_out_valid    (vis_out_valid),
    .vis_out_ready    (vis_out_ready),
    .vis_out_data     (vis_out_data),
    .residual_valid   (residual_valid),
    .residual_ready   (residual_ready),
    .residual_re      (residual_re),
    .residual_im      (residual_im),
    .residual_column  (residual_column),
    .residual_row     (residual_row),
    .residual_phase_u (residual_phase_u),
    .residual_phase_v (residual_phase_v),
    .residual_clipped (residual_clipped),
    .empty            (subtract_empty),
    .clock_enable     (subtract_enable)
  );

  // ==========================================================================
  // Scatter unit
  // ==========================================================================

  logic [LANES-1:0]                        scatter_read_request_valid;
  logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] scatter_read_request_address;
  logic [LANES-1:0]                        scatter_read_valid;
  logic [LANES-1:0][CELL_BITS-1:0]         scatter_read_data;
  logic [LANES-1:0]                        scatter_write_valid;
  logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] scatter_write_address;
  logic [LANES-1:0][CELL_BITS-1:0]         scatter_write_data;
  logic                                    scatter_idle;

  mce_scatter u_scatter (
    .clk                          (scatter_clk),
    .reset                        (core_reset),
    .pointer_next                 (pointer_next),
    .residual_valid               (residual_valid),
    .residual_ready               (residual_ready),
    .residual_re                  (residual_re),
    .residual_im                  (residual_im),
    .residual_column              (residual_column),
    .residual_row                 (residual_row),
    .residual_phase_u             (residual_phase_u),
    .residual_phase_v             (residual_phase_v),
    .residual_clipped             (residual_clipped),
    .scatter_read_request_valid   (scatter_read_request_valid),
    .scatter_read_request_address (scatter_read_request_address),
    .scatter_read_valid           (scatter_read_valid),
    .scatter_read_data            (scatter_read_data),
    .scatter_write_valid          (scatter_write_valid),
    .scatter_write_address        (scatter_write_address),
    .scatter_write_data           (scatter_write_data),
    .kernel_write_valid           (scatter_kernel_write_valid),
    .kernel_write_address         (kernel_write_address),
    .kernel_write_data            (kernel_write_data),
    .saturated                    (lane_saturated),
    .idle                         (scatter_idle),
    .clock_enable                 (scatter_enable)
  );

  // ==========================================================================
  // Crossbar and banks
  // ==========================================================================

  logic                         tile_access;
  logic                         tile_request_valid;
  logic                         tile_request_write;
  logic [1:0]                   tile_request_row;
  logic [WORD_ADDRESS_BITS-1:0] tile_request_address;
  logic [4*CELL_BITS-1:0]       tile_request_data;
  logic                         tile_read_valid;
  logic [4*CELL_BITS-1:0]       tile_read_data;
  logic                         writes_pending;

  mce_crossbar u_crossbar (
    .clk_free                     (clk),
    .clk                          (crossbar_clk),
    .reset                        (core_reset),
    .pointer_next                 (pointer_next),
    .gather_request_valid         (gather_request_valid),
    .gather_request_address       (gather_request_address),
    .gather_read_valid            (gather_read_valid),
    .gather_read_data             (gather_read_data),
    .scatter_read_request_valid   (scatter_read_request_valid),
    .scatter_read_request_address (scatter_read_request_address),
    .scatter_read_valid           (scatter_read_valid),
    .scatter_read_data            (scatter_read_data),
    .scatter_write_valid          (scatter_write_valid),
    .scatter_write_address        (scatter_write_address),
    .scatter_write_data           (scatter_write_data),
    .tile_access                  (tile_access),
    .tile_request_valid           (tile_request_valid),
    .tile_request_write           (tile_request_write),
    .tile_request_row             (tile_request_row),
    .tile_request_address         (tile_request_address),
    .tile_request_data            (tile_request_data),
    .tile_read_valid              (tile_read_valid),
    .tile_read_data               (tile_read_data),
    .writes_pending               (writes_pending),
    .clock_enable                 (crossbar_enable)
  );

  // ==========================================================================
  // Tile engine
  // ==========================================================================

  // Kept combinational so that a visibility taken on the edge at which
  // vis_in_ready falls already holds the tile engine off in the next cycle.
  assign engine_drained = input_empty && gather_idle && subtract_empty && scatter_idle && !writes_pending;

  mce_tile u_tile (
    .clk_free             (clk),
    .clk                  (tile_clk),
    .reset_early          (core_reset_early),
    .reset                (core_reset),
    .tile_in_valid        (tile_in_valid),
    .tile_in_ready        (tile_in_ready),
    .tile_in_data         (tile_in_data),
    .tile_in_sel          (tile_in_sel),
    .tile_in_last         (tile_in_last),
    .tile_out_valid       (tile_out_valid),
    .tile_out_ready       (tile_out_ready),
    .tile_out_data        (tile_out_data),
    .tile_out_last        (tile_out_last),
    .unload_request       (unload_request),
    .unload_select        (unload_select),
    .accepting            (accepting),
    .engine_drained       (engine_drained),
    .tile_busy            (tile_busy),
    .tile_access          (tile_access),
    .tile_request_valid   (tile_request_valid),
    .tile_request_write   (tile_request_write),
    .tile_request_row     (tile_request_row),
    .tile_request_address (tile_request_address),
    .tile_request_data    (tile_request_data),
    .tile_read_valid      (tile_read_valid),
    .tile_read_data       (tile_read_data),
    .clock_enable         (tile_enable)
  );

endmodule
