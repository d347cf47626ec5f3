# ============================================================================
# views.tcl  Hand-off views of one corner or mode
# ============================================================================

set build $::env(FLOW_BUILD)
set views $::env(VIEWS_BUILD)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)

# One corner a session: with both loaded, the fast view took the slow
# clock-to-output.
set libraries(slow) $::env(SLOW_LIBS)
set libraries(fast) $::env(FAST_LIBS)
foreach library $libraries($corner) {
  read_liberty $library
}
read_db $build/final.odb

# The constraints without their input drivers, which the model would count
# into every arc.
set ::clock_tree_built 1
read_sdc $views/$::env(TOP)_${mode}_views.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Shift mode constraints
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  write_sdc $views/$::env(TOP)_shift.sdc
  exit
}

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$::env(TOP)_$corner.spef
read_spef $views/$::env(TOP)_$corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and functional constraints
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  write_sdc $views/$::env(TOP)_func.sdc
}
