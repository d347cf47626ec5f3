# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan plan
# ============================================================================

set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc load {def} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  read_def $def
  return [ord::get_db_block]
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc box {shape} {
  list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc covers {outer inner} {
  lassign $outer ax0 ay0 ax1 ay1
  lassign $inner bx0 by0 bx1 by1
  expr {$ax0 <= $bx0 + 0.001 && $ay0 <= $by0 + 0.001 && $ax1 >= $bx1 - 0.001 && $ay1 >= $by1 - 0.001}
}

proc area {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

set block [load $::env(CHECK_DEF)]
set dbu [$block getDbUnitsPerMicron]
set die [box [$block getDieArea]]
lassign $die die_llx die_lly die_urx die_ury

# A DEF keeps no core, so it is the die less the flow's margin, and every row
# must lie inside it.
set margin $::env(DIE_MARGIN)
set core [list [expr {$die_llx + $margin}] [expr {$die_lly + $margin}] [expr {$die_urx - $margin}] [expr {$die_ury - $margin}]]
lassign $core core_llx core_lly core_urx core_ury
set rows_inside 1
foreach row [$block getRows] {
  if {![covers $core [box [$row getBBox]]]} {
    set rows_inside 0
  }
}
result rows [expr {$rows_inside && [llength [$block getRows]] > 0}] "[llength [$block getRows]] rows, all inside the core"
set centre_x [expr {($core_llx + $core_urx) / 2.0}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Outline and starting utilization
# ----------------------------------------------------------------------------

set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set aspect [expr {$core_height > 0 ? $core_width / $core_height : 0}]
result outline [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.02}] \
  "core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.3f $aspect]:1 against $::env(CORE_ASPECT):1"

# The starting utilization counts the instances of the floorplan's DEF, read
# as text, on the placed design's outline, which no later stage changes.
set used 0.0
set definition [open $::env(CHECK_FLOORPLAN_DEF)]
set in_components 0
while {[gets $definition line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "check_floorplan: no LEF for $master_name"
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $definition
set utilization [expr {$core_width * $core_height > 0 ? 100.0 * $used / ($core_width * $core_height) : 0}]
result utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0}] \
  "[format %.2f $utilization]% of the core at the floorplan with cells, taps and macros, against $::env(CORE_UTILIZATION)%"

# ----------------------------------------------------------------------------
# Macros: bands, orientation, pin edges
# ----------------------------------------------------------------------------

result macro_count [expr {[llength $macros] == 18}] "[llength $macros] macros, 18 planned"

set upright 1
set placed 1
set inside 1
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    set upright 0
    puts "  [$inst getName] is [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set placed 0
    puts "  [$inst getName] is [$inst getPlacementStatus]"
  }
  if {![covers $core [box [$inst getBBox]]]} {
    set inside 0
    puts "  [$inst getName] leaves the core"
  }
}
result macro_orientation $upright "every macro upright (R0 or MY)"
result macro_fixed $placed "every macro fixed in place"
result macro_inside $inside "every macro inside the core"

set apart 1
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [overlaps [box [$first getBBox]] [box [$second getBBox]]]} {
      set apart 0
    }
  }
}
result macro_overlap $apart "no two macros overlap"

# Each band has three columns of three; its kernel table sits at one end.
proc macro_role {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match $::env(GATHER_KERNEL_PATTERN) $name]} {
    return gather
  }
  if {[string match $::env(SCATTER_KERNEL_PATTERN) $name]} {
    return scatter
  }
  if {[regexp $::env(BANK_INDEX_REGEXP) $name -> index]} {
    return [expr {($index & 2) ? "east" : "west"}]
  }
  return unknown
}

foreach side {west east} kernel {gather scatter} end {north south} {
  set members {}
  foreach inst $macros {
    set role [macro_role $inst]
    if {$role eq $side || $role eq $kernel} {
      lappend members $inst
    }
  }
  set on_side 1
  set columns {}
  set rows {}
  foreach inst $members {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {($side eq "west") != ($x1 < $centre_x)} {
      set on_side 0
    }
    lappend columns [format %.3f $x0]
    lappend rows [format %.3f $y0]
  }
  result band_$side [expr {[llength $members] == 9 && $on_side && [llength [lsort -unique $columns]] == 3 && [llength [lsort -unique $rows]] == 3}] \
    "[llength $members] macros in [llength [lsort -unique $columns]] columns and [llength [lsort -unique $rows]] rows on the $side side"
  set kernel_end 0
  foreach inst $members {
    if {[macro_role $inst] ne $kernel} continue
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set ends [lsort -real -unique $rows]
    set kernel_end [expr {$end eq "north" ? abs($y0 - [lindex $ends end]) < 0.01 : abs($y0 - [lindex $ends 0]) < 0.01}]
  }
  result kernel_$kernel $kernel_end "the $kernel kernel table at the $end end of the $side band"
}

