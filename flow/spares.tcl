# ============================================================================
# spares.tcl  Spare cell clusters for metal-only changes
# ============================================================================

set build $::env(FLOW_BUILD)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_db $build/4_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster make-up
# ----------------------------------------------------------------------------

set makeup {}
set file [open $::env(SPARE_CELLS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields kind master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || ![string is integer -strict $count]} {
    error "spares: bad line in $::env(SPARE_CELLS): $line"
  }
  set high [lrange $fields 3 end]
  if {$high eq "-"} {
    set high {}
  }
  lappend makeup [list $kind $master $count $high]
}
foreach kind {flop gate tiehi tielo} {
  if {[lsearch -index 0 $makeup $kind] < 0} {
    error "spares: $::env(SPARE_CELLS) has no $kind"
  }
}

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

# The area between the macro bands is the core less the two band keep-outs.
set core [$block getCoreArea]
set area_low_x [$core xMin]
set area_high_x [$core xMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$core xMin]} {
    set area_low_x [expr {max($area_low_x, [$box xMax])}]
  } elseif {[$box xMax] >= [$core xMax]} {
    set area_high_x [expr {min($area_high_x, [$box xMin])}]
  }
}
set area_low_y [$core yMin]
set area_high_y [$core yMax]
puts [format "spares: standard-cell area x %.2f to %.2f um, y %.2f to %.2f um" \
  [expr {$area_low_x / double($dbu)}] [expr {$area_high_x / double($dbu)}] \
  [expr {$area_low_y / double($dbu)}] [expr {$area_high_y / double($dbu)}]]

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# A checkerboard of pitch R puts every point within R (Manhattan) of a
# cluster, since the diamonds of radius R round its points tile the plane.
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set sites {}
set index 0
for {set row 0} {$area_low_y + ($row - 1) * $reach < $area_high_y} {incr row} {
  for {set column 0} {$area_low_x + ($column - 1) * $reach < $area_high_x} {incr column} {
    if {($row + $column) % 2} continue
    set x [expr {min(max($area_low_x + $column * $reach, $area_low_x + $reach / 4), $area_high_x - $reach / 4)}]
    set y [expr {min(max($area_low_y + $row * $reach, $area_low_y + $reach / 4), $area_high_y - $reach / 4)}]
    lappend sites [list [format grid%02d $index] $x $y $::env(CORE_CLOCK_PORT)]
    incr index
  }
}

# Centre of the cells whose names match a pattern, with escapes removed
proc cells_centre {block pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "spares: no cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Two clusters side by side beside the register block and each scatter
# lane, where release 1.2's change needed its cells, and one on reg_clk
# beside the register port.
set pair_step [expr {round(8.0 * $dbu)}]
lassign [cells_centre $block $::env(SPARE_REGISTER_BLOCK)] x y count
lappend sites [list registers_a [expr {$x - $pair_step / 2}] $y $::env(CORE_CLOCK_PORT)]
lappend sites [list registers_b [expr {$x + $pair_step / 2}] $y $::env(CORE_CLOCK_PORT)]
for {set lane 0} {$lane < $::env(SPARE_LANES)} {incr lane} {
  lassign [cells_centre $block [string map [list %LANE% $lane] $::env(SPARE_LANE)]] x y count
  lappend sites [list lane${lane}_a [expr {$x - $pair_step / 2}] $y $::env(CORE_CLOCK_PORT)]
  lappend sites [list lane${lane}_b [expr {$x + $pair_step / 2}] $y $::env(CORE_CLOCK_PORT)]
}
lassign [cells_centre $block $::env(SPARE_REGISTER_PORT)] x y count
lappend sites [list port $x $y $::env(REGISTER_CLOCK_PORT)]

# ----------------------------------------------------------------------------
# Free row sites
# ----------------------------------------------------------------------------

# Rows by their lower edge. Rows under the M8 straps were removed at the
# floorplan, so a cluster that needs three rows in a row skips those gaps.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# Fixed boxes (taps, macros and clusters already placed) by row
array set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend fixed($y) [list [$box xMin] [$box xMax]]
  }
}

proc span_free {y low high} {
  global fixed
  if {![info exists fixed($y)]} {
    return 1
  }
  foreach span $fixed($y) {
    if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
      return 0
    }
  }
  return 1
}

# Cells of one cluster, widest first, dealt into three rows of about equal
# width
set cells {}
foreach entry $makeup {
  lassign $entry kind master count high
  for {set number 0} {$number < $count} {incr number} {
    lappend cells [list $kind $number $master [$master getWidth]]
  }
}
set cells [lsort -integer -decreasing -index 3 $cells]
set stack_rows 3
set stack {}
set widths {}
for {set line 0} {$line < $stack_rows} {incr line} {
  lappend stack {}
  lappend widths 0
}
foreach cell $cells {
  set narrowest 0
  for {set line 1} {$line < $stack_rows} {incr line} {
    if {[lindex $widths $line] < [lindex $widths $narrowest]} {
      set narrowest $line
    }
  }
  lset stack $narrowest [concat [lindex $stack $narrowest] [list $cell]]
  lset widths $narrowest [expr {[lindex $widths $narrowest] + [lindex $cell 3]}]
}
set stack_width 0
foreach width $widths {
  set stack_width [expr {max($stack_width, $width)}]
}

