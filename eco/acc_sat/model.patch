--- a/model/mce_model_pkg.sv
+++ b/model/mce_model_pkg.sv
@@ -22,10 +22,12 @@
   localparam int CTRL_HOLD       = 0;
   localparam int CTRL_UNLOAD     = 1;
   localparam int CTRL_UNLOAD_SEL = 2;
+  localparam int CTRL_CLEAR_SAT  = 3;
 
   localparam int STATUS_DRAINED   = 0;
   localparam int STATUS_HELD      = 1;
   localparam int STATUS_TILE_BUSY = 2;
+  localparam int STATUS_ACC_SAT   = 3;
 
   localparam int MODEL_TILE    = 0;
   localparam int RESIDUAL_TILE = 1;
@@ -127,6 +129,9 @@
     logic [31:0] kernel_data_low;
     logic [15:0] kernel_data_high;
 
+    // Sticky accumulation status
+    bit          acc_sat;
+
     int          kernel_writes;
     int          accumulations;
     int          saturated_cells;
@@ -159,6 +164,7 @@
       kernel_address = '0;
       kernel_data_low = '0;
       kernel_data_high = '0;
+      acc_sat = 1'b0;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -316,6 +322,7 @@
               updated[32 * part +: 32] = 32'(saturate(total, PART_BITS, limited));
               if (limited) begin
                 saturated_cells++;
+                acc_sat = 1'b1;
               end
             end
             tile[RESIDUAL_TILE][column][row] = updated;
@@ -364,7 +371,7 @@
 
       if (!write) begin
         case (address)
-          ADDRESS_ID:       read_data = ID_VALUE;
+          ADDRESS_ID:       read_data = 32'h4D430204;
           ADDRESS_CTRL:     read_data = {29'h0, unload_select, 1'b0, hold};
           ADDRESS_STATUS:   is_status = 1'b1;
           ADDRESS_ORIGIN:   read_data = {origin_v, origin_u};
@@ -382,6 +389,9 @@
           hold = data[CTRL_HOLD];
           unload_select = data[CTRL_UNLOAD_SEL];
           unload_request = data[CTRL_UNLOAD];
+          if (data[CTRL_CLEAR_SAT]) begin
+            acc_sat = 1'b0;
+          end
         end
         ADDRESS_ORIGIN: begin
           origin_u = data[15:0];
