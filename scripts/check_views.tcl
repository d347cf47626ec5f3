# ============================================================================
# check_views.tcl  Hand-off views read back as the chip top reads them
# ============================================================================

source [file join [file dirname [info script]] gate_library.tcl]

set step $::env(VIEWS_STEP)
set work $::env(VIEWS_WORK)
set top $::env(TOP)

set libraries(slow) $::env(SLOW_LIBS)
set libraries(fast) $::env(FAST_LIBS)

set modes {func shift}
set corners {slow fast}

# Port groups, matched in this order, and the pin edges, layers and counts
# of the block specification (section 8.4).
set groups {
  resets      {rst_n reg_rst_n}
  clocks      {clk reg_clk}
  static      {test_mode scan_en}
  tile        {tile_*}
  visibility  {vis_*}
  register    {reg_*}
  scan        {scan_in* scan_out*}
}
set group_edge(tile) south
set group_edge(visibility) north
foreach group {resets clocks static register scan} {
  set group_edge($group) west
}
set edge_layers(north) {M5 M7}
set edge_layers(south) {M5 M7}
set edge_layers(west) {M6}
set edge_pins(north) 164
set edge_pins(south) 519
set edge_pins(west) 102
set supply_layers {M8 M9}

proc port_group {name} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Library name of each mode's model, and the constraints of a session: as
# specified (driven) or without input drivers, as the models were written
# (ideal).
proc model_name {mode corner} {
  if {$mode eq "func"} {
    return ${::top}_$corner
  }
  return ${::top}_${mode}_$corner
}

proc constraints {mode pass} {
  if {$pass eq "driven"} {
    return $::env(VIEWS_[string toupper $mode]_SDC)
  }
  file join $::env(VIEWS_SDC_DIR) ${::top}_${mode}_views.sdc
}

proc slack_text {value} {
  if {$value eq "" || [string match -nocase *inf* $value]} {
    return -
  }
  format %.2f $value
}

# Each step writes its results to a file of its own, which ends with a line
# "end" once the step has run through.
proc open_results {name} {
  open [file join $::work $name.txt] w
}

# ============================================================================
# Abstract
# ============================================================================

