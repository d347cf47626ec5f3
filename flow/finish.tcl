# ============================================================================
# finish.tcl  Fillers, final database, netlist and timing
# ============================================================================

set build $::env(FLOW_BUILD)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)

define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $build/$::env(FINISH_INPUT).odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# The filler placer matches each gap's threshold implant, so every threshold
# needs its own fillers.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_cell_usage
