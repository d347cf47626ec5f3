--- a/rtl/mce.sv
+++ b/rtl/mce.sv
@@ -169,6 +169,7 @@
 
   logic                             engine_drained;
   logic [LANES-1:0]                 lane_saturated;
+  logic                             visibility_clipped;
   logic                             tile_busy;
 
   mce_register_port u_register_port (
@@ -206,6 +207,7 @@
     .engine_drained             (engine_drained),
     .tile_busy                  (tile_busy),
     .lane_saturated             (lane_saturated),
+    .visibility_clipped         (visibility_clipped),
     .hold                       (hold),
     .origin_u                   (origin_u),
     .origin_v                   (origin_v),
@@ -260,6 +262,7 @@
     .decoded_phase_u (decoded_phase_u),
     .decoded_phase_v (decoded_phase_v),
     .decoded_clipped (decoded_clipped),
+    .clipped_taken   (visibility_clipped),
     .clock_enable    (input_enable)
   );
 
--- a/rtl/mce_config.sv
+++ b/rtl/mce_config.sv
@@ -22,6 +22,7 @@
   input  logic                             engine_drained,
   input  logic                             tile_busy,
   input  logic [LANES-1:0]                 lane_saturated,
+  input  logic                             visibility_clipped,
 
   // Configuration
   output logic                             hold,
@@ -72,6 +73,8 @@
   logic                             held;
   logic                             saturated_status;
   logic                             clear_saturated;
+  logic                             clipped_status;
+  logic                             clear_clipped;
 
   logic [8:0]                       kernel_address;
   logic [31:0]                      kernel_low;
@@ -198,7 +201,7 @@
         read_value = {29'd0, unload_select, 1'b0, hold};
       end
       ADDRESS_STATUS: begin
-        read_value = {28'd0, saturated_status, busy_status, held, drained_status};
+        read_value = {27'd0, clipped_status, saturated_status, busy_status, held, drained_status};
       end
       ADDRESS_ORIGIN: begin
         read_value = {origin_v, origin_u};
@@ -265,6 +268,17 @@
     end
   end
 
+  // Clipped visibility status
+  assign clear_clipped = write_enable && index == ADDRESS_CTRL && captured_data[4];
+
+  always_ff @(posedge clk_free) begin
+    if (reset) begin
+      clipped_status <= 1'b0;
+    end else begin
+      clipped_status <= (clipped_status && !clear_clipped) || visibility_clipped;
+    end
+  end
+
   // Geometry and scale
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/mce_input.sv
+++ b/rtl/mce_input.sv
@@ -32,6 +32,7 @@
   output logic [PHASE_BITS-1:0]               decoded_phase_u,
   output logic [PHASE_BITS-1:0]               decoded_phase_v,
   output logic                                decoded_clipped,
+  output logic                                clipped_taken,
 
   output logic                                clock_enable
 );
@@ -159,6 +160,14 @@
     end
   end
 
+  // Clipped visibility handed to the gather unit
+  // The flop has no reset, so the core reset gates its input. A hand-off on
+  // the edge of a one-edge reset is dropped with the visibility and must not
+  // set the status after it.
+  always_ff @(posedge clk_free) begin
+    clipped_taken <= !reset && decoded_valid && decoded_ready && decoded_clipped;
+  end
+
   // Only u[7:1] and v[7:1] form the phase, so the lowest fraction bits are dropped
   logic unused_fraction_bits;
   assign unused_fraction_bits = head_data[56] ^ head_data[32];
--- a/rtl/mce_pkg.sv
+++ b/rtl/mce_pkg.sv
@@ -40,7 +40,7 @@
 
   // Register port
   localparam int REGISTER_ADDRESS_BITS = 12;
-  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h03, 8'(LANES)};
   localparam logic [5:0] SCALE_RESET = 6'd30;
 
   // Scan
