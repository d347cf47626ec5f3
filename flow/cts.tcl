# ============================================================================
# cts.tcl  Clock trees, timing repair at both corners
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
read_db $build/6_repair.odb
set sdc [write_layout_sdc $build/7_cts.sdc]
read_sdc $sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The macros stay on their gate's branch as sinks of the tree. Taken off and
# hung on the nearest leaves after it, they were clocked 120 to 200 ps after
# their bank-side registers, and hold repair had three times the work.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $::env(CLOCK_BUFFER) \
  -root_buf $::env(CLOCK_BUFFER) \
  -sink_clustering_buffer $::env(CLOCK_BUFFER) \
  -max_skew $::env(CLOCK_MAX_SKEW) \
  {*}$::env(CLOCK_TREE_OPTIONS)

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port delays count from the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every input port that still meets logic after repair, and every output
# port still driven by logic, gets a buffer of its own beside the pin. They
# are kept from later repair, which would take them out again. Clock ports
# are left to the tree.
proc is_buffer {master} {
  regexp {^(BUF|INV)} [$master getName]
}

set clock_ports [list $::env(CORE_CLOCK_PORT) $::env(REGISTER_CLOCK_PORT)]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in $clock_ports} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$bterm getIoType] eq "INPUT" && ![is_buffer $master]} {
      set bare 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![is_buffer $master]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  set_dont_touch $buffer
  incr buffered
}
puts "ports: $buffered given a buffer of their own"

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Registers on port paths against the mean arrival of their clock, which
# the port delays count from.
set port_cells {}
foreach cell [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
foreach clock {clk reg_clk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $pins {
      set cell [get_full_name [$pin instance]]
      if {![dict exists $port_cells $cell]} continue
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin [get_full_name $pin]
      }
    }
    puts "clock: $clock $corner mean [format %.1f $mean] ps, port register furthest [format %+.1f $worst] ps at $worst_pin"
  }
}

report_design_area
report_cell_usage

write_db $build/7_cts.odb
write_def $build/7_cts.def
