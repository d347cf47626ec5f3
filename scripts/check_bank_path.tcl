# ============================================================================
# check_bank_path.tcl  Bank read path stages, slack and floorplan record
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set cycle_limit 5
set banks_expected $::env(CHECK_BANKS)

set block [read_layout]
read_timing $block
set dbu [$block getDbUnitsPerMicron]

# Worst setup slack in ps over the paths from one group to the other, or
# empty when no path joins them.
proc worst_slack {from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return ""
  }
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A read goes from the lane request register to the bank-side request
# register at the macro face, through the macro, to the bank-side read
# register and back to the lane data register. Each hop is one path between
# clocked elements, so a read that has a path on every hop takes one cycle
# a hop. A stage added to the read path shows as a hop without a path.
set lane_requests [get_cells -quiet {u_gather.u_footprint.request_* u_scatter.u_footprint.request_*}]
set lane_data [get_cells -quiet u_crossbar.read_data*]
set hops {request macro_in macro_out return}

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank} [$inst getName] -> bank]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]

  set prefix u_crossbar.g_bank?$bank?.u_bank
  set requests [get_cells -quiet [list $prefix.bank_valid* $prefix.bank_write* $prefix.bank_address*]]
  set macro_inputs [get_pins -quiet [list $prefix.u_sram.u_macro/addr_in* $prefix.u_sram.u_macro/ce_in \
    $prefix.u_sram.u_macro/we_in]]
  set macro [get_cells -quiet $prefix.u_sram.u_macro]
  set reads [get_cells -quiet $prefix.read_data*]

  set slacks [list \
    [worst_slack $lane_requests $requests] \
    [worst_slack $requests $macro_inputs] \
    [worst_slack $macro $reads] \
    [worst_slack $reads $lane_data]]
  lappend rows [list $bank [$inst getName] [format %.2f $x] [format %.2f $y] [$inst getOrient] \
    [format %.2f $distance] $slacks]
}
set rows [lsort -integer -index 0 $rows]

# ----------------------------------------------------------------------------
# Floorplan record
# ----------------------------------------------------------------------------

set record [open $::env(FLOORPLAN_RECORD) w]
puts $record "# Bank macro centres (um) and read path setup slack (ps) at the slow corner"
puts $record "# layout $::env(CHECK_LAYOUT_DEF), clocks $::clock_note, parasitics $::parasitics_note"
puts $record [format "%-4s %9s %9s %-6s %9s %9s %9s %9s %9s %9s %6s" \
  bank x_um y_um orient centre_um request macro_in macro_out return worst cycles]

set failures 0
set worst_bank ""
set farthest_bank ""
foreach row $rows {
  lassign $row bank name x y orient distance slacks
  set found [lsearch -all -not -exact $slacks ""]
  set cycles [llength $found]
  set worst ""
  foreach slack $slacks {
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts $record [format "%-4s %9s %9s %-6s %9s %9s %9s %9s %9s %9s %6s" $bank $x $y $orient $distance \
    {*}[lmap slack [concat $slacks [list $worst]] { expr {$slack eq "" ? "none" : [format %.1f $slack]} }] \
    [expr {$cycles == [llength $hops] ? $cycles : "?"}]]

  if {$cycles != [llength $hops]} {
    set missing [lmap index [lsearch -all -exact $slacks ""] { lindex $hops $index }]
    puts "FAIL bank $bank: no path on the $missing hop, so the read does not take one cycle a hop"
    incr failures
  }
  if {$worst ne "" && ($worst_bank eq "" || $worst < [lindex $worst_bank 1])} {
    set worst_bank [list $bank $worst $cycles $distance]
  }
  if {$farthest_bank eq "" || $distance > [lindex $farthest_bank 3]} {
    set farthest_bank [list $bank $worst $cycles $distance]
  }
}

if {[llength $rows] != $banks_expected} {
  puts "FAIL [llength $rows] bank macros found, $banks_expected expected"
  incr failures
}

# The farthest bank is the one farthest from the centre, and the bank with
# the least slack is judged as well, since it may lie nearer.
foreach {label entry} [list "farthest bank" $farthest_bank "least-slack bank" $worst_bank] {
  if {$entry eq ""} {
    puts "FAIL no $label: no bank has a timed read path"
    incr failures
    continue
  }
  lassign $entry bank worst cycles distance
  if {$cycles == [llength $hops]} {
    set count "$cycles cycles (limit $cycle_limit)"
  } else {
    set count "cycle count unknown, a hop without a path"
  }
  set line [format "%s %s, %.1f um from the centre: %s, worst setup slack %.1f ps" \
    $label $bank $distance $count $worst]
  puts $record "# $line"
  if {$cycles == [llength $hops] && $cycles <= $cycle_limit && $worst >= 0} {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr failures
  }
}
close $record
puts "record: $::env(FLOORPLAN_RECORD)"

if {$failures == 0} {
  puts "BANK PATH PASS"
} else {
  puts "BANK PATH FAIL: $failures failures"
  exit 1
}
