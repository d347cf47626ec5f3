# ============================================================================
# check_spares.tcl  Spare cell clusters of the final layout
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set block [read_layout]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc table_lines {path} {
  set lines {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend lines [regexp -all -inline {\S+} $line]
  }
  close $file
  return $lines
}

# ----------------------------------------------------------------------------
# Make-up and clusters
# ----------------------------------------------------------------------------

set makeup [dict create]
set high_pins [dict create]
foreach fields [table_lines $::env(SPARE_CELLS)] {
  lassign $fields kind master count
  dict set makeup $kind [list $master $count]
  set high [lrange $fields 3 end]
  dict set high_pins $kind [expr {$high eq "-" ? {} : $high}]
}
set logic_kinds [lmap kind [dict keys $makeup] {
  expr {$kind in {flop gate tiehi tielo} ? [continue] : $kind}
}]

set expected {}
foreach fields [table_lines $::env(SPARE_CLUSTERS)] {
  lappend expected [lindex $fields 0]
  set cluster_clock([lindex $fields 0]) [lindex $fields 1]
}

# Spare cells by cluster and kind, from their names
set kinds_pattern [join [dict keys $makeup] |]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp "^spare_(.+)_($kinds_pattern)_(\[0-9\]+)\$" $name -> cluster kind number]} {
    fail "spare cell $name follows no name of the make-up"
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex [dict get $makeup $kind] 0]} {
    fail "$name is a [[$inst getMaster] getName], the make-up gives [lindex [dict get $makeup $kind] 0]"
  }
  lappend cells($cluster,$kind) $inst
  set present($cluster) 1
}

foreach cluster $expected {
  if {![info exists present($cluster)]} {
    fail "cluster $cluster is missing"
    continue
  }
  dict for {kind entry} $makeup {
    set found [expr {[info exists cells($cluster,$kind)] ? [llength $cells($cluster,$kind)] : 0}]
    if {$found != [lindex $entry 1]} {
      fail "cluster $cluster holds $found $kind, the make-up gives [lindex $entry 1]"
    }
  }
}
foreach cluster [array names present] {
  if {$cluster ni $expected} {
    fail "cluster $cluster is not in $::env(SPARE_CLUSTERS)"
  }
}
set clusters [lsort [lmap cluster $expected { expr {[info exists present($cluster)] ? $cluster : [continue]} }]]
puts "spares: [llength $clusters] of [llength $expected] clusters"

# ----------------------------------------------------------------------------
# ECO table
# ----------------------------------------------------------------------------

# Every row's pin on its new net. A spare cell with a pin in the table is
# used, and its other pins keep the checks of an unused spare.
set eco_table [expr {[info exists ::env(SPARE_ECO_TABLE)] ? $::env(SPARE_ECO_TABLE) : ""}]
set eco_rows 0
set eco_spare_pins 0
set eco_existing_pins 0
if {$eco_table ne ""} {
  foreach fields [table_lines $eco_table] {
    if {[llength $fields] != 4} {
      fail "ECO table: the row '$fields' does not hold an instance, a pin, an old net and a new net"
      continue
    }
    lassign $fields name pin old new
    if {[info exists eco_row($name/$pin)]} {
      fail "ECO table: $name/$pin has more than one row"
      continue
    }
    set eco_row($name/$pin) $old
    incr eco_rows
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "ECO table: no instance $name"
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "ECO table: $name has no pin $pin"
      continue
    }
    set spare [string match spare_* $name]
    if {$spare} {
      set eco_used($name) 1
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$name/$pin is open, the ECO table moves it onto $new"
    } elseif {[$net getName] eq $old} {
      fail "$name/$pin is still on its old net $old, the ECO table moves it onto $new"
    } elseif {[$net getName] ne $new} {
      fail "$name/$pin is on [$net getName], the ECO table moves it onto $new"
    } elseif {$spare} {
      incr eco_spare_pins
    } else {
      incr eco_existing_pins
    }
  }
  if {$eco_rows == 0} {
    fail "ECO table: $eco_table holds no rows"
  }
  puts "spares: ECO table $eco_table, $eco_rows rows, $eco_spare_pins spare and $eco_existing_pins existing pins on their new nets"
}

# A spare pin in the table must leave the tie that the make-up gives, or be
# an open output.
proc eco_old_net {name pin want} {
  global eco_row
  if {$eco_row($name/$pin) ne $want} {
    fail "ECO table: the old net of $name/$pin is $eco_row($name/$pin), the make-up gives $want"
  }
}
set unlisted [expr {$eco_table eq "" ? "" : ", and the ECO table does not list it"}]

# ----------------------------------------------------------------------------
# Ties, inputs and outputs
# ----------------------------------------------------------------------------

