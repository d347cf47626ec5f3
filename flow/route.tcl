# ============================================================================
# route.tcl  Global route, repair, detailed route
# ============================================================================

set build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] constraints.tcl]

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
read_db $build/7_cts.odb

set sdc [write_layout_sdc $build/8_route.sdc]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

proc report_corners {stage} {
  puts "$stage:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7; M8 and M9 carry the supply alone. The route stops
# here with an error if it overflows.
global_route -congestion_report_file $build/8_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Design repair does not see slews on the scan enable tree, which case
# analysis holds constant, and sign-off checks them. The case analysis is
# lifted for one more repair, and the constraints are read again.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
report_check_types -max_slew -max_capacitance -violators
read_sdc $sdc
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_congestion_repair.rpt

estimate_parasitics -global_routing
report_corners "global route repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Detailed routing starts only when global routing left timing nearly met.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "global route: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
if {$setup_slack < -$::env(ROUTE_SLACK_LIMIT) || $hold_slack < -$::env(ROUTE_SLACK_LIMIT)} {
  error "route: slack at global route is below -$::env(ROUTE_SLACK_LIMIT) ps"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route \
  -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] \
  -output_drc $build/8_route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The platform has no diode cell and its LEF states no antenna rules, so the
# router's own cure at the end of detailed routing is all there is, and the
# check below must find nothing.
set antennas [check_antennas -report_file $build/8_antenna.rpt]
puts "antenna: $antennas violations"

write_db $build/8_route.odb
write_def $build/8_route.def