if {$step eq "abstract"} {
  set lef $::env(VIEWS_LEF)
  set out [open_results abstract]
  set failures 0
  proc result {ok text} {
    global out failures
    puts $out "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} {
      incr failures
    }
  }

  read_lef $::env(TECH_LEF)
  utl::redirectStringBegin
  read_lef $lef
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set errors [regexp -all {\[ERROR } $messages]
  set warnings [regexp -all {\[WARNING } $messages]
  result [expr {$errors == 0}] "$lef loads with the technology LEF ($errors errors, $warnings warnings)"

  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    result 0 "$lef has no macro $top"
    puts $out "end"
    close $out
    exit 1
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # ----------------------------------------------------------------------------
  # Outline
  # ----------------------------------------------------------------------------

  set die_width [expr {$::env(CORE_WIDTH) + 2 * $::env(DIE_MARGIN)}]
  set die_height [expr {$::env(CORE_HEIGHT) + 2 * $::env(DIE_MARGIN)}]
  set size_ok [expr {abs($width - $die_width) < 0.5 / $dbu && abs($height - $die_height) < 0.5 / $dbu}]
  result $size_ok [format "size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
  result [expr {[$master getType] eq "BLOCK"}] "class [$master getType], BLOCK expected"

  # ----------------------------------------------------------------------------
  # Signal pins
  # ----------------------------------------------------------------------------

  foreach edge {north south west} {
    set count($edge) 0
    set used_layers($edge) {}
  }
  set misplaced {}
  set signal_names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    lappend signal_names $name
    set direction($name) [string tolower [$mterm getIoType]]
    set group [port_group $name]
    if {$group eq ""} {
      lappend misplaced "$name is in no port group"
      continue
    }
    set edge $group_edge($group)
    incr count($edge)
    set shape_count 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        incr shape_count
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $used_layers($edge)} {
          lappend used_layers($edge) $layer
        }
        set on_edge [dict get [dict create \
          north [expr {[$shape yMax] == [$master getHeight]}] \
          south [expr {[$shape yMin] == 0}] \
          west [expr {[$shape xMin] == 0}]] $edge]
        if {!$on_edge || $layer ni $edge_layers($edge)} {
          lappend misplaced [format "%s (%s) at %.3f %.3f on %s, %s edge on %s expected" $name $group \
            [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] $layer \
            $edge [join $edge_layers($edge) " or "]]
        }
      }
    }
    if {$shape_count == 0} {
      lappend misplaced "$name has no shape"
    }
  }
  foreach edge {north south west} {
    result [expr {$count($edge) == $edge_pins($edge)}] \
      "$count($edge) pins assigned to the $edge edge, $edge_pins($edge) specified, on [join [lsort $used_layers($edge)] {, }]"
  }
  result [expr {[llength $misplaced] == 0}] "[llength $misplaced] signal pins off their edge or layer"
  foreach line [lrange $misplaced 0 19] {
    puts $out "  $line"
  }

  # ----------------------------------------------------------------------------
  # Supply pins
  # ----------------------------------------------------------------------------

  set supplies 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    incr supplies
    set name [$mterm getName]
    set strays {}
    foreach layer $supply_layers {
      set shapes($layer) {}
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $supply_layers} {
          lappend strays $layer
          continue
        }
        lappend shapes($layer) [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          expr {$value / double($dbu)}
        }]
      }
    }
    result [expr {[llength $strays] == 0}] \
      "supply $name on [join $supply_layers { and }] only[expr {[llength $strays] ? ", also on [lsort -unique $strays]" : ""}]"
    foreach layer $supply_layers {
      set straps [lsort -real -index 0 $shapes($layer)]
      if {[llength $straps] == 0} {
        puts $out "supply $name $layer: no shapes"
        continue
      }
      set widths [lsort -unique -real [lmap strap $straps { format %.3f [expr {[lindex $strap 2] - [lindex $strap 0]}] }]]
      set pitches {}
      foreach first [lrange $straps 0 end-1] second [lrange $straps 1 end] {
        lappend pitches [format %.3f [expr {[lindex $second 0] - [lindex $first 0]}]]
      }
      puts $out [format "supply %s %s: %d straps, width %s um, pitch %s um, x %.3f to %.3f um, y %.3f to %.3f um" \
        $name $layer [llength $straps] [join $widths /] [join [lsort -unique -real $pitches] /] \
        [lindex $straps 0 0] [lindex $straps end 0] \
        [tcl::mathfunc::min {*}[lmap strap $straps { lindex $strap 1 }]] \
        [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 3 }]]]
    }
  }
  result [expr {$supplies >= 2}] "$supplies supply pins"

  set blocked {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
      lappend blocked [$layer getName]
    }
  }
  puts $out "obstructions on [join $blocked {, }]"

  # ----------------------------------------------------------------------------
  # Pins against the timing models
  # ----------------------------------------------------------------------------

  # A chip top loads every model, so each must carry a library name of its
  # own.
  set expected {}
  foreach mode $modes {
    foreach corner $corners {
      set name [model_name $mode $corner]
      lappend expected $name
      read_liberty $::env(VIEWS_DIR)/$name.lib
    }
  }
  set loaded [lsort [lmap library [get_libs *] { get_name $library }]]
  set names_ok [expr {$loaded eq [lsort $expected]}]
  result $names_ok "[llength $loaded] model libraries [join $loaded {, }][expr {$names_ok ? "" : ", [join [lsort $expected] {, }] expected"}]"

  foreach library_name $expected {
    set library $::env(VIEWS_DIR)/$library_name.lib
    set model_names {}
    set turned {}
    foreach port [get_lib_pins $library_name/$top/*] {
      if {[$port is_bus]} continue
      set name [get_name $port]
      lappend model_names $name
      if {[info exists direction($name)] && [get_property $port direction] ne $direction($name)} {
        lappend turned $name
      }
    }
    set only_lef {}
    foreach name $signal_names {
      if {$name ni $model_names} {
        lappend only_lef $name
      }
    }
    set only_model {}
    foreach name $model_names {
      if {$name ni $signal_names} {
        lappend only_model $name
      }
    }
    result [expr {[llength $only_lef] + [llength $only_model] + [llength $turned] == 0}] \
      "[llength $signal_names] signal pins of the abstract against [llength $model_names] of [file tail $library]: [llength $only_lef] missing from the model, [llength $only_model] missing from the abstract, [llength $turned] of another direction"
    foreach name [lrange [concat $only_lef $only_model $turned] 0 9] {
      puts $out "  $name"
    }
  }

  puts $out "end"
  close $out
  exit [expr {$failures > 0}]
}

# ============================================================================
# Block session
# ============================================================================

# The block's routed netlist with the parasitics that its models came from,
# under the constraints of one mode: with the specified input drivers, or
# with ideal input edges as the models were written.
if {$step eq "block"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set pass $::env(VIEWS_PASS)
  set sdc [constraints $mode $pass]

  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  foreach library $libraries($corner) {
    read_liberty [open_gate_library $library [file join $work liberty_$corner]]
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $top
  read_spef $::env(VIEWS_DIR)/${top}_$corner.spef

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  set out [open_results block_${mode}_${corner}_$pass]
  puts $out "session block $mode $corner $pass $sdc"

  # Every register here is clocked on the rising edge, so a clock pin without
  # a rising arrival is a register that the session leaves untimed. The
  # spare flops count as every other register: their gates stand open.
  set clock_pins [all_registers -edge_triggered -clock_pins]
  set unclocked {}
  foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    if {[sta::vertex_worst_arrival_path_rf $vertex rise max] eq "NULL"} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts $out "registers [llength $clock_pins] [llength $unclocked] [lindex $unclocked 0]"

  # The port delays count from the clock arrival at one register near each
  # clock's mean; the top adds the same arrival to its own port delays.
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set references [array names ::clock_arrival::chosen $clock,*]
    if {[llength $references] != 1} {
      error "no single reference register for $clock: $references"
    }
    set pin $::clock_arrival::chosen([lindex $references 0])
    set vertex [lindex [$pin vertices] 0]
    set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
    puts $out [format "reference %s %.3f %.3f %.3f %s" $clock $late $early [mean_clock_arrival $clock] \
      [get_full_name $pin]]
  }

  set block [ord::get_db_block]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set group [port_group $name]
    if {$group in {"" clocks static}} continue
    set direction [get_property $port direction]
    set loads 0
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
    }
    if {$direction eq "input" && $loads == 0} {
      puts $out "port $name $group $direction unread"
      continue
    }
    puts $out "port $name $group $direction [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
  }
  puts $out "end"
  close $out
  exit
}

# ============================================================================
# Chip-top session
# ============================================================================

# A top that holds the block as one instance of its abstract and model, with
# the block's own constraints applied at the top's ports.
if {$step eq "top"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set pass $::env(VIEWS_PASS)
  set sdc [constraints $mode $pass]
  set library_name [model_name $mode $corner]
  set model $::env(VIEWS_DIR)/$library_name.lib

  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEWS_LEF)
  foreach library $libraries($corner) {
    read_liberty $library
  }
  read_liberty $model

  # ----------------------------------------------------------------------------
  # Top netlist
  # ----------------------------------------------------------------------------

  set master [[ord::get_db] findMaster $top]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set width($name) [expr {max($bit + 1, [info exists width($name)] ? $width($name) : 0)}]
    set direction($name) [string tolower [$mterm getIoType]]
  }
  set names [lsort [array names width]]
  set netlist [file join $work chip_top.v]
  set channel [open $netlist w]
  puts $channel "module chip_top ([join $names {, }]);"
  foreach name $names {
    set range [expr {$width($name) > 0 ? "\[[expr {$width($name) - 1}]:0\] " : ""}]
    puts $channel "  $direction($name) $range$name;"
  }
  puts $channel "  $top u_$top ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $netlist
  link_design chip_top

  # ----------------------------------------------------------------------------
  # Constraints
  # ----------------------------------------------------------------------------

  # The block's reference arrivals, from its own session at this corner.
  set reference_file [file join $work block_${mode}_${corner}_$pass.txt]
  set channel [open $reference_file]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "reference"} {
      set clock [lindex $line 1]
      set late($clock) [lindex $line 2]
      set early($clock) [lindex $line 3]
    }
  }
  close $channel

  # Inside the block each port delay counts from the reference register's
  # clock arrival, late for setup and early for hold. The model holds no
  # register, so every input delay of the block's constraints gets that
  # arrival added here, and every output delay has it taken off.
  rename set_input_delay block_set_input_delay
  rename set_output_delay block_set_output_delay
  proc set_input_delay {args} {
    shift_port_delay block_set_input_delay 1 $args
  }
  proc set_output_delay {args} {
    shift_port_delay block_set_output_delay -1 $args
  }
  proc shift_port_delay {command sign arguments} {
    set values {}
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock {
          set clock [lindex $arguments [incr index]]
        }
        -max - -min {
          lappend sides [string range $word 1 end]
        }
        -reference_pin - -clock_fall - -rise - -fall - -add_delay - -network_latency_included -
        -source_latency_included {
          error "$command: the top does not shift port delays given with $word"
        }
        default {
          lappend values $word
        }
      }
    }
    if {[llength $values] != 2 || ![info exists clock]} {
      error "$command: expected -clock, a delay and ports in '$arguments'"
    }
    lassign $values delay ports
    if {[llength $sides] == 0} {
      set sides {max min}
    }
    foreach side $sides {
      set arrival [expr {$side eq "max" ? $::late($clock) : $::early($clock)}]
      $command -clock $clock -$side [expr {$delay + $sign * $arrival}] $ports
    }
  }

  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  set out [open_results top_${mode}_${corner}_$pass]
  puts $out "session top $mode $corner $pass $sdc"

  # ----------------------------------------------------------------------------
  # Clock insertion delay of the model
  # ----------------------------------------------------------------------------

  # The model's clock tree arcs at their first input slew (an ideal edge).
  set channel [open $model]
  set text [read $channel]
  close $channel
  proc pin_body {text name} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
      error "no pin $name in the model"
    }
    set finish [string first "\n    pin(" $text [expr {$start + 1}]]
    string range $text $start $finish
  }
  foreach clock [lsort [array names late]] {
    set body [pin_body $text $clock]
    foreach side {min max} {
      set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(\\w+\\) \\\{\\s*values\\(\"(\[-0-9.e\]+)"
      if {![regexp $pattern $body -> value($side)]} {
        error "$model: no ${side}_clock_tree_path rise arc on $clock"
      }
    }
    puts $out [format "tree %s %.2f %.2f" $clock $value(min) $value(max)]
  }

  # ----------------------------------------------------------------------------
  # Port slacks
  # ----------------------------------------------------------------------------

  # Both modes hold the static inputs by case analysis, so the model should
  # carry no arc at them.
  foreach port [get_ports [dict get $groups static]] {
    set name [get_full_name $port]
    puts $out "arcs $name [regexp -all {\mtiming\(\)} [pin_body $text $name]]"
  }

  foreach port [get_ports *] {
    set name [get_full_name $port]
    set group [port_group $name]
    if {$group in {"" clocks static}} continue
    set capacitance [get_property [get_lib_pins $library_name/$top/$name] capacitance]
    puts $out "port $name $group [get_property $port direction] [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]] [format %.2f $capacitance]"
  }
  puts $out "end"
  close $out
  exit
}

# ============================================================================
# Summary
# ============================================================================

if {$step ne "summary"} {
  error "unknown step $step"
}

set tolerance(ideal) $::env(VIEWS_TOLERANCE)
set tolerance(driven) $::env(VIEWS_DRIVEN_TOLERANCE)
set failures 0
set report [open $::env(VIEWS_REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}
proc result {ok text} {
  say "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

# Results of one step, or a failure when the step did not run through.
proc results {name} {
  set path [file join $::work $name.txt]
  if {![file exists $path]} {
    result 0 "step $name wrote no results"
    return {}
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    result 0 "step $name did not run to its end"
    return {}
  }
  lrange $lines 0 end-1
}

# Timing sessions of the run, each a mode, corner and input pass
set sessions {}
foreach entry $::env(VIEWS_SESSIONS) {
  lassign [split $entry :] name mode corner pass
  if {$name eq "top"} {
    lappend sessions [list $mode $corner $pass]
  }
}

set model_names {}
foreach mode $modes {
  foreach corner $corners {
    lappend model_names [model_name $mode $corner].lib
  }
}
say "views: $::env(VIEWS_LEF), [join $model_names {, }] in $::env(VIEWS_DIR)"

say ""
say "Abstract"
foreach line [results abstract] {
  if {[regexp {^(PASS|FAIL) (.*)$} $line -> verdict text]} {
    result [expr {$verdict eq "PASS"}] $text
  } else {
    say $line
  }
}

if {[llength $sessions] > 0} {
  say ""
  say "block: $::env(VIEWS_NETLIST) with ${top}_slow.spef and ${top}_fast.spef"
  say [format "tolerance: the top may read a group's or a port's slack %.1f ps better than the block with ideal input edges, and a group's %.1f ps better with the input drivers" \
    $tolerance(ideal) $tolerance(driven)]
  say "resets: not compared, since the block bounds them with -ignore_clock_latency and the model's setup arc holds the clock's insertion delay"
  say "static: test_mode and scan_en are held by case analysis in both modes, so neither side times them"

  set listed {}
  foreach session $sessions {
    lassign $session mode corner pass
    set block_lines [results block_${mode}_${corner}_$pass]
    set top_lines [results top_${mode}_${corner}_$pass]
    array unset block_port
    array unset top_port
    array unset static_arcs
    set counted 0
    foreach line $block_lines {
      switch [lindex $line 0] {
        reference {
          lassign $line - clock late early mean pin
          set reference($mode,$corner,$pass,$clock) [list $late $early $mean $pin]
        }
        registers {
          lassign $line - count unclocked first
          set counted 1
          result [expr {$unclocked == 0}] \
            "$session: $count register clock pins in the block, $unclocked without a rising edge[expr {$unclocked ? " ($first)" : ""}]"
        }
        port {
          set block_port([lindex $line 1]) [lrange $line 2 end]
        }
      }
    }
    foreach line $top_lines {
      switch [lindex $line 0] {
        tree {
          lassign $line - clock minimum maximum
          set tree($mode,$corner,$pass,$clock) [list $minimum $maximum]
        }
        arcs {
          set static_arcs([lindex $line 1]) [lindex $line 2]
        }
        port {
          set top_port([lindex $line 1]) [lrange $line 2 end]
        }
      }
    }
    if {[array size block_port] == 0 || [array size top_port] == 0} continue
    if {!$counted} {
      result 0 "$session: the block session counted no register clock pins"
    }

    set static_names [lsort [array names static_arcs]]
    set static_total [tcl::mathop::+ 0 {*}[lmap name $static_names { set static_arcs($name) }]]
    result [expr {$static_names eq [lsort [dict get $groups static]] && $static_total == 0}] \
      "$session: [model_name $mode $corner] has $static_total arcs at [join $static_names { and }]"

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    foreach group {tile visibility register scan resets} {
      foreach check {setup hold} {
        set worst($group,$check,block) {}
        set worst($group,$check,top) {}
      }
    }
    set unmatched {}
    set unread 0
    set scan_ports 0
    set scan_untimed {}
    foreach name [lsort -dictionary [array names block_port]] {
      set block_values $block_port($name)
      if {![info exists top_port($name)]} {
        lappend unmatched "$name has no pin at the top"
        continue
      }
      lassign $top_port($name) group direction top_setup top_hold capacitance
      if {[lindex $block_values 2] eq "unread"} {
        incr unread
        if {$top_setup ne "-" || $top_hold ne "-"} {
          lappend unmatched "$name is unread in the block but timed at the top"
        }
        continue
      }
      lassign $block_values - - block_setup block_hold
      if {$group eq "scan"} {
        incr scan_ports
        if {"-" in [list $block_setup $block_hold $top_setup $top_hold]} {
          lappend scan_untimed $name
        }
      }
      foreach check {setup hold} block_slack [list $block_setup $block_hold] top_slack [list $top_setup $top_hold] {
        if {($block_slack eq "-") != ($top_slack eq "-")} {
          lappend unmatched "$name $check is timed on one side only (block $block_slack, top $top_slack)"
          continue
        }
        if {$block_slack eq "-"} continue
        foreach side {block top} slack [list $block_slack $top_slack] {
          set current $worst($group,$check,$side)
          if {$current eq "" || $slack < [lindex $current 0]} {
            set worst($group,$check,$side) [list $slack $name]
          }
        }
        set difference [expr {$top_slack - $block_slack}]
        if {$group ne "resets" && abs($difference) > $tolerance(ideal)} {
          lappend listed [list $session $name $check $block_slack $top_slack $difference $capacitance]
        }
      }
    }
    result [expr {[llength $unmatched] == 0}] \
      "$session: every port timed alike in the block and at the top ($unread unread inputs untimed on both sides)"
    foreach line [lrange $unmatched 0 9] {
      say "  $line"
    }

    # A scan port left untimed on both sides would pass the comparison, as a
    # chain end behind a held-open clock gate can be.
    result [expr {$scan_ports > 0 && [llength $scan_untimed] == 0}] \
      "$session: $scan_ports scan ports, [llength $scan_untimed] not timed for setup and hold on both sides[expr {[llength $scan_untimed] ? " ([join $scan_untimed {, }])" : ""}]"

    # ------------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------------

    say ""
    say [format "%-5s %-6s %-7s %-11s %-5s %9s %9s %9s  %s" mode corner inputs group check "block" "top" "top-block" "worst port (block, top)"]
    foreach group {tile visibility register scan resets} {
      foreach check {setup hold} {
        lassign $worst($group,$check,block) block_slack block_name
        lassign $worst($group,$check,top) top_slack top_name
        if {$block_slack eq "" && $top_slack eq ""} {
          say [format "%-5s %-6s %-7s %-11s %-5s %9s %9s %9s  %s" $mode $corner $pass $group $check - - - "no check on either side"]
          continue
        }
        if {$block_slack eq "" || $top_slack eq ""} {
          result 0 "$session $group $check is timed on one side only"
          continue
        }
        set difference [expr {$top_slack - $block_slack}]
        set line [format "%-5s %-6s %-7s %-11s %-5s %9.2f %9.2f %+9.2f  %s, %s" $mode $corner $pass $group $check \
          $block_slack $top_slack $difference $block_name $top_name]
        if {$group eq "resets"} {
          say "$line  (not compared)"
        } elseif {$block_slack < 0 || $top_slack < 0} {
          result 0 "$line  (negative slack)"
        } elseif {$difference > $tolerance($pass)} {
          result 0 "$line  (top reads better by more than [format %.1f $tolerance($pass)] ps)"
        } else {
          say $line
        }
      }
    }
    say ""
  }

  # --------------------------------------------------------------------------
  # Ports beyond the tolerance
  # --------------------------------------------------------------------------

  # A port is listed when the two sides differ by more than the ideal-edge
  # tolerance. With ideal edges the top may not read it better by more.
  say [format "Ports whose top and block slacks differ by more than %.1f ps" $tolerance(ideal)]
  say [format "%-5s %-6s %-7s %-20s %-5s %9s %9s %9s %9s" mode corner inputs port check block top top-block "pin (fF)"]
  foreach entry [lsort -real -index 5 $listed] {
    lassign $entry session name check block_slack top_slack difference capacitance
    lassign $session mode corner pass
    set line [format "%-5s %-6s %-7s %-20s %-5s %9.2f %9.2f %+9.2f %9.2f" $mode $corner $pass $name $check \
      $block_slack $top_slack $difference $capacitance]
    if {$pass eq "ideal" && $difference > $tolerance(ideal)} {
      result 0 "$line  (top reads better)"
    } else {
      say $line
    }
  }
  say "[llength $listed] entries"

  # --------------------------------------------------------------------------
  # Clock insertion delay
  # --------------------------------------------------------------------------

  # The model's clock tree arcs against the block's registers: their mean
  # arrival with ideal edges and with the drivers, and the reference
  # register's early and late arrival with the drivers.
  say ""
  say "Clock insertion delay (ps)"
  say [format "%-5s %-6s %-8s %10s %10s %12s %12s %12s %12s" mode corner clock "model min" "model max" \
    "mean ideal" "mean driven" "ref. early" "ref. late"]
  foreach mode $modes {
    foreach corner $corners {
      foreach clock {clk reg_clk} {
        if {![info exists tree($mode,$corner,ideal,$clock)] || ![info exists reference($mode,$corner,driven,$clock)]
            || ![info exists reference($mode,$corner,ideal,$clock)]} continue
        lassign $tree($mode,$corner,ideal,$clock) minimum maximum
        lassign $reference($mode,$corner,driven,$clock) late early mean
        say [format "%-5s %-6s %-8s %10.2f %10.2f %12.2f %12.2f %12.2f %12.2f" $mode $corner $clock $minimum $maximum \
          [lindex $reference($mode,$corner,ideal,$clock) 2] $mean $early $late]
      }
    }
  }
}

say ""
if {$failures == 0} {
  say "VIEWS PASS"
} else {
  say "VIEWS FAIL: $failures failures"
}
close $report
exit [expr {$failures > 0}]
