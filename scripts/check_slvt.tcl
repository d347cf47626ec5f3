# ============================================================================
# check_slvt.tcl  SLVT share of cells and utilization
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set slvt_limit_percent 25.0

set block [read_layout]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

# Logic cells are the standard cells with signal pins. Taps count towards
# the area only, and fillers and decaps towards neither.
set counts [dict create L 0 R 0 SL 0]
set logic_cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    incr taps
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
    error "check_slvt: no threshold in the cell name [$master getName]"
  }
  dict incr counts $threshold
  incr logic_cells
}

set failures 0
if {$logic_cells == 0} {
  puts "FAIL no logic cells in $::env(CHECK_LAYOUT_DEF)"
  incr failures
} else {
  foreach threshold {L R SL} {
    puts [format "cells %-2s %7d  %6.2f%%" $threshold [dict get $counts $threshold] \
      [expr {100.0 * [dict get $counts $threshold] / $logic_cells}]]
  }
  set share [expr {100.0 * [dict get $counts SL] / $logic_cells}]
  set text [format "SLVT on %.2f%% of %d logic cells, limit %.0f%% (%d taps not counted)" \
    $share $logic_cells $slvt_limit_percent $taps]
  if {$share <= $slvt_limit_percent} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Counted as the floorplan counts it, standard cells, taps and macro
# footprints over the core, which is the die less the flow's margin. The
# outline was sized for the starting figure, and the growth since then is
# the buffers, resizing and tree that layout added.
set die [$block getDieArea]
set margin $::env(DIE_MARGIN)
set core_width [expr {[$die dx] / double($dbu) - 2 * $margin}]
set core_height [expr {[$die dy] / double($dbu) - 2 * $margin}]
if {$core_width <= 0 || $core_height <= 0} {
  puts "FAIL no core inside the die of $::env(CHECK_LAYOUT_DEF)"
  incr failures
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "utilization %.2f%% of the %.2f x %.2f um core (standard cells %.0f um2, macros %.0f um2),\
    started at %s%%, %+.2f points since" $utilization $core_width $core_height $cell_area $macro_area \
    $::env(CORE_UTILIZATION) [expr {$utilization - $::env(CORE_UTILIZATION)}]]
}

if {$failures == 0} {
  puts "SLVT PASS"
} else {
  puts "SLVT FAIL: $failures failures"
  exit 1
}
