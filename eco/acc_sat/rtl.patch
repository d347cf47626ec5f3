--- a/rtl/mce.sv
+++ b/rtl/mce.sv
@@ -168,6 +168,7 @@
   logic [CELL_BITS-1:0]             kernel_write_data;
 
   logic                             engine_drained;
+  logic [LANES-1:0]                 lane_saturated;
   logic                             tile_busy;
 
   mce_register_port u_register_port (
@@ -204,6 +205,7 @@
     .response_error             (response_error),
     .engine_drained             (engine_drained),
     .tile_busy                  (tile_busy),
+    .lane_saturated             (lane_saturated),
     .hold                       (hold),
     .origin_u                   (origin_u),
     .origin_v                   (origin_v),
@@ -407,6 +409,7 @@
     .kernel_write_valid           (scatter_kernel_write_valid),
     .kernel_write_address         (kernel_write_address),
     .kernel_write_data            (kernel_write_data),
+    .saturated                    (lane_saturated),
     .idle                         (scatter_idle),
     .clock_enable                 (scatter_enable)
   );
--- a/rtl/mce_config.sv
+++ b/rtl/mce_config.sv
@@ -21,6 +21,7 @@
   // Engine state
   input  logic                             engine_drained,
   input  logic                             tile_busy,
+  input  logic [LANES-1:0]                 lane_saturated,
 
   // Configuration
   output logic                             hold,
@@ -69,6 +70,8 @@
   logic                             drained_status;
   logic                             busy_status;
   logic                             held;
+  logic                             saturated_status;
+  logic                             clear_saturated;
 
   logic [8:0]                       kernel_address;
   logic [31:0]                      kernel_low;
@@ -195,7 +198,7 @@
         read_value = {29'd0, unload_select, 1'b0, hold};
       end
       ADDRESS_STATUS: begin
