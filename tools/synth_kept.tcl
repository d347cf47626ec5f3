# ============================================================================
# synth_kept.tcl  Synthesis of mce with every module kept
# ============================================================================

# The run of synth.tcl with each module kept as a group of cells, still
# optimized across its borders, so that cell names carry their module's
# path. Only the unit size table reads its netlist.
set_keep_hierarchy -all -across
source tools/synth.tcl

write_netlist -flat -paths $out/$env(TOP)_flat.v
