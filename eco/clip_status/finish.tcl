# ============================================================================
# finish.tcl  ECO database, netlist and its own paths
# ============================================================================

set build $::env(ECO_FLOW_BUILD)
source $::env(ECO_SCRIPTS)/gate_library.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $build/3_splice.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The DEF lists the supply pins first, and the abstract follows the order in
# the database, so they are made again after the signal pins, as the base's
# power grid stage made them. The abstract then differs from the base's only
# where the layout does.
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  set signal [$term getSigType]
  set direction [$term getIoType]
  set pins {}
  foreach pin [$term getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$pin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $term
  set term [odb::dbBTerm_create $net $name]
  $term setSigType $signal
  $term setIoType $direction
  $term setSpecial
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $term]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

set antennas [check_antennas -report_file $build/antenna.rpt]
puts "antenna: $antennas violations"

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The spare flops sit behind clock gates held open, so the libraries are
# read without the gates' conditional arcs.
define_corners slow fast
set folder $build/liberty
foreach corner {slow fast} libraries [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  foreach library $libraries {
    read_liberty -corner $corner [open_gate_library $library $folder]
  }
}
file delete -force $folder

read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}

# ECO paths: into the new registers and the two response bits
set endpoints {}
foreach name [list spare_grid41_flop_0 spare_registers_b_flop_0 \
    "u_config.response_data\\\[4\\\]\$_DFFE_PP_" "u_config.response_data\\\[8\\\]\$_DFFE_PP_"] {
  lappend endpoints [get_pins $name/D]
}

# The unload order's refusal and held-back load request end at several
# registers each
set through [get_pins {spare_grid41_inv_0/Y spare_grid26_and4_0/Y}]
foreach delay {max min} corner {slow fast} {
  puts "eco paths, $corner corner, $delay delay:"
  report_checks -path_delay $delay -scenes $corner -to $endpoints -group_path_count 4 -format end
  report_checks -path_delay $delay -scenes $corner -to $endpoints -fields {slew cap fanout}
  foreach pin $through {
    report_checks -path_delay $delay -scenes $corner -through $pin -fields {slew cap fanout}
  }
}
foreach delay {max min} corner {slow fast} {
  set slacks {}
  foreach pin [concat $endpoints $through] {
    lappend slacks [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  }
  puts [format "eco: %s at %s, least ECO path slack %.1f ps" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $corner [tcl::mathfunc::min {*}$slacks]]
}