# The nearest free place of a cluster's stack to a point: a run of
# consecutive rows, each free over the stack's width, inside the area.
proc find_place {x y} {
  global rows row_height site_width stack_rows stack_width area_low_x area_high_x
  set best {}
  set best_distance inf
  for {set first 0} {$first + $stack_rows <= [llength $rows]} {incr first} {
    set low_y [lindex $rows $first 0]
    set run [lrange $rows $first [expr {$first + $stack_rows - 1}]]
    if {[lindex $run end 0] - $low_y != ($stack_rows - 1) * $row_height} continue
    set dy [expr {abs($low_y + $stack_rows * $row_height / 2 - $y)}]
    if {$dy >= $best_distance} continue
    set origin_x [lindex [[lindex $run 0 1] getOrigin] 0]
    set start [expr {$origin_x + round(($x - $stack_width / 2 - $origin_x) / double($site_width)) * $site_width}]
    for {set step 0} {$step < 2000} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      set low [expr {$start + $offset}]
      set high [expr {$low + $stack_width}]
      set distance [expr {$dy + abs($offset)}]
      if {$distance >= $best_distance} break
      if {$low < $area_low_x || $high > $area_high_x} continue
      set free 1
      foreach entry $run {
        set row [lindex $entry 1]
        set box [$row getBBox]
        if {$low < [$box xMin] || $high > [$box xMax] || ![span_free [lindex $entry 0] $low $high]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $low $run]
        set best_distance $distance
        break
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place for a cluster near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set total 0
foreach site $sites {
  lassign $site name x y clock_port
  set prefix spare_$name
  lassign [find_place $x $y] low run

  # Cells, fixed in the stack's rows in the rows' own orientation
  set insts [dict create]
  foreach line_cells $stack entry $run {
    set row [lindex $entry 1]
    set cell_x $low
    foreach cell $line_cells {
      lassign $cell kind number master width
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x [lindex $entry 0]
      $inst setPlacementStatus FIRM
      dict set insts $kind,$number $inst
      set cell_x [expr {$cell_x + $width}]
    }
    lappend fixed([lindex $entry 0]) [list $low [expr {$low + $stack_width}]]
  }

  # Tie nets
  set one [odb::dbNet_create $block ${prefix}_one]
  set zero [odb::dbNet_create $block ${prefix}_zero]
  [[dict get $insts tiehi,0] findITerm H] connect $one
  [[dict get $insts tielo,0] findITerm L] connect $zero

  # Clock gate on the free-running clock, held open by the cluster's TIEHI,
  # with its test input on scan_en as every other gate. A metal-only change
  # that needs a gated register moves the enable onto a data net.
  set gate [dict get $insts gate,0]
  set root [[$block findBTerm $clock_port] getNet]
  set gated [odb::dbNet_create $block ${prefix}_clock]
  [$gate findITerm CLK] connect $root
  [$gate findITerm ENA] connect $one
  [$gate findITerm SE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated

  # Gates and flops
  foreach entry $makeup {
    lassign $entry kind master count high
    if {$kind in {gate tiehi tielo}} continue
    for {set number 0} {$number < $count} {incr number} {
      set inst [dict get $insts $kind,$number]
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $zero
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $gated
        [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${kind}_${number}_qn]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        $iterm connect [expr {$pin in $high ? $one : $zero}]
      }
      $inst setDoNotTouch 1
    }
  }
  foreach kind {tiehi tielo} {
    [dict get $insts $kind,0] setDoNotTouch 1
  }
  foreach net [list $one $zero] {
    $net setDoNotTouch 1
  }
  incr total [dict size $insts]
  puts [format "spares: %-12s at %7.2f %7.2f um, %d cells on %s" $name \
    [expr {$low / double($dbu)}] [expr {[lindex $run 0 0] / double($dbu)}] [dict size $insts] $clock_port]
}

global_connect

set cells_now 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    incr cells_now
  }
}
puts [format "spares: %d clusters, %d cells, %.2f%% of %d cells" [llength $sites] $total \
  [expr {100.0 * $total / $cells_now}] $cells_now]

# The clusters and their clocks, for the spare check
set record [open $build/spare_clusters.txt w]
foreach site $sites {
  puts $record "[lindex $site 0] [lindex $site 3]"
}
close $record

write_db $build/4_1_spares.odb
write_def $build/4_1_spares.def
