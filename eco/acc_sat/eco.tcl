# ============================================================================
# eco.tcl  Accumulation saturation status on the release 1.1 layout
# ============================================================================

set build $::env(ECO_FLOW_BUILD)
source $::env(FLOW_SCRIPTS)/constraints.tcl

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
read_db $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc [write_layout_sdc $build/eco.sdc]
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Names in the database escape the brackets of the RTL's names.
proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_instance {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$term getNet]
}

proc register_output {name} {
  return [pin_net [find_instance $name] QN]
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}

proc extracted_slack {} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  return [list [worst_slack -max] [worst_slack -min]]
}

lassign [extracted_slack] setup_before hold_before
puts "eco: before, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# The router follows every connection made from here on.
global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set added {}
set touched [dict create]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

# A cell of the cell family given, with each pin on a net
proc new_cell {name master_name connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  foreach {pin net} $connections {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $term connect $net
    dict set ::touched [$net getName] $net
  }
  lappend ::added $inst
  return $inst
}

set cell(and2)  AND2x2_ASAP7_75t_R
set cell(and3)  AND3x1_ASAP7_75t_R
set cell(and4)  AND4x1_ASAP7_75t_R
set cell(and5)  AND5x1_ASAP7_75t_R
set cell(ao21)  AO21x1_ASAP7_75t_R
set cell(inv)   INVx1_ASAP7_75t_R
set cell(nor2)  NOR2x1_ASAP7_75t_R
set cell(oa21)  OA21x2_ASAP7_75t_R
set cell(oa31)  OA31x2_ASAP7_75t_R
set cell(or2)   OR2x2_ASAP7_75t_R
set cell(or4)   OR4x1_ASAP7_75t_R
set cell(flop)  SDFHx1_ASAP7_75t_R
set cell(scan_buffer) BUFx2_ASAP7_75t_R

# Lane flags, age 5
# The next state of the age-5 valid entry is the age-4 entry with the reset
# applied, which is the qualifier that a flag needs.
source $::env(ECO_TAPS)

set lanes 4
set flag_outputs {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set taps {}
  foreach tap $overflow_taps {
    lassign $tap tap_lane part kind net_name inverted
    if {$tap_lane != $lane} {
      continue
    }
    if {$inverted} {
      error "eco: complemented overflow taps are not handled"
    }
    lappend taps [find_net $net_name]
  }
  set valid_next [pin_net [find_instance "u_scatter.u_inflight.entry_valid\[5\]\[$lane\]\$_DFF_P_"] D]

  # The flag's cells sit at the centre of the taps' drivers, because the tap
  # arrives late on the scatter loop and the valid entry early.
  set x 0
  set y 0
  foreach net $taps {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lassign [[$term getInst] getLocation] tap_x tap_y
        incr x $tap_x
        incr y $tap_y
      }
    }
  }
  set flag_centre [list [expr {$x / [llength $taps]}] [expr {$y / [llength $taps]}]]
  set first_cell [llength $added]

  set flag_next [new_net "eco_saturated_next_$lane"]
  switch [llength $taps] {
    2 {
      new_cell "eco_flag_gate_$lane" $cell(oa21) \
        [list A1 [lindex $taps 0] A2 [lindex $taps 1] B $valid_next Y $flag_next]
    }
    3 {
      new_cell "eco_flag_gate_$lane" $cell(oa31) \
        [list A1 [lindex $taps 0] A2 [lindex $taps 1] A3 [lindex $taps 2] B1 $valid_next Y $flag_next]
    }
    4 {
      set limited [new_net "eco_limited_$lane"]
      new_cell "eco_flag_or_$lane" $cell(or4) \
        [list A [lindex $taps 0] B [lindex $taps 1] C [lindex $taps 2] D [lindex $taps 3] Y $limited]
      new_cell "eco_flag_gate_$lane" $cell(and2) [list A $limited B $valid_next Y $flag_next]
    }
    default {
      error "eco: lane $lane has [llength $taps] overflow taps"
    }
  }
  # Clock of the nearest sum register of the lane
  set sum_register {}
  foreach part {0 1} {
    for {set bit 0} {$bit < 32} {incr bit} {
      set register [find_instance "u_scatter.g_lane\[$lane\].u_lane.g_part\[$part\].part_sum\[$bit\]\$_DFF_P_"]
      lassign [$register getLocation] register_x register_y
      set distance [expr {abs($register_x - [lindex $flag_centre 0]) + abs($register_y - [lindex $flag_centre 1])}]
      if {$sum_register eq {} || $distance < $nearest} {
        set sum_register $register
        set nearest $distance
      }
    }
  }
  set flag_output [new_net "eco_saturated_n_$lane"]
  set flag($lane) [new_cell "u_scatter.g_lane\[$lane\].u_lane.saturated\$_DFF_P_" $cell(flop) \
    [list CLK [pin_net $sum_register CLK] D $flag_next QN $flag_output]]
  lappend flag_outputs $flag_output
  foreach inst [lrange $added $first_cell end] {
    set target([$inst getName]) $flag_centre
  }
}