# A pin edge faces the centre, or a macro whose pins face back across a
# shared channel. The fakeram pins are on the west edge in R0.
proc pin_side {inst} {
  expr {[$inst getOrient] eq "R0" ? "west" : "east"}
}
set facing 1
set channel_width 1e9
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set side [pin_side $inst]
  set towards_centre [expr {($side eq "east") == ($x1 < $centre_x)}]
  set neighbour ""
  set gap 1e9
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} continue
    set distance [expr {$side eq "east" ? $ox0 - $x1 : $x0 - $ox1}]
    if {$distance >= -0.001 && $distance < $gap} {
      set gap $distance
      set neighbour $other
    }
  }
  if {$neighbour eq ""} {
    set ok $towards_centre
  } else {
    set ok [expr {[pin_side $neighbour] ne $side}]
    if {$ok} {
      set channel_width [expr {min($channel_width, $gap)}]
    }
  }
  if {!$ok} {
    set facing 0
    puts "  [$inst getName] has its pins on the $side edge, facing neither the centre nor a shared channel"
  }
}
result pin_edges $facing "every macro pin edge faces the centre or a shared channel"
result pin_channel [expr {$channel_width >= $::env(MACRO_CHANNEL) - 0.06}] \
  "shared pin channels [format %.2f $channel_width] um wide, planned $::env(MACRO_CHANNEL) um"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo $::env(MACRO_HALO)
set clear 1
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE"} continue
    if {[overlaps $keep_out [box [$cell getBBox]]]} {
      set clear 0
      puts "  [$cell getName] lies within $halo um of [$inst getName]"
      break
    }
  }
}
result macro_halo $clear "no standard cell within $halo um of a macro"

set blocked 1
foreach inst $macros {
  set macro_box [box [$inst getBBox]]
  foreach layer {M1 M2 M3 M4} {
    set area 0.0
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] ne $layer} continue
      lassign [box [$obstruction getBBox]] ox0 oy0 ox1 oy1
      lassign $macro_box x0 y0 x1 y1
      set dx [expr {min($ox1, $x1) - max($ox0, $x0)}]
      set dy [expr {min($oy1, $y1) - max($oy0, $y0)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area + $dx * $dy}]
      }
    }
    set share [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
    if {$share < 0.95} {
      set blocked 0
      puts "  [$inst getName]: [format %.0f [expr {100 * $share}]]% of it is closed on $layer"
    }
  }
}
result routing_keep_out $blocked "M1 to M4 closed over every macro"

set bands_blocked 1
foreach side {west east} {
  set band_cover 0
  foreach blockage [$block getBlockages] {
    lassign [box [$blockage getBBox]] bx0 by0 bx1 by1
    if {$by0 > $core_lly + 0.01 || $by1 < $core_ury - 0.01} continue
    if {$side eq "west" && $bx0 <= $core_llx + 0.01 && $bx1 < $centre_x} {
      set band_cover 1
    }
    if {$side eq "east" && $bx1 >= $core_urx - 0.01 && $bx0 > $centre_x} {
      set band_cover 1
    }
  }
  set bands_blocked [expr {$bands_blocked && $band_cover}]
}
result band_blockage $bands_blocked "a placement blockage covers each band over the full core height"

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

proc top_layer_level {range} {
  set top [lindex [split $range -] end]
  [[ord::get_db_tech] findLayer $top] getRoutingLevel
}

set sides_ok 1
set layers_ok 1
set top_level [top_layer_level $::env(SIGNAL_LAYERS)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    set sides_ok 0
    puts "  $name has no pin"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box $shape] x0 y0 x1 y1
  set layer [[$shape getTechLayer] getName]
  if {[string match tile_* $name]} {
    set want bottom
    set want_layer $::env(PIN_LAYER_NORTH_SOUTH)
  } elseif {[string match vis_* $name]} {
    set want top
    set want_layer $::env(PIN_LAYER_NORTH_SOUTH)
  } else {
    set want left
    set want_layer $::env(PIN_LAYER_WEST)
  }
  set side [expr {$y0 <= $die_lly + 0.001 ? "bottom" : $y1 >= $die_ury - 0.001 ? "top" : $x0 <= $die_llx + 0.001 ? "left" : "right"}]
  if {$side ne $want} {
    set sides_ok 0
    puts "  $name is on the $side edge, planned $want"
  }
  if {$layer ne $want_layer || [[$shape getTechLayer] getRoutingLevel] > $top_level} {
    set layers_ok 0
    puts "  $name is on $layer, planned $want_layer"
  }
}
result pin_sides $sides_ok "tile ports south, visibility ports north, the rest west"
result pin_layers $layers_ok "west pins on $::env(PIN_LAYER_WEST), north and south pins on $::env(PIN_LAYER_NORTH_SOUTH)"

