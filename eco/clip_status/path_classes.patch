--- a/scripts/path_classes.txt
+++ b/scripts/path_classes.txt
@@ -106,6 +106,19 @@
 step response {cells {^u_config\.saturated_status\$}} any
 
 # ----------------------------------------------------------------------------
+# Clipped-visibility status
+# ----------------------------------------------------------------------------
+
+# The ECO's registers are spare flops: the flag at the decoder hand-off
+# (cluster grid41) and the status register beside the register block
+# (cluster registers_b). Paths into the flag, into the status register (the
+# flag and the clear) and out of it (the STATUS read)
+class clipped "Clipped-visibility flag and status register, in and out"
+step flag     any {cells {^spare_grid41_flop_0$}}
+step status   any {cells {^spare_registers_b_flop_0$}}
+step response {cells {^spare_registers_b_flop_0$}} any
+
+# ----------------------------------------------------------------------------
 # Crossbar
 # ----------------------------------------------------------------------------
 