# Status register on the free clock
set free_clock_register [find_instance "u_config.u_request_sync.second_stage\$_DFF_P_"]
set test_mode_port [$block findBTerm test_mode]
set test_mode [$test_mode_port getNet]
foreach term [$test_mode getITerms] {
  if {[[$term getMTerm] getName] eq "A" && [string match "BUF*" [[[$term getInst] getMaster] getName]]} {
    set test_mode [pin_net [$term getInst] Y]
  }
}

set not_reset [new_net eco_not_reset]
new_cell eco_not_reset_gate $cell(or2) \
  [list A [register_output "u_core_reset.late_stage\$_DFF_P_"] B $test_mode Y $not_reset]

set no_flag [new_net eco_no_flag]
new_cell eco_no_flag_gate $cell(and4) \
  [list A [lindex $flag_outputs 0] B [lindex $flag_outputs 1] C [lindex $flag_outputs 2] D [lindex $flag_outputs 3] Y $no_flag]
set any_flag [new_net eco_any_flag]
new_cell eco_any_flag_gate $cell(inv) [list A $no_flag Y $any_flag]

set status_output [new_net eco_saturated_status_n]
set status_kept [new_net eco_saturated_kept]
set status_next [new_net eco_saturated_status_next]
set clear [new_net eco_clear_saturated]
new_cell eco_status_keep_gate $cell(nor2) [list A $status_output B $clear Y $status_kept]
new_cell eco_status_next_gate $cell(oa21) [list A1 $status_kept A2 $any_flag B $not_reset Y $status_next]
set status [new_cell "u_config.saturated_status\$_DFF_P_" $cell(flop) \
  [list CLK [pin_net $free_clock_register CLK] D $status_next QN $status_output]]

# Register decode
# A decided access on a listed address with bit 2 clear: ID, CTRL or STATUS.
# The stage register holds 1 while an access is decided.
set stage_0_n [register_output "u_config.stage\[0\]\$_DFFE_PP_"]
set stage_1 [new_net eco_stage_1]
new_cell eco_stage_1_gate $cell(inv) [list A [register_output "u_config.stage\[1\]\$_DFFE_PP_"] Y $stage_1]
set deciding [new_net eco_deciding]
new_cell eco_deciding_gate $cell(nor2) [list A $stage_0_n B $stage_1 Y $deciding]

for {set bit 0} {$bit < 12} {incr bit} {
  set address_n($bit) [register_output "u_config.captured_address\[$bit\]\$_DFFE_PP_"]
}
set listed_low [new_net eco_listed_low]
new_cell eco_listed_low_gate $cell(and5) \
  [list A $address_n(3) B $address_n(4) C $address_n(5) D $address_n(6) E $address_n(7) Y $listed_low]
set listed_high [new_net eco_listed_high]
new_cell eco_listed_high_gate $cell(and4) \
  [list A $address_n(8) B $address_n(9) C $address_n(10) D $address_n(11) Y $listed_high]
set low_access [new_net eco_low_access]
new_cell eco_low_access_gate $cell(and4) \
  [list A $deciding B $listed_low C $listed_high D $address_n(2) Y $low_access]

set address_0 [new_net eco_address_0]
new_cell eco_address_0_gate $cell(inv) [list A $address_n(0) Y $address_0]
set address_1 [new_net eco_address_1]
new_cell eco_address_1_gate $cell(inv) [list A $address_n(1) Y $address_1]
set write_n [register_output "u_config.captured_write\$_DFFE_PP_"]
set write [new_net eco_write]
new_cell eco_write_gate $cell(inv) [list A $write_n Y $write]