# Signals stop at M7 and supplies use M1, M2, M8 and M9 alone; M3 to M7
# carry only the pads of the supply's via stacks.
result signal_layers [expr {$top_level <= [[[ord::get_db_tech] findLayer M7] getRoutingLevel]}] \
  "signal routing $::env(SIGNAL_LAYERS), clocks $::env(CLOCK_LAYERS)"
result power_layer_setting [expr {$::env(POWER_LAYERS) eq "M1 M2 M8 M9"}] "supply layers $::env(POWER_LAYERS)"

set straps_ok 1
set strap_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[$sbox getWireShapeType] eq "DRCFILL"} continue
      incr strap_count
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $::env(POWER_LAYERS)} {
        set straps_ok 0
        puts "  [$net getName] has a [$sbox getWireShapeType] wire on $layer"
        break
      }
    }
  }
}
result power_layers [expr {$straps_ok && $strap_count > 0}] "$strap_count supply wires, all on $::env(POWER_LAYERS)"

set macro_straps 1
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  foreach type {POWER GROUND} {
    set found 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne $type} continue
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
          lassign [box $sbox] sx0 sy0 sx1 sy1
          if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
            set found 1
          }
        }
      }
    }
    if {!$found} {
      set macro_straps 0
      puts "  [$inst getName] has no $type strap on M9 across it"
    }
  }
}
result macro_straps $macro_straps "a VDD and a VSS strap on M9 across every macro"

set directions_ok 1
foreach {layer direction} {M5 VERTICAL M6 HORIZONTAL M7 VERTICAL} {
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne $direction} {
    set directions_ok 0
  }
}
result layer_directions $directions_ok "M5 and M7 run north to south, M6 east to west"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The driver of a net, and the next input through buffers and inverters.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The scan flop that a net feeds on SI, through buffers and inverters, or
# the scan_out port that it reaches.
proc next_in_chain {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    set through ""
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set through $inst
      }
    }
    if {$through eq ""} {
      return {}
    }
    foreach iterm [$through getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set chained [dict create]
set chains_ok 1
set chain_count [expr {$::env(CORE_SCAN_CHAINS) + 1}]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set want_clock [expr {$index < $::env(CORE_SCAN_CHAINS) ? $::env(CORE_CLOCK_PORT) : $::env(REGISTER_CLOCK_PORT)}]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    set chains_ok 0
    puts "  chain $index: scan_in\[$index\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set clocks {}
  while 1 {
    set step [next_in_chain $net]
    if {[llength $step] == 0} {
      set chains_ok 0
      puts "  chain $index breaks after $length flops"
      break
    }
    lassign $step kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        set chains_ok 0
        puts "  chain $index ends on $item"
      }
      break
    }
    if {[dict exists $chained $item]} {
      set chains_ok 0
      puts "  chain $index runs into a flop already chained"
      break
    }
    dict set chained $item $index
    lappend clocks [clock_port [$item findITerm CLK]]
    set last $item
    incr length
    set net [[$item findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$clocks ne [list $want_clock]} {
    set chains_ok 0
    puts "  chain $index is clocked by $clocks, planned $want_clock"
  }
  if {$last ne "" && [string match $::env(SYNC_FIRST_STAGE_PATTERN) [$last getName]]} {
    set chains_ok 0
    puts "  chain $index ends on the synchronizer stage [$last getName]"
  }
  puts "  chain $index: $length flops on $clocks"
}
result scan_chains $chains_ok "$chain_count chains, one clock each, none ending on a synchronizer's first stage"
result scan_coverage [expr {[dict size $chained] == [llength $scan_flops] && [llength $scan_flops] > 0}] \
  "[dict size $chained] of [llength $scan_flops] scan flops in a chain"

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match $::env(CLOCK_GATE_PATTERN) [$master getName]]} continue
  if {[$master isSequential]} {
    incr plain
  }
}
result full_scan [expr {$plain == 0}] "$plain registers without scan"

# Gates open in shift: every clock gate takes scan_en on its test input.
set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
# The port behind a net, through buffers and inverter pairs.
proc root_net {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inverted ? "" : $net}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] kind]} {
      return ""
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set gates_ok 1
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_PATTERN) [[$inst getMaster] getName]]} continue
  incr gate_count
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [root_net $net] ne $scan_enable_net} {
    set gates_ok 0
    puts "  [$inst getName] does not take $::env(SCAN_ENABLE_PORT) on SE"
  }
}
result clock_gates_scan $gates_ok "$gate_count clock gates open under $::env(SCAN_ENABLE_PORT)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
