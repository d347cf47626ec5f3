--- a/model/mce_model_pkg.sv
+++ b/model/mce_model_pkg.sv
@@ -23,11 +23,13 @@
   localparam int CTRL_UNLOAD     = 1;
   localparam int CTRL_UNLOAD_SEL = 2;
   localparam int CTRL_CLEAR_SAT  = 3;
+  localparam int CTRL_CLEAR_CLIP = 4;
 
   localparam int STATUS_DRAINED   = 0;
   localparam int STATUS_HELD      = 1;
   localparam int STATUS_TILE_BUSY = 2;
   localparam int STATUS_ACC_SAT   = 3;
+  localparam int STATUS_CLIPPED   = 4;
 
   localparam int MODEL_TILE    = 0;
   localparam int RESIDUAL_TILE = 1;
@@ -129,8 +131,9 @@
     logic [31:0] kernel_data_low;
     logic [15:0] kernel_data_high;
 
-    // Sticky accumulation status
+    // Sticky accumulation and clipping status
     bit          acc_sat;
+    bit          clipped;
 
     int          kernel_writes;
     int          accumulations;
@@ -165,6 +168,7 @@
       kernel_data_low = '0;
       kernel_data_high = '0;
       acc_sat = 1'b0;
+      clipped = 1'b0;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -266,6 +270,9 @@
       result.row = first_row(visibility, origin_v);
       result.clipped = !(cell_inside(result.column, result.row) &&
                          cell_inside(result.column + TAPS - 1, result.row + TAPS - 1));
+      if (result.clipped) begin
+        clipped = 1'b1;
+      end
       known = phase_known(GATHER_TABLE, phase_u) && phase_known(GATHER_TABLE, phase_v);
       for (int index = 0; index < TAPS; index++) begin
         gather_u[index] = tap(GATHER_TABLE, phase_u, index);
@@ -371,7 +378,7 @@
 
       if (!write) begin
         case (address)
-          ADDRESS_ID:       read_data = 32'h4D430204;
+          ADDRESS_ID:       read_data = 32'h4D430304;
           ADDRESS_CTRL:     read_data = {29'h0, unload_select, 1'b0, hold};
           ADDRESS_STATUS:   is_status = 1'b1;
           ADDRESS_ORIGIN:   read_data = {origin_v, origin_u};
@@ -392,6 +399,9 @@
           if (data[CTRL_CLEAR_SAT]) begin
             acc_sat = 1'b0;
           end
+          if (data[CTRL_CLEAR_CLIP]) begin
+            clipped = 1'b0;
+          end
         end
         ADDRESS_ORIGIN: begin
           origin_u = data[15:0];