# Clear: an accepted CTRL write with bit 3 set. CTRL refuses a write only
# when it asks for an unload while a transfer is busy.
set data_3 [new_net eco_data_3]
new_cell eco_data_3_gate $cell(inv) [list A [register_output "u_config.captured_data\[3\]\$_DFFE_PP_"] Y $data_3]
set accepted [new_net eco_ctrl_accepted]
new_cell eco_ctrl_accepted_gate $cell(or2) \
  [list A [register_output "u_config.captured_data\[1\]\$_DFFE_PP_"] B [register_output "u_config.busy_status\$_DFF_P_"] Y $accepted]
set ctrl_write [new_net eco_ctrl_write]
new_cell eco_ctrl_write_gate $cell(and3) [list A $low_access B $write C $address_0 Y $ctrl_write]
new_cell eco_clear_gate $cell(and4) [list A $ctrl_write B $address_n(1) C $data_3 D $accepted Y $clear]

# Reads of STATUS and ID
set status_read [new_net eco_status_read]
new_cell eco_status_read_gate $cell(and4) [list A $low_access B $write_n C $address_n(0) D $address_1 Y $status_read]
set id_read [new_net eco_id_read]
new_cell eco_id_read_gate $cell(and4) [list A $low_access B $write_n C $address_n(0) D $address_n(1) Y $id_read]
set id_read_n [new_net eco_id_read_n]
new_cell eco_id_read_n_gate $cell(inv) [list A $id_read Y $id_read_n]
set status_value [new_net eco_saturated_status]
new_cell eco_status_value_gate $cell(inv) [list A $status_output Y $status_value]

# Response bits 3 (ACC_SAT), 8 and 9 (version 2): a gate between each
# register and its present input logic
proc insert_at_input {bit cell_name pins} {
  set inst [find_instance "u_config.response_data\[$bit\]\$_DFFE_PP_"]
  set term [$inst findITerm D]
  set present [$term getNet]
  $term disconnect
  dict set ::touched [$present getName] $present
  set next [new_net "eco_response_${bit}_next"]
  $term connect $next
  set connections [list Y $next]
  foreach {pin net} $pins {
    lappend connections $pin [expr {$net eq "present" ? $present : $net}]
  }
  new_cell "eco_response_${bit}_gate" $cell_name $connections
}

insert_at_input 3 $cell(ao21) [list A1 $status_read A2 $status_value B present]
insert_at_input 8 $cell(and2) [list A present B $id_read_n]
insert_at_input 9 $cell(or2) [list A present B $id_read]

