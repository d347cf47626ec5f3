# ============================================================================
# check_bank_path.tcl  Gather read path of every bank, floorplan record
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set cycle_limit 5
set banks_expected $::env(CHECK_BANKS)

set block [read_layout]
read_timing $block
set dbu [$block getDbUnitsPerMicron]

# Worst setup slack in ps over the paths of one hop, or empty without a path,
# and the cells at the given end of those paths. Paths into a flop's scan
# input are chain hops, not reads, so they are left out.
proc hop {from to side} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return [list "" {}]
  }
  set worst ""
  set cells {}
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 2000 \
    -endpoint_path_count 16 -unique_paths_to_endpoint]
  foreach path $paths {
    set end [get_property $path endpoint]
    if {![$end is_top_level_port] && [get_property $end lib_pin_name] eq "SI"} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set pin [get_property $path [expr {$side eq "start" ? "startpoint" : "endpoint"}]]
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] [$pin instance]
    }
  }
  list $worst [dict values $cells]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Manhattan distance from a point to the mean centre of some cells, or empty
# without cells.
proc distance_to {point cells} {
  if {[llength $cells] == 0} {
    return ""
  }
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign [centre [sta::sta_to_db_inst $cell]] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set count [llength $cells]
  expr {abs([lindex $point 0] - $x / $count) + abs([lindex $point 1] - $y / $count)}
}

# ----------------------------------------------------------------------------
# Hops
# ----------------------------------------------------------------------------

# A gather read goes from the lane request register to the bank-side request
# register at the macro face, through the macro, to the bank-side read
# register and back to the lane data register, bits 0 to 255 of read_data
# (the scatter lanes own the rest). Each hop is one path between clocked
# elements, so a read with a path on every hop takes one cycle a hop. A stage
# added to the read path shows as a hop without a path.
set lane_requests [get_cells -quiet u_gather.u_footprint.request_*]
set lane_data {}
foreach cell [get_cells -quiet u_crossbar.read_data*] {
  if {[regexp {^u_crossbar\.read_data\[(\d+)\]} [get_full_name $cell] -> bit] && $bit < 256} {
    lappend lane_data $cell
  }
}
set hops {request macro_in macro_out return}

# The farthest bank is the one whose read runs farthest: from the macro out
# to the request registers of the lane that reads it and back from that
# lane's data registers, each leg to the registers' mean centre. The core's
# centre is no measure of that, since the lanes sit beside the bands that
# they serve (doc/spec.rst, section 8.3).
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank} [$inst getName] -> bank]} continue
  set macro_centre [centre $inst]

  set prefix u_crossbar.g_bank?$bank?.u_bank
  set requests [get_cells -quiet [list $prefix.bank_valid* $prefix.bank_write* $prefix.bank_address*]]
  set macro_inputs [get_pins -quiet [list $prefix.u_sram.u_macro/addr_in* $prefix.u_sram.u_macro/ce_in \
    $prefix.u_sram.u_macro/we_in]]
  set macro [get_cells -quiet $prefix.u_sram.u_macro]
  set reads [get_cells -quiet $prefix.read_data*]

  lassign [hop $lane_requests $requests start] request_slack lane_starts
  lassign [hop $requests $macro_inputs end] macro_in_slack -
  lassign [hop $macro $reads end] macro_out_slack -
  lassign [hop $reads $lane_data end] return_slack lane_ends
  set out [distance_to $macro_centre $lane_starts]
  set back [distance_to $macro_centre $lane_ends]
  set total [expr {$out ne "" && $back ne "" ? $out + $back : ""}]

  lappend rows [dict create bank $bank centre $macro_centre orient [$inst getOrient] out $out back $back \
    total $total slacks [list $request_slack $macro_in_slack $macro_out_slack $return_slack]]
}
set rows [lsort -integer -index 1 $rows]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

proc figure {value format} {
  if {$value eq ""} {
    return none
  }
  format $format $value
}

set failures 0
set slow_banks {}
set least ""
set farthest ""
foreach row $rows {
  set slacks [dict get $row slacks]
  set cycles [llength [lsearch -all -not -exact $slacks ""]]
  set worst ""
  foreach slack $slacks {
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  dict set row cycles $cycles
  dict set row worst $worst
  set bank [dict get $row bank]

  if {$cycles != [llength $hops]} {
    set missing [lmap index [lsearch -all -exact $slacks ""] { lindex $hops $index }]
    puts "FAIL bank $bank: no path on the $missing hop, so the read does not take one cycle a hop"
    lappend slow_banks $bank
    incr failures
  }
  if {$worst ne "" && $worst < 0} {
    puts [format "FAIL bank %s: setup slack %.1f ps on its read path" $bank $worst]
    incr failures
  }
  if {$worst ne "" && ($least eq "" || $worst < [dict get $least worst])} {
    set least $row
  }
  if {[dict get $row total] ne "" && ($farthest eq "" || [dict get $row total] > [dict get $farthest total])} {
    set farthest $row
  }
  lset rows [lsearch -exact -index 1 $rows $bank] $row
}

if {[llength $rows] != $banks_expected} {
  puts "FAIL [llength $rows] bank macros found, $banks_expected expected"
  incr failures
}

# ----------------------------------------------------------------------------
# Floorplan record
# ----------------------------------------------------------------------------

set record [open $::env(FLOORPLAN_RECORD) w]
puts $record "# Bank macro centres and gather read distance (um), read path setup slack (ps) at the slow corner"
puts $record "# layout $::env(CHECK_LAYOUT_DEF), clocks $::clock_note, parasitics $::parasitics_note"
puts $record "# out_um and back_um run from the macro centre to its lane's request and data registers"
puts $record [format "%-4s %9s %9s %-6s %8s %8s %8s %9s %9s %9s %9s %9s %6s" \
  bank x_um y_um orient out_um back_um read_um request macro_in macro_out return worst cycles]
foreach row $rows {
  dict with row {
    puts $record [format "%-4s %9.2f %9.2f %-6s %8s %8s %8s %9s %9s %9s %9s %9s %6s" $bank {*}$centre $orient \
      [figure $out %.1f] [figure $back %.1f] [figure $total %.1f] \
      {*}[lmap slack [concat $slacks [list $worst]] { figure $slack %.1f }] \
      [expr {$cycles == [llength $hops] ? $cycles : "?"}]]
  }
}

# Every bank's read is judged, and the bank with the least slack gives the
# figure, since a nearer bank can be slower than the farthest one.
if {$least eq ""} {
  set line "bank reads: no bank has a timed read path"
  puts $record "# $line"
  puts "FAIL $line"
  incr failures
} else {
  if {[llength $slow_banks] == 0} {
    set count "every bank in [llength $hops] cycles (limit $cycle_limit)"
  } else {
    set count "[llength $slow_banks] of [llength $rows] banks without one cycle a hop ([join $slow_banks {, }])"
  }
  if {$farthest eq ""} {
    set far "no bank with a path on both end hops to measure"
  } else {
    set far [format "farthest bank %s (%.1f um out and back) at %.1f ps" [dict get $farthest bank] \
      [dict get $farthest total] [dict get $farthest worst]]
  }
  set line [format "bank reads: %s, least setup slack %.1f ps at bank %s, %s" $count [dict get $least worst] \
    [dict get $least bank] $far]
  puts $record "# $line"
  if {$failures == 0} {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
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
