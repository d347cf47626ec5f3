--- a/scripts/path_classes.txt
+++ b/scripts/path_classes.txt
@@ -83,17 +83,29 @@
 # read_data), add into the sum register, compare into the forward select,
 # the in-flight entries, and the write back through the bank-side registers
 # into the macro's data pins. The weight and partial product stages of the
-# lanes feed the add but are no part of the loop.
+# lanes feed the add but are no part of the loop. The flag step is the add
+# into a lane's saturation flag.
 class scatter_loop "Scatter loop: bank read, add, compare, write back"
 step read    {cells {^u_crossbar\.g_bank\[\d+\]\.u_bank\.u_sram\.u_macro$}} {cells {^u_crossbar\.g_bank\[\d+\]\.u_bank\.read_data\[}}
 step return  any {cells {^u_crossbar\.read_data\[(\d+)\]} 256 511}
 step add     any {cells {^u_scatter\.g_lane\[\d+\]\.u_lane\.g_part\[\d+\]\.part_sum\[}}
+step flag    any {cells {^u_scatter\.g_lane\[\d+\]\.u_lane\.saturated\$}}
 step compare any {cells {^u_scatter\.u_inflight\.g_lane\[\d+\]\.select(\[|\$)}}
 step table   any {cells {^u_scatter\.u_inflight\.entry_}}
 step write   {cells {^u_scatter\.u_inflight\.entry_}} {cells {^u_crossbar\.g_bank\[\d+\]\.u_bank\.bank_}}
 step write   {cells {^u_crossbar\.g_bank\[\d+\]\.u_bank\.bank_data\[}} {pins {^u_crossbar\.g_bank\[\d+\]\.u_bank\.u_sram\.u_macro$} {^wd_in}}
 
 # ----------------------------------------------------------------------------
+# Accumulation status
+# ----------------------------------------------------------------------------
+
+# Paths into the status register (the lane flags and the clear) and out of
+# it (the STATUS read)
+class status "Accumulation status register, in and out"
+step status   any {cells {^u_config\.saturated_status\$}}
+step response {cells {^u_config\.saturated_status\$}} any
+
+# ----------------------------------------------------------------------------
 # Crossbar
 # ----------------------------------------------------------------------------
 
