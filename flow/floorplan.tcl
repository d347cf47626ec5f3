# ============================================================================
# floorplan.tcl  Outline, rows, macros, pins and taps
# ============================================================================

set build $::env(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_verilog $build/synth/$::env(TOP).v
link_design $::env(TOP)

# Every warning while the constraints are read counts as an error, so that
# no constraint that matches nothing goes unseen.
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR) } $sdc_messages]} {
  error "floorplan: $::env(FLOW_SDC) gave warnings"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set margin $::env(DIE_MARGIN)
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set tap_distance $::env(TAP_DISTANCE)
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]

# Grid of 2.16 um: rows (0.27) and the macros' M4 pin pitch (0.048) both fit.
set grid 2.16

# Banks with lu mod 4 of 0 or 1 go west, with the gather kernel table at the
# north end. The rest go east, with the scatter kernel table at the south
# end. Each kernel table takes the outer corner, so that every bank keeps a
# slot as near the centre as the band allows.
set slots(west) {{2 north} {2 middle} {2 south} {1 north} {1 middle} {1 south} {0 middle} {0 south}}
set slots(east) {{2 north} {2 middle} {2 south} {1 north} {1 middle} {1 south} {0 north} {0 middle}}
set kernel_slot(west) {0 north}
set kernel_slot(east) {0 south}

set banks(west) {}
set banks(east) {}
set kernel(west) {}
set kernel(east) {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match $::env(GATHER_KERNEL_PATTERN) $name]} {
    lappend kernel(west) $inst
  } elseif {[string match $::env(SCATTER_KERNEL_PATTERN) $name]} {
    lappend kernel(east) $inst
  } elseif {[regexp $::env(BANK_INDEX_REGEXP) $name -> index]} {
    set side [expr {($index & 2) ? "east" : "west"}]
    lappend banks($side) [list $index $inst]
  } else {
    error "floorplan: macro $name is neither a bank nor a kernel table"
  }
}
foreach side {west east} {
  if {[llength $banks($side)] != 8 || [llength $kernel($side)] != 1} {
    error "floorplan: the $side band needs 8 banks and 1 kernel table, found [llength $banks($side)] and [llength $kernel($side)]"
  }
}

proc place_in_slot {inst side slot} {
  upvar column_x column_x row_y row_y orientation orientation
  lassign $slot column row
  place_macro -macro_name [$inst getName] \
    -location [list $column_x($side,$column) $row_y($row)] \
    -orientation $orientation($side,$column)
  $inst setPlacementStatus FIRM
}

# The taps are counted from a first pass with no taps, then the core is sized
# again with the taps that pass placed, which they scale with.
set taps_area 0.0
for {set pass 1} {$pass <= 2} {incr pass} {
  tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
  foreach inst $macros {
    $inst setPlacementStatus NONE
  }

  set core_area [expr {($cell_area + $macro_area + $taps_area) / $utilization}]
  puts "outline $pass: ([format %.1f $cell_area] cells + [format %.1f $macro_area] macros + [format %.1f $taps_area] taps) / [format %.2f $utilization] = [format %.1f $core_area] um2 at [format %.1f $aspect]:1"
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$core_height * $aspect}]
  if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
  }
  set core_width [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_height / $grid) * $grid}]
  set band_height [expr {ceil((3 * $macro_height + 2 * $grid) / $grid) * $grid}]
  if {$core_height < $band_height} {
    puts "outline $pass: the core is raised to [format %.2f $band_height] um to hold three macro rows"
    set core_height $band_height
    set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
  }
  set core_llx $margin
  set core_lly $margin
  set core_urx [expr {$core_llx + $core_width}]
  set core_ury [expr {$core_lly + $core_height}]
  set die_urx [expr {$core_urx + $margin}]
  set die_ury [expr {$core_ury + $margin}]

  puts "outline $pass: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_urx] x [format %.3f $die_ury] um"

  initialize_floorplan \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site $::env(SITE)
  foreach track_grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $track_grid
  }
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # Two bands of three columns by three rows, flush with the west and east
  # core edges. Pins are on the macro's west edge in R0 and on its east edge
  # in MY. Going inwards, the outer two columns face each other across a
  # shared pin channel, and the inner column faces the centre.
  set east_edge [expr {$core_llx + floor(($core_urx - $macro_width - $core_llx) / $site_width) * $site_width}]
  set channel_sites [expr {round($channel / $site_width) * $site_width}]
  set column_x(west,0) $core_llx
  set column_x(west,1) [expr {$column_x(west,0) + $macro_width + $channel_sites}]
  set column_x(west,2) [expr {$column_x(west,1) + $macro_width}]
  set column_x(east,0) $east_edge
  set column_x(east,1) [expr {$column_x(east,0) - $channel_sites - $macro_width}]
  set column_x(east,2) [expr {$column_x(east,1) - $macro_width}]
  set orientation(west,0) MY
  set orientation(west,1) R0
  set orientation(west,2) MY
  set orientation(east,0) R0
  set orientation(east,1) MY
  set orientation(east,2) R0

  set row_y(south) $core_lly
  set row_y(north) [expr {floor(($core_ury - $macro_height - $core_lly) / $grid) * $grid + $core_lly}]
  set row_y(middle) [expr {floor(($row_y(south) + $row_y(north)) / 2.0 / $grid) * $grid}]

  foreach side {west east} {
    foreach entry [lsort -integer -index 0 $banks($side)] slot $slots($side) {
      place_in_slot [lindex $entry 1] $side $slot
    }
    place_in_slot [lindex $kernel($side) 0] $side $kernel_slot($side)
  }

  # The M8 power straps run across the core in the two gaps between macro
  # rows. Rows are cut under them, because a via stack from a rail to M9 can't
  # pass an M8 strap.
  set strip_height $::env(POWER_STRIP_HEIGHT)
  foreach lower {south middle} upper {middle north} {
    set strip_centre [expr {($row_y($lower) + $macro_height + $row_y($upper)) / 2.0}]
    set strip_low [expr {$strip_centre - $strip_height / 2.0}]
    set strip_high [expr {$strip_centre + $strip_height / 2.0}]
    foreach row [$block getRows] {
      set row_low [expr {[[$row getBBox] yMin] / double($dbu)}]
      set row_high [expr {[[$row getBBox] yMax] / double($dbu)}]
      if {$row_high > $strip_low && $row_low < $strip_high} {
        odb::dbRow_destroy $row
      }
    }
  }

  # The row halo reaches across every gap and channel in the bands, so no
  # short row piece is left beside a macro without a tap.
  set gap_y [expr {$row_y(middle) - $row_y(south) - $macro_height}]
  set halo_y [expr {max($halo, $gap_y / 2.0 + $row_height)}]
  set halo_x [expr {max($halo, $channel / 2.0 + $site_width)}]
  tapcell \
    -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

  set taps_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
      set taps_area [expr {$taps_area + $tap_area}]
    }
  }
}

