// ============================================================================
// xprop_tb.sv  Control outputs known after reset, from X
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real REGISTER_PERIOD_NS = 10.0;
  localparam real REGISTER_PHASE_NS = 3.37;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int CORE_OUTPUTS = 5;
  localparam int REGISTER_OUTPUTS = 2;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_released = 1'b0;
  logic register_released = 1'b0;

  logic         vis_in_ready;
  logic         vis_out_valid;
  logic [63:0]  vis_out_data;
  logic         tile_in_ready;
  logic         tile_out_valid;
  logic [255:0] tile_out_data;
  logic         tile_out_last;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [7:0]   scan_out;

  // Every input idle, functional mode
  mce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vis_in_valid   (1'b0),
    .vis_in_ready   (vis_in_ready),
    .vis_in_data    (96'd0),
    .vis_out_valid  (vis_out_valid),
    .vis_out_ready  (1'b0),
    .vis_out_data   (vis_out_data),
    .tile_in_valid  (1'b0),
    .tile_in_ready  (tile_in_ready),
    .tile_in_data   (256'd0),
    .tile_in_sel    (1'b0),
    .tile_in_last   (1'b0),
    .tile_out_valid (tile_out_valid),
    .tile_out_ready (1'b0),
    .tile_out_data  (tile_out_data),
    .tile_out_last  (tile_out_last),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (12'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REGISTER_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REGISTER_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REGISTER_PERIOD_NS / 2.0);
    end
  end

  // Both resets are asserted together from the start for RESET_CYCLES of the
  // register clock, as the power-up rule asks, and released away from their
  // clock's rising edge.
  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(0.25 * CORE_PERIOD_NS);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(0.25 * REGISTER_PERIOD_NS);
    reg_rst_n = 1'b1;
    register_released = 1'b1;
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================

  string core_names [CORE_OUTPUTS] = '{"vis_in_ready", "vis_out_valid", "tile_in_ready", "tile_out_valid",
                                       "tile_out_last"};
  string register_names [REGISTER_OUTPUTS] = '{"reg_ack", "reg_err"};
  int    core_unknown [CORE_OUTPUTS] = '{default: 0};
  int    register_unknown [REGISTER_OUTPUTS] = '{default: 0};
  real   core_first [CORE_OUTPUTS];
  real   register_first [REGISTER_OUTPUTS];
  int    core_samples = 0;
  int    register_samples = 0;

  // Outputs are sampled at each falling edge once their reset is released.
  always @(negedge clk) begin
    logic [CORE_OUTPUTS-1:0] values;
    if (core_released) begin
      values = {tile_out_last, tile_out_valid, tile_in_ready, vis_out_valid, vis_in_ready};
      core_samples++;
      for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++) begin
        if ($isunknown(values[output_index])) begin
          if (core_unknown[output_index] == 0) begin
            core_first[output_index] = $realtime;
          end
          core_unknown[output_index]++;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    logic [REGISTER_OUTPUTS-1:0] values;
    if (register_released) begin
      values = {reg_err, reg_ack};
      register_samples++;
      for (int output_index = 0; output_index < REGISTER_OUTPUTS; output_index++) begin
        if ($isunknown(values[output_index])) begin
          if (register_unknown[output_index] == 0) begin
            register_first[output_index] = $realtime;
          end
          register_unknown[output_index]++;
        end
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int failures;

    wait (core_released && register_released);
    repeat (IDLE_CORE_CYCLES) @(posedge clk);
    #(CORE_PERIOD_NS / 4.0);

    failures = 0;
    for (int output_index = 0; output_index < CORE_OUTPUTS; output_index++) begin
      if (core_unknown[output_index] == 0) begin
        $display("PASS %s known at all %0d clk samples after reset", core_names[output_index], core_samples);
      end else begin
        failures++;
        $display("FAIL %s unknown at %0d of %0d clk samples after reset, first at %0.2f ns",
                 core_names[output_index], core_unknown[output_index], core_samples, core_first[output_index]);
      end
    end
    for (int output_index = 0; output_index < REGISTER_OUTPUTS; output_index++) begin
      if (register_unknown[output_index] == 0) begin
        $display("PASS %s known at all %0d reg_clk samples after reset", register_names[output_index],
                 register_samples);
      end else begin
        failures++;
        $display("FAIL %s unknown at %0d of %0d reg_clk samples after reset, first at %0.2f ns",
                 register_names[output_index], register_unknown[output_index], register_samples,
                 register_first[output_index]);
      end
    end
    if (core_samples < IDLE_CORE_CYCLES || register_samples < IDLE_CORE_CYCLES / 10) begin
      failures++;
      $display("FAIL only %0d clk and %0d reg_clk samples", core_samples, register_samples);
    end

    if (failures == 0) begin
      $display("XPROP PASS: every control output known from reset release to %0.1f ns", $realtime);
    end else begin
      $display("XPROP FAIL: %0d failures", failures);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