proc only_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set tied_inputs 0
set open_outputs 0
foreach cluster $clusters {
  set prefix spare_$cluster
  set one NULL
  set zero NULL
  if {[info exists cells($cluster,tiehi)]} {
    set one [only_net [lindex $cells($cluster,tiehi) 0] H]
  }
  if {[info exists cells($cluster,tielo)]} {
    set zero [only_net [lindex $cells($cluster,tielo) 0] L]
  }
  if {$one eq "NULL" || [$one getName] ne "${prefix}_one"} {
    fail "cluster $cluster: its TIEHI does not drive ${prefix}_one"
    set one NULL
  }
  if {$zero eq "NULL" || [$zero getName] ne "${prefix}_zero"} {
    fail "cluster $cluster: its TIELO does not drive ${prefix}_zero"
    set zero NULL
  }

  # Every logic input on the tie the make-up gives, every output open
  foreach kind $logic_kinds {
    if {![info exists cells($cluster,$kind)]} continue
    foreach inst $cells($cluster,$kind) {
      set name [$inst getName]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          set want [expr {$pin in [dict get $high_pins $kind] ? $one : $zero}]
          set tie ${prefix}_[expr {$pin in [dict get $high_pins $kind] ? "one" : "zero"}]
          if {[info exists eco_row($name/$pin)]} {
            eco_old_net $name $pin $tie
          } elseif {$net eq "NULL" || $want eq "NULL" || $net ne $want} {
            fail "$name/$pin is not on $tie$unlisted"
          } else {
            incr tied_inputs
          }
        } elseif {[$iterm isOutputSignal]} {
          if {[info exists eco_row($name/$pin)]} {
            eco_old_net $name $pin -
          } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            fail "$name/$pin drives [$net getName]$unlisted"
          } else {
            incr open_outputs
          }
        }
      }
    }
  }

  # Tie cells within a micron of the box of the cluster's other cells
  set low_x inf
  set low_y inf
  set high_x -inf
  set high_y -inf
  foreach kind [dict keys $makeup] {
    if {$kind in {tiehi tielo} || ![info exists cells($cluster,$kind)]} continue
    foreach inst $cells($cluster,$kind) {
      set box [$inst getBBox]
      set low_x [expr {min($low_x, [$box xMin])}]
      set low_y [expr {min($low_y, [$box yMin])}]
      set high_x [expr {max($high_x, [$box xMax])}]
      set high_y [expr {max($high_y, [$box yMax])}]
    }
  }
  if {$low_x == inf} continue
  set centre($cluster) [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
  foreach kind {tiehi tielo} {
    if {![info exists cells($cluster,$kind)]} continue
    set box [[lindex $cells($cluster,$kind) 0] getBBox]
    if {[$box xMin] < $low_x - $dbu || [$box xMax] > $high_x + $dbu
        || [$box yMin] < $low_y - $dbu || [$box yMax] > $high_y + $dbu} {
      fail "cluster $cluster: its $kind lies outside the cluster"
    }
  }
}
puts "spares: $tied_inputs gate inputs tied, $open_outputs gate outputs open"

# ----------------------------------------------------------------------------
# Clock gates and flops
# ----------------------------------------------------------------------------

# Driver of a net through buffers and inverters: an instance terminal or a
# port name
proc source_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none {}]
}

# Port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [source_of $net] type value
    if {$type eq "port"} {
      return $value
    }
    if {$type ne "pin" || ![string match ICG* [[[$value getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$value getInst] findITerm CLK] getNet]
  }
  return ""
}

# Every spare gate stands open, its enable on the cluster's TIEHI net,
# except the gates whose enable an ECO configuration moves onto a data net
# (SPARE_ECO_GATES, block specification, section 13.4).
set moved_gates [expr {[info exists ::env(SPARE_ECO_GATES)] ? $::env(SPARE_ECO_GATES) : {}}]
foreach name $moved_gates {
  if {![regexp {^spare_(.+)_gate_0$} $name -> cluster] || $cluster ni $clusters} {
    fail "SPARE_ECO_GATES names $name, which is no spare gate"
  }
}
set gated_flops 0
set open_gates 0
foreach cluster $clusters {
  set prefix spare_$cluster
  if {![info exists cells($cluster,gate)]} continue
  set gate [lindex $cells($cluster,gate) 0]
  set enable [only_net $gate ENA]
  if {[$gate getName] in $moved_gates} {
    if {$enable eq "NULL" || [$enable getName] in [list ${prefix}_one ${prefix}_zero]} {
      fail "cluster $cluster: an ECO moves the enable of its clock gate, which is still on a tie"
    }
  } elseif {$enable eq "NULL" || [$enable getName] ne "${prefix}_one"} {
    fail "cluster $cluster: the enable of its clock gate is not on ${prefix}_one"
  } else {
    incr open_gates
  }
  lassign [source_of [only_net $gate SE]] type value
  if {$type ne "port" || $value ne $::env(SCAN_ENABLE_PORT)} {
    fail "cluster $cluster: the test input of its clock gate is not on $::env(SCAN_ENABLE_PORT)"
  }
  set port [clock_port [only_net $gate CLK]]
  if {$port ne $cluster_clock($cluster)} {
    fail "cluster $cluster: its clock gate hangs on '$port', not $cluster_clock($cluster)"
  }
  if {![info exists cells($cluster,flop)]} continue
  foreach flop $cells($cluster,flop) {
    lassign [source_of [only_net $flop CLK]] type value
    if {$type ne "pin" || [$value getInst] ne $gate} {
      fail "[$flop getName] is not clocked by its cluster's gate"
    } else {
      incr gated_flops
    }
    set data [only_net $flop D]
    if {[info exists eco_row([$flop getName]/D)]} {
      eco_old_net [$flop getName] D ${prefix}_zero
    } elseif {$data eq "NULL" || [$data getName] ne "${prefix}_zero"} {
      fail "[$flop getName]/D is not tied low$unlisted"
    }
  }
}
puts "spares: $gated_flops flops behind their cluster's clock gate, $open_gates gates open on their TIEHI,\
  [llength $moved_gates] enables moved by an ECO"