# Every macro lies inside the core, on the manufacturing grid, and clear of
# the others (place_macro refuses an overlap).
set core_box [$block getCoreArea]
set grid_dbu [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "floorplan: macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid_dbu != 0 || [$box yMin] % $grid_dbu != 0} {
    error "floorplan: macro [$inst getName] is off the manufacturing grid"
  }
}

foreach side {west east} {
  foreach entry [lsort -integer -index 0 $banks($side)] slot $slots($side) {
    puts "macro: $side column [lindex $slot 0] [lindex $slot 1] bank [lindex $entry 0] [[lindex $entry 1] getOrient]"
  }
  puts "macro: $side column [lindex $kernel_slot($side) 0] [lindex $kernel_slot($side) 1] kernel table [[lindex $kernel($side) 0] getOrient]"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell goes into a band, its gaps or its pin channel, and a halo keeps the
# centre rows off the inner face, where the pins are reached.
set band_inner(west) [expr {$column_x(west,2) + $macro_width + $halo}]
set band_inner(east) [expr {$column_x(east,2) - $halo}]
create_blockage -region [list $core_llx $core_lly $band_inner(west) $core_ury]
create_blockage -region [list $band_inner(east) $core_lly $core_urx $core_ury]

# M1 to M4 are closed over each macro, but for a strip along its pin edge.
set pin_strip 0.5
foreach inst $macros {
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set lly [expr {[$box yMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set ury [expr {[$box yMax] / double($dbu)}]
  foreach layer {M1 M2 M3} {
    create_obstruction -region [list $llx $lly $urx $ury] -layer $layer
  }
  if {[$inst getOrient] eq "R0"} {
    create_obstruction -region [list [expr {$llx + $pin_strip}] $lly $urx $ury] -layer M4
  } else {
    create_obstruction -region [list $llx $lly [expr {$urx - $pin_strip}] $ury] -layer M4
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Tile ports on the south edge and visibility streams on the north edge, both
# between the bands. The register port, clocks, resets and test pins are on
# the west edge, on M6 over the west band. Once released, the pins keep their
# shapes from the pin table, since the pin placer moves them with every
# netlist.
if {$::env(PIN_TABLE) ne ""} {
  set tech [ord::get_db_tech]
  set placed 0
  set file [open $::env(PIN_TABLE)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    lassign [regexp -all -inline {\S+} $line] name layer_name low_x low_y high_x high_y
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "floorplan: pin table line names no port or layer: $line"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[lmap value [list $low_x $low_y $high_x $high_y] {expr {round($value * $dbu)}}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] != 1} {
      error "floorplan: port [$bterm getName] is not in the pin table"
    }
  }
  puts "floorplan: $placed pins from $::env(PIN_TABLE)"
} else {
  set centre_left [expr {$band_inner(west) + $halo}]
  set centre_right [expr {$band_inner(east) - $halo}]
  set tile_ports [get_ports {tile_*}]
  set visibility_ports [get_ports {vis_*}]
  set west_ports [get_ports {clk rst_n reg_* test_mode scan_en scan_in[*] scan_out[*]}]
  set_io_pin_constraint -pin_names $tile_ports -region bottom:$centre_left-$centre_right
  set_io_pin_constraint -pin_names $visibility_ports -region top:$centre_left-$centre_right
  set_io_pin_constraint -pin_names $west_ports -region left:*
  place_pins -hor_layers $::env(PIN_LAYER_WEST) -ver_layers $::env(PIN_LAYER_NORTH_SOUTH)
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set used $macro_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts "outline: utilization [format %.2f [expr {100.0 * $used / $core_area}]]% of [format %.1f $core_area] um2 with cells, taps and macros"

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