global_connect
puts "eco: [llength $added] cells added"
write_db $build/1_cells.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every new cell starts at the centre of the cells that it connects to (the
# flags at their taps), and the legalizer moves it into the nearest free
# sites. The 1.1 cells are firm meanwhile, so nothing else moves. The
# fillers come out first and go back after the scan links are placed.
remove_fillers

# The centre of the cells that drive a new cell's inputs and of those that
# its output drives. Clock and scan pins don't count, since their nets span
# many cells.
proc connected_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      if {[$term isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_new {insts} {
  set firm {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend firm $inst
    }
  }

  # Cells whose every neighbour is new are placed after those neighbours.
  set unplaced $insts
  while {[llength $unplaced] > 0} {
    set waiting {}
    foreach inst $unplaced {
      if {[info exists ::target([$inst getName])]} {
        set centre $::target([$inst getName])
      } else {
        set centre [connected_centre $inst]
      }
      if {$centre eq {}} {
        lappend waiting $inst
        continue
      }
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
      error "eco: [llength $waiting] cells have no placed neighbour"
    }
    set unplaced $waiting
  }

  detailed_placement
  foreach inst $firm {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved 0
  set removed 0
  foreach name [array names ::location_before] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      incr removed
    } elseif {[$inst getLocation] ne $::location_before($name)} {
      incr moved
    }
  }
  if {$moved > 0 || $removed > 0} {
    error "eco: placement moved $moved and removed $removed cells of the start database"
  }

  foreach inst $insts {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %-48s %-22s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

place_new $added
write_db $build/2_place.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each flop's scan input is traced back, through the buffers and inverters
# that repair put on some links, to the flop or scan input port that drives
# it, and the chains follow from their ports. Each new flop goes in where it
# lengthens a chain of the core clock least.
proc scan_source {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq {}} {
      error "eco: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "eco: scan input [[$term getInst] getName] is driven through [$inst getName]"
    }
    set net [pin_net $inst A]
  }
  error "eco: scan input [[$term getInst] getName] is more than 8 cells from its source"
}

proc trace_chains {} {
  global successor
  array unset successor
  foreach inst [$::block getInsts] {
    set term [$inst findITerm SI]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set source [scan_source $term]
    if {[info exists successor($source)]} {
      error "eco: $source drives two scan inputs"
    }
    set successor($source) $term
  }
}

proc chain_from {port} {
  global successor
  set flops {}
  set links {}
  set source $port
  while {[info exists successor($source)]} {
    set term $successor($source)
    lappend links $term
    set source [$term getInst]
    lappend flops $source
  }
  return [list $flops $links]
}

trace_chains
set chains_file [open $::env(ECO_CHAINS_IN)]
set chain_lines [split [string trim [read $chains_file]] "\n"]
close $chains_file

foreach line $chain_lines {
  lassign $line word chain clock length first last
  lassign [chain_from "scan_in\[$chain\]"] flops links
  if {[llength $flops] != $length} {
    error "eco: chain $chain traces [llength $flops] flops, the record lists $length"
  }
  set chain_clock($chain) $clock
  set chain_flops($chain) $flops
  set chain_links($chain) $links
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set stitched {}
set first_link_cell [llength $added]
set successors {}
set new_flops {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend new_flops flag_$lane $flag($lane)
}
lappend new_flops status $status
foreach {label flop} $new_flops {
  set best {}
  foreach chain [lsort -integer [array names chain_flops]] {
    if {$chain_clock($chain) ne $::env(CORE_CLOCK_PORT)} {
      continue
    }
    set flops $chain_flops($chain)
    for {set at 1} {$at < [llength $flops]} {incr at} {
      set before [lindex $flops [expr {$at - 1}]]
      set after [lindex $flops $at]
      set detour [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
      if {$best eq {} || $detour < [lindex $best 0]} {
        set best [list $detour $chain $at]
      }
    }
  }
  lassign $best detour chain at
  set before [lindex $chain_flops($chain) [expr {$at - 1}]]
  set link [lindex $chain_links($chain) $at]
  set scan_net [$link getNet]
  $link disconnect
  dict set touched [$scan_net getName] $scan_net

  # A buffer on each link into and out of the new flop, since the flops
  # beside it in the chain are a few microns away and the links would
  # otherwise hold by a few picoseconds
  set link_in [new_net "eco_chain_into_$label"]
  set link_out [new_net "eco_chain_from_$label"]
  new_cell "eco_chain_into_${label}_buffer" $cell(scan_buffer) [list A $scan_net Y $link_in]
  new_cell "eco_chain_from_${label}_buffer" $cell(scan_buffer) [list A [pin_net $flop QN] Y $link_out]
  $link connect $link_out
  lappend successors $link
  foreach {pin net} [list SI $link_in SE [pin_net $before SE]] {
    [$flop findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  set chain_flops($chain) [linsert $chain_flops($chain) $at $flop]
  set chain_links($chain) [linsert $chain_links($chain) $at [$flop findITerm SI]]
  lappend stitched "[$flop getName] chain $chain after [$before getName], detour [format %.1f [expr {$detour / 1000.0}]] um"
}

place_new [lrange $added $first_link_cell end]

trace_chains
set chains_file [open $build/scan_chains.txt w]
foreach line $chain_lines {
  lassign $line word chain clock length first last
  lassign [chain_from "scan_in\[$chain\]"] flops links
  puts $chains_file [list chain $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chains_file
foreach line $stitched {
  puts "eco: scan $line"
}
write_db $build/3_scan.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Wires of every net that gained or lost a pin are taken up, and the router
# lays them again. The fillers go back first.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route \
  -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] \
  -output_drc $build/eco_drc.rpt \
  -verbose 1
set antennas [check_antennas -report_file $build/eco_antenna.rpt]
puts "antenna: $antennas violations"
write_db $build/4_route.odb

# ----------------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------------

lassign [extracted_slack] setup_after hold_after
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}

# New paths: into every new register, into the response bits whose input
# changed, and into the scan inputs that now follow a new flop
set new_registers [concat [lmap lane {0 1 2 3} {$flag($lane) getName}] [list [$status getName]] \
  [lmap bit {3 8 9} {db_name "u_config.response_data\[$bit\]\$_DFFE_PP_"}]]
set new_endpoints [concat [get_pins -of_objects [get_cells $new_registers] -filter "direction == input"] \
  [lmap link $successors {get_pins "[[$link getInst] getName]/SI"}]]
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "new paths, $corner corner, $delay delay:"
    report_checks -path_delay $delay -scenes $corner -to $new_endpoints -group_path_count 20 -format end
  }
}

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------

# The new paths are judged on the extracted wires: setup at zero or more,
# and hold at the ECO's hold margin or more. Where one misses, timing repair
# runs with every release 1.1 cell and net untouchable, so that it can only
# size and buffer the ECO's own, and its cells are placed and routed as the
# others were.
proc new_path_slack {endpoints} {
  set setup {}
  set hold {}
  foreach pin $endpoints {
    lappend setup [get_property $pin slack_max]
    lappend hold [get_property $pin slack_min]
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

lassign [new_path_slack $new_endpoints] new_setup new_hold
puts "eco: new paths, setup [format %.1f $new_setup] ps, hold [format %.1f $new_hold] ps"
if {$new_setup < 0 || $new_hold < $::env(ECO_HOLD_MARGIN)} {
  foreach inst [$block getInsts] {
    if {[info exists location_before([$inst getName])]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }

  global_route -start_incremental
  remove_fillers
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  set hold_uncertainty [sdc_hold_uncertainty]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(ECO_HOLD_MARGIN)}] [all_clocks]
  repair_timing -hold -hold_margin -0.1
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  set repaired {}
  foreach inst [$block getInsts] {
    if {![info exists location_before([$inst getName])] && [lsearch -exact $added $inst] < 0
        && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend repaired $inst
    }
  }
  place_new $repaired
  set added [concat $added $repaired]
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach inst $added {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build/eco_repair_congestion.rpt
  detailed_route \
    -bottom_routing_layer [lindex $layers 0] \
    -top_routing_layer [lindex $layers 1] \
    -output_drc $build/eco_repair_drc.rpt \
    -verbose 1

  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  lassign [extracted_slack] setup_after hold_after
  lassign [new_path_slack $new_endpoints] new_setup new_hold
  puts "eco: [llength $repaired] cells from repair, new paths now setup [format %.1f $new_setup] ps,\
    hold [format %.1f $new_hold] ps"
  if {$new_setup < 0 || $new_hold < 0} {
    error "eco: repair left the new paths at setup $new_setup ps and hold $new_hold ps"
  }
} else {
  puts "eco: the new paths meet setup and the hold margin of $::env(ECO_HOLD_MARGIN) ps, so nothing is repaired"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set moved 0
set removed 0
set resized 0
foreach name [array names location_before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[$inst getLocation] ne $location_before($name)} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master_before($name)} {
    incr resized
  }
}

set record [open $build/eco_record.txt w]
puts $record [format "%-26s %10s %10s" "" before after]
puts $record [format "%-26s %10.1f %10.1f" "setup slack, SS (ps)" $setup_before $setup_after]
puts $record [format "%-26s %10.1f %10.1f" "hold slack, FF (ps)" $hold_before $hold_after]
puts $record ""
puts $record "cells added: [llength $added]"
puts $record "cells moved: $moved"
puts $record "cells resized: $resized"
puts $record "cells removed: $removed"
puts $record "nets routed again: [dict size $touched]"
puts $record [format "new paths: setup %.1f ps, hold %.1f ps" $new_setup $new_hold]
foreach inst $added {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $stitched {
  puts $record "scan $line"
}
close $record

puts "eco: setup [format %.1f $setup_before] -> [format %.1f $setup_after] ps,\
  hold [format %.1f $hold_before] -> [format %.1f $hold_after] ps"
puts "eco: [llength $added] cells added, $moved moved, $removed removed, [dict size $touched] nets routed again"