# ----------------------------------------------------------------------------
# Spares left
# ----------------------------------------------------------------------------

# Unused cells of each kind per cluster, the tie cells aside
set left_kinds [lmap kind [dict keys $makeup] { expr {$kind in {tiehi tielo} ? [continue] : $kind} }]
set header [format "left: %-12s" cluster]
foreach kind $left_kinds {
  append header [format "  %5s" $kind]
  set kind_used($kind) 0
  set kind_left($kind) 0
}
puts $header
set used_cells 0
set used_clusters 0
foreach cluster $clusters {
  set row [format "left: %-12s" $cluster]
  set cluster_used 0
  foreach kind $left_kinds {
    set count 0
    if {[info exists cells($cluster,$kind)]} {
      foreach inst $cells($cluster,$kind) {
        if {[info exists eco_used([$inst getName])]} {
          incr kind_used($kind)
          incr used_cells
          set cluster_used 1
        } else {
          incr count
        }
      }
    }
    incr kind_left($kind) $count
    append row [format "  %5d" $count]
  }
  incr used_clusters $cluster_used
  puts $row
}
set left_row [format "left: %-12s" total]
set used_row [format "left: %-12s" used]
foreach kind $left_kinds {
  append left_row [format "  %5d" $kind_left($kind)]
  append used_row [format "  %5d" $kind_used($kind)]
}
puts $left_row
puts $used_row
puts "spares: $used_cells spare cells used in $used_clusters clusters"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain traced back from its scan output to its scan input
set chained 0
for {set chain 0} {$chain <= $::env(CORE_SCAN_CHAINS)} {incr chain} {
  set clock [expr {$chain == $::env(CORE_SCAN_CHAINS) ? $::env(REGISTER_CLOCK_PORT) : $::env(CORE_CLOCK_PORT)}]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
  set length 0
  while {1} {
    lassign [source_of $net] type value
    if {$type eq "port"} {
      if {$value ne "scan_in\[$chain\]"} {
        fail "chain $chain starts at $value"
      }
      break
    }
    if {$type ne "pin" || [[$value getMTerm] getName] ne "QN"} {
      fail "chain $chain breaks after $length flops"
      break
    }
    set flop [$value getInst]
    incr length
    if {[string match spare_* [$flop getName]]} {
      incr chained
      regexp {^spare_(.+)_flop_[0-9]+$} [$flop getName] -> cluster
      if {![info exists cluster_clock($cluster)] || $cluster_clock($cluster) ne $clock} {
        fail "[$flop getName] is on chain $chain of $clock"
      }
    }
    set net [only_net $flop SI]
    if {$length > 100000} {
      fail "chain $chain does not end"
      break
    }
  }
}
set spare_flops 0
foreach cluster $clusters {
  if {[info exists cells($cluster,flop)]} {
    incr spare_flops [llength $cells($cluster,flop)]
  }
}
if {$chained != $spare_flops} {
  fail "$chained of $spare_flops spare flops lie on a chain"
}
puts "spares: $chained of $spare_flops spare flops on the chains of their clocks"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Manhattan distance, centre to centre, from every other register to the
# nearest cluster
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set limit [expr {$::env(SPARE_DISTANCE_LIMIT) * $dbu}]
set farthest 0
set farthest_name ""
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
  if {[string match ICG* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach cluster [array names centre] {
    lassign $centre($cluster) cluster_x cluster_y
    set nearest [expr {min($nearest, abs($x - $cluster_x) + abs($y - $cluster_y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
  incr registers
}
puts [format "spares: farthest of %d registers from a cluster %.1f um (%s), limit %.1f um" \
  $registers [expr {$farthest / $dbu}] $farthest_name $::env(SPARE_DISTANCE_LIMIT)]
if {$registers == 0 || $farthest > $limit} {
  fail [format "a register lies %.1f um from the nearest cluster" [expr {$farthest / $dbu}]]
}

# ----------------------------------------------------------------------------
# Release 1.2's change on the clusters
# ----------------------------------------------------------------------------

# Each site takes its kinds from the nearest clusters within reach, and what
# one site takes is gone for the next.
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
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach cluster [array names centre] {
  dict for {kind entry} $makeup {
    set left($cluster,$kind) [expr {[info exists cells($cluster,$kind)] ? [llength $cells($cluster,$kind)] : 0}]
  }
}
set sites [list registers $::env(SPARE_REGISTER_BLOCK)]
for {set lane 0} {$lane < $::env(SPARE_LANES)} {incr lane} {
  lappend sites lane$lane [string map [list %LANE% $lane] $::env(SPARE_LANE)]
}
set needs [table_lines $::env(SPARE_MAPPING)]
foreach need $needs {
  lassign $need need_site kind count clock
  if {$kind eq "flop" ? $clock eq "" : $clock ne ""} {
    fail "mapping: the line '$need' of $::env(SPARE_MAPPING) gives a flop no clock, or another kind one"
  }
}

# What each gate serves once flops are taken: nothing, free registers, or
# registers under one enable
foreach cluster [array names centre] {
  set gate_use($cluster) ""
}
foreach {site pattern} $sites {
  set point [cells_centre $block $pattern]
  if {$point eq ""} {
    fail "mapping: no cell matches $pattern"
    continue
  }
  lassign $point site_x site_y
  set near {}
  foreach cluster [array names centre] {
    lassign $centre($cluster) cluster_x cluster_y
    set distance [expr {abs($site_x - $cluster_x) + abs($site_y - $cluster_y)}]
    if {$distance <= $reach && $cluster_clock($cluster) eq $::env(CORE_CLOCK_PORT)} {
      lappend near [list $cluster $distance]
    }
  }
  set near [lsort -real -index 1 $near]
  set used [dict create]
  set short {}
  foreach need $needs {
    lassign $need need_site kind count clock
    if {$need_site ne [regsub {[0-9]+$} $site {}]} continue
    foreach entry $near {
      set cluster [lindex $entry 0]
      if {$kind eq "flop"} {
        # A free register takes a gate that stays open, a gated one a gate
        # whose flops are unused or serve the same enable. A gate with no
        # flop taken serves nothing yet.
        if {$gate_use($cluster) ni [list "" $clock]} continue
      }
      while {$count > 0 && $left($cluster,$kind) > 0} {
        incr left($cluster,$kind) -1
        incr count -1
        dict incr used $cluster
        if {$kind eq "flop"} {
          set gate_use($cluster) $clock
        }
      }
    }
    if {$count > 0} {
      lappend short "$count $kind"
    }
  }
  puts [format "mapping: %-9s %d clusters within %.0f um, cells taken from %s" $site [llength $near] \
    $::env(SPARE_REACH) [join [lmap {cluster taken} $used { string cat $cluster " (" $taken ")" }] ", "]]
  if {$short ne ""} {
    fail "mapping: $site is short of [join $short {, }]"
  }
}

# Free and gated flops per gate that the mapping uses
set free_gates 0
set gated_gates 0
foreach cluster [lsort [array names gate_use]] {
  if {$gate_use($cluster) eq ""} continue
  set taken [expr {[lindex [dict get $makeup flop] 1] - $left($cluster,flop)}]
  if {$gate_use($cluster) eq "free"} {
    incr free_gates
    puts [format "mapping: gate of %-12s %d free flop(s), %d unused, enable stays on its TIEHI" $cluster $taken $left($cluster,flop)]
  } else {
    incr gated_gates
    puts [format "mapping: gate of %-12s %d flop(s) gated by %s, %d unused, enable moves to %s" $cluster $taken \
      $gate_use($cluster) $left($cluster,flop) $gate_use($cluster)]
  }
}
puts "mapping: $free_gates gates serve free flops, $gated_gates gates serve gated flops"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "SPARES FAIL: $failures failures"
  exit 1
}
if {$eco_table eq ""} {
  puts "SPARES PASS: [llength $clusters] clusters as the make-up gives, every gate input tied and output open,\
    every gate open, every flop behind it and chained, farthest register [format %.1f [expr {$farthest / $dbu}]] um"
} else {
  puts "SPARES PASS: [llength $clusters] clusters as the make-up gives, $eco_rows ECO pins on their new nets,\
    $used_cells spare cells used, every other gate input tied and output open, every gate open, every flop behind\
    it and chained, farthest register [format %.1f [expr {$farthest / $dbu}]] um"
}
