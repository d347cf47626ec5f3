# ============================================================================
# eco.tcl  Timing repair on the routed layout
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
read_db $build/8_route.odb

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc [write_layout_sdc $build/9_eco.sdc]
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc extracted_slack {} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  return [list [worst_slack -max] [worst_slack -min]]
}

proc report_corners {stage} {
  puts "$stage:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
  }
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}
set nets_before [llength [$block getNets]]

lassign [extracted_slack] setup_before hold_before
report_corners "routed, extracted"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair reads the extracted wires. Setup goes first, since hold buffers may
# only use what setup leaves.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap

# The hold margin is added to the clocks' hold uncertainty for this repair,
# which itself aims just below zero. Given a margin above zero, hold repair
# also pads endpoints that meet it narrowly, and a routed layout with one
# endpoint under the margin took hundreds of buffers.
set hold_uncertainty [sdc_hold_uncertainty]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(ECO_HOLD_MARGIN)}] [all_clocks]
repair_timing -hold -hold_margin -0.1
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# A hold buffer on a path left under the setup margin goes to its SLVT twin,
# which has the same footprint, where the hold slack behind it keeps the
# hold margin after the swap. At 833 ps two such buffers held the
# vis_in_valid path 0.5 ps short at sign-off (run 015).
set swapped_buffers 0
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(SETUP_MARGIN) \
                    -group_path_count 100 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver]} continue
    set name [get_full_name [$pin instance]]
    if {![string match hold* $name]} continue
    set master [get_property [$pin instance] ref_name]
    if {![regexp {^(BUF[A-Za-z0-9]+_ASAP7_75t_)(R|L)$} $master -> stem]} continue
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack < $::env(ECO_HOLD_MARGIN) + 5} continue
    replace_cell [$pin instance] ${stem}SL
    puts [format "eco: %s %s to %sSL, hold slack %.1f ps before" $name $master $stem $hold_slack]
    incr swapped_buffers
  }
}
puts "eco: $swapped_buffers hold buffers on setup paths swapped to SLVT"
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set added {}
set resized {}
set moved {}
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
    lappend resized "$name $master_before($name) [[$inst getMaster] getName]"
  } elseif {$location_before($name) ne [$inst getLocation]} {
    lappend moved $name
  } else {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set removed 0
foreach name [array names master_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Wires of every net on a new, resized or moved cell are taken up, and the
# router lays them again.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/9_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the changes
# ----------------------------------------------------------------------------

set layers [split $::env(SIGNAL_LAYERS) -]
if {[dict size $touched_nets] > 0} {
  detailed_route \
    -bottom_routing_layer [lindex $layers 0] \
    -top_routing_layer [lindex $layers 1] \
    -output_drc $build/9_eco_drc.rpt \
    -verbose 1
  set antennas [check_antennas -report_file $build/9_antenna.rpt]
  puts "antenna: $antennas violations"
} else {
  puts "eco: no cell changed, so nothing is routed again"
}

write_db $build/9_eco.odb
write_def $build/9_eco.def

# ----------------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------------

lassign [extracted_slack] setup_after hold_after
report_corners "eco, extracted"

set record [open $build/9_eco_record.txt w]
puts $record [format "%-26s %10s %10s" "" before after]
puts $record [format "%-26s %10.1f %10.1f" "setup slack, SS (ps)" $setup_before $setup_after]
puts $record [format "%-26s %10.1f %10.1f" "hold slack, FF (ps)" $hold_before $hold_after]
puts $record [format "%-26s %10d %10d" "nets" $nets_before [llength [$block getNets]]]
puts $record ""
puts $record "cells added: [llength $added]"
puts $record "cells resized: [llength $resized]"
puts $record "cells moved: [llength $moved]"
puts $record "cells removed: $removed"
puts $record "nets routed again: [dict size $touched_nets]"
if {[dict size $touched_nets] == 0 && $removed == 0} {
  puts $record "nothing changed: the routed database is written again as it was"
}
foreach line $added {
  puts $record "added $line"
}
foreach line $resized {
  puts $record "resized $line"
}
close $record

puts "eco: setup [format %.1f $setup_before] -> [format %.1f $setup_after] ps,\
  hold [format %.1f $hold_before] -> [format %.1f $hold_after] ps"
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  $removed removed, [dict size $touched_nets] nets routed again"
