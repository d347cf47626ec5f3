--- a/scripts/path_classes.txt
+++ b/scripts/path_classes.txt
@@ -119,6 +119,16 @@
 step response {cells {^spare_registers_b_flop_0$}} any
 
 # ----------------------------------------------------------------------------
+# Unload order
+# ----------------------------------------------------------------------------
+
+# The tile's busy flag into the register block (the UNLOAD refusal), and the
+# unload request into the tile controller (the load start)
+class unload_order "UNLOAD refusal and load start"
+step refusal {cells {^u_tile\.tile_busy\$}} {cells {^u_config\.}}
+step start   {cells {^u_config\.unload_request\$}} {cells {^u_tile\.}}
+
+# ----------------------------------------------------------------------------
 # Crossbar
 # ----------------------------------------------------------------------------
 
