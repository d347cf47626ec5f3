--- a/rtl/mce_config.sv
+++ b/rtl/mce_config.sv
@@ -183,7 +183,8 @@
           refused = 1'b1;
         end
         ADDRESS_CTRL: begin
-          refused = captured_data[1] && busy_status;
+          // The status copy lags the tile by an edge
+          refused = captured_data[1] && (busy_status || tile_busy);
         end
         default: begin
           refused = !held;
--- a/rtl/mce_tile.sv
+++ b/rtl/mce_tile.sv
@@ -93,7 +93,8 @@
 
   assign may_start = !running && !accepting && engine_drained;
   assign start_unload = may_start && unload_pending;
-  assign start_load = may_start && !unload_pending && load_request;
+  // An unload request decided in this cycle goes ahead of a load request
+  assign start_load = may_start && !unload_pending && !unload_request && load_request;
 
   // A load ends once its last write has left the bank request registers
   assign load_done = running && !unloading && !tile_in_ready && !tile_request_valid && !write_tail;