-        read_value = {29'd0, busy_status, held, drained_status};
+        read_value = {28'd0, saturated_status, busy_status, held, drained_status};
       end
       ADDRESS_ORIGIN: begin
         read_value = {origin_v, origin_u};
@@ -248,6 +251,20 @@
     end
   end
 
+  // Accumulation saturation status
+  // The status register is on the free clock, because this block's gate
+  // opens only for register traffic and a flag may arrive at any time. A
+  // flag that meets the clear keeps the status set.
+  assign clear_saturated = write_enable && index == ADDRESS_CTRL && captured_data[3];
+
+  always_ff @(posedge clk_free) begin
+    if (reset) begin
+      saturated_status <= 1'b0;
+    end else begin
+      saturated_status <= (saturated_status && !clear_saturated) || (lane_saturated != '0);
+    end
+  end
+
   // Geometry and scale
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/mce_inflight.sv
+++ b/rtl/mce_inflight.sv
@@ -13,10 +13,11 @@
   input  logic [LANES-1:0][3:0]                   request_bank,
   input  logic [LANES-1:0][WORD_ADDRESS_BITS-1:0] request_address,
 
-  // Lane data registers and add operands, age 4
+  // Lane data registers, add operands and their valid entries, age 4
   input  logic [LANES-1:0]                        read_valid,
   input  logic [LANES-1:0][CELL_BITS-1:0]         read_data,
   output logic [LANES-1:0][CELL_BITS-1:0]         operand,
+  output logic [LANES-1:0]                        add_valid,
 
   // Sum registers, age 5
   input  logic [LANES-1:0][CELL_BITS-1:0]         sum,
@@ -159,6 +160,8 @@
     end
   end
 
+  assign add_valid = entry_valid[ADD_AGE];
+
   // Write request registers
   assign write_valid = entry_valid[WRITE_DELAY];
   assign write_address = entry_address[WRITE_DELAY];
--- a/rtl/mce_pkg.sv
+++ b/rtl/mce_pkg.sv
@@ -40,7 +40,7 @@
 
   // Register port
   localparam int REGISTER_ADDRESS_BITS = 12;
-  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h02, 8'(LANES)};
   localparam logic [5:0] SCALE_RESET = 6'd30;
 
   // Scan
--- a/rtl/mce_scatter.sv
+++ b/rtl/mce_scatter.sv
@@ -36,6 +36,9 @@
   input  logic [7:0]                              kernel_write_address,
   input  logic [63:0]                             kernel_write_data,
 
+  // Saturation flags of the lanes, age 5
+  output logic [LANES-1:0]                        saturated,
+
   output logic                                    idle,
   output logic                                    clock_enable
 );
@@ -217,12 +220,14 @@
   // ==========================================================================
 
   logic [LANES-1:0][CELL_BITS-1:0] operand;
+  logic [LANES-1:0]                add_valid;
   logic [LANES-1:0][CELL_BITS-1:0] sum;
   logic                            inflight_busy;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     mce_scatter_lane u_lane (
       .clk         (clk),
+      .reset       (reset),
       .taps_u      (working_u),
       .taps_v      (working_v),
       .index_u     (request_tap_u[lane]),
@@ -230,7 +235,9 @@
       .residual_re (product_re),
       .residual_im (product_im),
       .operand     (operand[lane]),
-      .sum         (sum[lane])
+      .add_valid   (add_valid[lane]),
+      .sum         (sum[lane]),
+      .saturated   (saturated[lane])
     );
   end
 
@@ -243,6 +250,7 @@
     .read_valid      (scatter_read_valid),
     .read_data       (scatter_read_data),
     .operand         (operand),
+    .add_valid       (add_valid),
     .sum             (sum),
     .write_valid     (scatter_write_valid),
     .write_address   (scatter_write_address),
--- a/rtl/mce_scatter_lane.sv
+++ b/rtl/mce_scatter_lane.sv
@@ -6,6 +6,7 @@
   import mce_pkg::*;
 (
   input  logic                          clk,
+  input  logic                          reset,
 
   // Working taps and request register, age 0
   input  logic [TAPS-1:0][TAP_BITS-1:0] taps_u,
@@ -17,11 +18,13 @@
   input  logic [SAMPLE_BITS-1:0]        residual_re,
   input  logic [SAMPLE_BITS-1:0]        residual_im,
 
-  // Cell or forwarded sum, age 4
+  // Cell or forwarded sum and the entry's valid, age 4
   input  logic [CELL_BITS-1:0]          operand,
+  input  logic                          add_valid,
 
-  // Sum register, age 5
-  output logic [CELL_BITS-1:0]          sum
+  // Sum register and saturation flag, age 5
+  output logic [CELL_BITS-1:0]          sum,
+  output logic                          saturated
 );
 
   localparam int PRODUCT_BITS = 40;
@@ -46,6 +49,8 @@
   // Delta and add per part
   // ==========================================================================
 
+  logic [1:0] limited;
+
   for (genvar part = 0; part < 2; part++) begin : g_part
     logic [SAMPLE_BITS-1:0] residual;
     logic [7:0]             residual_low;
@@ -97,9 +102,10 @@
 
     assign base = operand[PART_BITS*part +: PART_BITS];
     assign wide = {base[PART_BITS-1], base} + {{(PART_BITS + 1 - DELTA_BITS){delta[DELTA_BITS-1]}}, delta};
+    assign limited[part] = wide[PART_BITS] != wide[PART_BITS-1];
 
     always_ff @(posedge clk) begin
-      if (wide[PART_BITS] != wide[PART_BITS-1]) begin
+      if (limited[part]) begin
         part_sum <= {wide[PART_BITS], {(PART_BITS - 1){!wide[PART_BITS]}}};
       end else begin
         part_sum <= wide[PART_BITS-1:0];
@@ -109,4 +115,17 @@
     assign sum[PART_BITS*part +: PART_BITS] = part_sum;
   end
 
+  // Saturation flag, age 5
+  // Only an add with a valid entry counts, since the lanes also add during
+  // bubbles and clipped visibilities. The flag reloads every cycle while the
+  // scatter clock runs, and that clock runs until the last entry has passed
+  // the write age, so the flag is low whenever the clock stops.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= add_valid && (limited != '0);
+    end
+  end
+
 endmodule
