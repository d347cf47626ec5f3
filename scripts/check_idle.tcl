# ============================================================================
# check_idle.tcl  Idle against full-load standard-cell power
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set limit_percent 15.0
set scope $::env(POWER_SCOPE)

set block [read_layout]
read_timing $block

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The SAIF reader takes the ports, macros and clock gates from the dump. The
# simulator writes the kit cells' activity on the nets of the top module
# only, so each of those nets' activity goes on the pin that drives it.
proc annotate_nets {file_name scope} {
  set path [split $scope /]
  set stack {}
  set duration 0
  set nets 0
  set annotated 0
  set missing 0
  set input [open $file_name]
  while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION (\d+)\)$} $line -> value]} {
      set duration $value
    } elseif {[regexp {^\(TIMESCALE 1 ps\)$} $line]} {
      set picoseconds 1
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
      lappend stack NET
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[lindex $stack end] eq "NET" && [lrange $stack 0 end-1] eq $path} {
      if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
        close $input
        error "unparsed line in $file_name: $line"
      }
      incr nets
      set net [get_nets -quiet [string map {\\ {}} $name]]
      if {$net eq ""} {
        incr missing
        continue
      }
      if {$duration == 0} continue

      # Every net is annotated in both windows, so that none keeps the other
      # window's figure. A net unknown all window (a macro output between
      # reads) is taken as half high.
      set density [expr {$toggles / ($duration * 1e-12)}]
      set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        sta::set_power_pin_activity $pin $density $duty
        incr annotated
      }
    }
  }
  close $input
  if {![info exists picoseconds]} {
    error "$file_name does not count in picoseconds"
  }
  list $duration $nets $annotated $missing
}

# Standard-cell power is the total less the macros and pads.
proc window_power {name file_name scope expected_ps} {
  read_saif -scope $scope $file_name
  lassign [annotate_nets $file_name $scope] duration nets annotated missing
  if {$duration != $expected_ps} {
    error "$file_name lasts $duration ps, the $name window $expected_ps ps"
  }
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  set cells [expr {$total - $macro - $pad}]
  puts [format "%-5s window %8.1f ns, %6d nets, %6d driver pins annotated, %4d nets not in the layout" \
    $name [expr {$duration / 1000.0}] $nets $annotated $missing]
  puts [format "%-5s power: standard cells %7.3f mW, macros %7.3f mW, total %7.3f mW" \
    $name [expr {$cells * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}]]
  list $cells $nets $missing
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

lassign [window_power load $::env(POWER_LOAD_SAIF) $scope $::env(POWER_LOAD_PS)] load_power load_nets load_missing
lassign [window_power idle $::env(POWER_IDLE_SAIF) $scope $::env(POWER_IDLE_PS)] idle_power idle_nets idle_missing
report_activity_annotation

# Nets that layout repair split keep their activity on the driver side and
# the rest is propagated, but a netlist that does not belong to the layout
# would leave most nets out.
set failures 0
foreach {name nets missing} [list load $load_nets $load_missing idle $idle_nets $idle_missing] {
  if {$nets == 0 || $missing > 0.05 * $nets} {
    puts "FAIL $name: $missing of $nets simulated nets are not in the layout"
    incr failures
  }
}

if {$load_power <= 0} {
  puts "FAIL no standard-cell power under load"
  incr failures
} else {
  set ratio [expr {100.0 * $idle_power / $load_power}]
  if {$ratio <= $limit_percent} {
    puts [format "PASS idle ratio %.2f%% of full load, limit %.0f%%" $ratio $limit_percent]
  } else {
    puts [format "FAIL idle ratio %.2f%% of full load, limit %.0f%%" $ratio $limit_percent]
    incr failures
  }
}

if {$failures == 0} {
  puts "IDLE PASS"
} else {
  puts "IDLE FAIL: $failures failures"
  exit 1
}
