# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

set build $::env(FLOW_BUILD)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $build/4_1_spares.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock port behind a pin, through clock gates and buffers.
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

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  set location [$inst getLocation]
  dict lappend domains $port [list $inst [lindex $location 0] [lindex $location 1]]
}
dict for {port flops} $domains {
  puts "scan: [llength $flops] flops on $port"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each domain's flops are cut by height into bands of equal count, one band a
# chain. A band is cut again into an even number of rows of about 200 flops,
# which the chain runs through east and west in turn, so that it starts and
# ends near the west edge, where its ports are.
proc order_chains {flops count} {
  set flops [lsort -integer -index 2 $flops]
  set chains {}
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set size [llength $band]
    set rows [expr {2 * max(1, round($size / 400.0))}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
      set members [lrange $band [expr {$row * $size / $rows}] [expr {($row + 1) * $size / $rows - 1}]]
      if {$row % 2 == 0} {
        lappend order {*}[lsort -integer -index 1 $members]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 1 $members]
      }
    }
    lappend chains [lmap flop $order { lindex $flop 0 }]
  }
  return $chains
}

if {[lsort [dict keys $domains]] ne [lsort [list $::env(CORE_CLOCK_PORT) $::env(REGISTER_CLOCK_PORT)]]} {
  error "scan_stitch: flops on [dict keys $domains], expected $::env(CORE_CLOCK_PORT) and $::env(REGISTER_CLOCK_PORT)"
}
set chains [concat \
  [order_chains [dict get $domains $::env(CORE_CLOCK_PORT)] $::env(CORE_SCAN_CHAINS)] \
  [order_chains [dict get $domains $::env(REGISTER_CLOCK_PORT)] 1]]

# A synchronizer's first stage must feed its second stage and nothing else,
# so it never ends a chain, where it would also drive scan_out.
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && [string match $::env(SYNC_FIRST_STAGE_PATTERN) [[lindex $chain $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    error "scan_stitch: a chain holds nothing but synchronizer stages"
  }
  lappend ordered [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $build/scan_chains.txt w]
set index 0
foreach chain $ordered {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $source
  }
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low; the tie cell goes and the port joins the net
  # of the chain's last flop.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  $scan_out connect $source

  set length 0
  set previous [[$scan_in getBBox] xMin]
  set previous_y [[$scan_in getBBox] yMin]
  foreach flop $chain {
    lassign [$flop getLocation] x y
    set length [expr {$length + abs($x - $previous) + abs($y - $previous_y)}]
    set previous $x
    set previous_y $y
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]
  puts $report "chain $index [clock_port [$first findITerm CLK]] [llength $chain] [$first getName] [$last getName]"
  puts "scan: chain $index on [clock_port [$first findITerm CLK]], [llength $chain] flops,\
    [format %.0f [expr {$length / double([$block getDbUnitsPerMicron])}]] um from flop to flop"
  incr index
}
close $report

# ----------------------------------------------------------------------------
# Spare flop links
# ----------------------------------------------------------------------------

# With the spare gates closed (release 2.0) the timer saw no clock at a
# spare flop, so hold repair never saw the scan links into and out of one,
# which missed hold at FF in shift by up to 13 ps (run 015). Each such link
# gets a delay cell, kept from repair. The gates now stand open and the
# timer clocks the spare flops, but the cells stay: without its cell a link
# into a spare flop keeps +1.2 ps at the least, and one out of it misses by
# up to 6.8 ps, at FF on the routed layout (run 016).
set link_master [[ord::get_db] findMaster $::env(SPARE_LINK_CELL)]
if {$link_master eq "NULL"} {
  error "scan_stitch: no cell $::env(SPARE_LINK_CELL)"
}
set links 0
set link_buffers {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach {pin side} {SI in QN out} {
    set net [[$inst findITerm $pin] getNet]
    set name link_[$inst getName]_$side
    set buffer [odb::dbInst_create $block $link_master $name]
    set link [odb::dbNet_create $block ${name}_net]
    if {$side eq "in"} {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $link
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $link
        }
      }
      foreach port [$net getBTerms] {
        $port disconnect
        $port connect $link
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend link_buffers $buffer
    incr links
  }
}
foreach buffer $link_buffers {
  $buffer setDoNotTouch 1
}
global_connect
puts "scan: $links delay cells on the links of the spare flops"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every endpoint is timed, and every supply pin reaches the grid. The
# flops' own pins behind the spare gates, and the scan inputs that they
# drive, are the only gaps allowed: a timer that passes no rising edge
# through a gate whose enable is held at 1, as OpenROAD's reading of the
# library's conditional arc does (gate_library.tcl in scripts/), leaves
# them unclocked. With the gates open the layout's timer found none (run
# 016), and the allowance stays for a timer that reads the arc.
proc spare_gap {pin} {
  global block
  if {[regexp {^spare_[A-Za-z0-9_]+_flop_[0-9]+/(CLK|SI|SE|D)$} $pin]
      || [regexp {^link_spare_[A-Za-z0-9_]+_flop_[0-9]+_in/A$} $pin]} {
    return 1
  }
  if {![regexp {^(.*)/SI$} $pin -> name]} {
    return 0
  }
  set net [[[$block findInst $name] findITerm SI] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match link_spare_*_flop_*_out [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

utl::redirectStringBegin
check_setup -verbose
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
set spare_gaps 0
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There are [0-9]+ (unclocked register/latch pins|unconstrained endpoints)\.$} $line]} continue
  if {[regexp {^  (\S+)$} $line -> pin] && [spare_gap [string map {\\ {}} $pin]]} {
    incr spare_gaps
    continue
  }
  error "scan_stitch: the constraints leave gaps ($line)"
}
puts "scan: $spare_gaps gaps at spare flops"

# Cells are not legal yet, so the grid is checked as a floorplan, and each
# supply pin by its net.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "scan_stitch: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

report_worst_slack -max
report_tns

write_db $build/5_scan_stitch.odb
write_def $build/5_scan_stitch.def
write_verilog $build/5_scan_stitch.v
