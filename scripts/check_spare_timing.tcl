# ============================================================================
# check_spare_timing.tcl  Shift timing into and out of the spare flops
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set corner $::env(TIMING_CORNER)
if {$corner ni {slow fast}} {
  puts "SPARE TIMING FAIL: TIMING_CORNER is '$corner', not slow or fast"
  exit 1
}
set block [read_layout]
read_libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The spare gates stand open, their enable on the cluster's TIEHI, and the
# shift constraints hold their test input at 1 as every other gate's. The
# libraries read without the gates' conditional output arcs
# (gate_library.tcl) pass the clock through them.
set gates 0
foreach inst [$block getInsts] {
  if {![string match spare_*_gate_0 [$inst getName]]} continue
  incr gates
}
puts "clocks: $gates spare clock gates, open"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir build/checks
set spef build/checks/spare_timing_[pid].spef
write_spef $spef
read_spef $spef
file delete $spef

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Spare flops, and the scan inputs that their outputs drive
set flop_count [llength [get_cells spare_*_flop_*]]
set failures 0
set check [expr {$corner eq "slow" ? "max" : "min"}]
set into [get_pins spare_*_flop_*/SI]
set out_of [get_pins spare_*_flop_*/QN]
foreach {label pins option} [list into $into -to out_of $out_of -through] {
  set paths [find_timing_paths -path_delay $check {*}$option $pins -group_path_count [expr {2 * $flop_count}] -endpoint_path_count 1]
  set worst inf
  foreach path $paths {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  set expected $flop_count
  puts [format "%s %s: %d paths %s the %d spare flops, worst slack %.1f ps" $corner $check [llength $paths] \
    [expr {$label eq "into" ? "into" : "out of"}] $flop_count [expr {$worst == inf ? 0 : $worst}]]
  # At FF, each link's slack less the delay of its delay cell: a figure of
  # what the link would keep without the cell, the cell's wire counted as
  # the link's. It judges the cells, and fails nothing.
  if {$check eq "min"} {
    set without {}
    foreach path $paths {
      set cell_in ""
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[regexp {^link_spare_.*/A$} $name]} {
          set cell_in [get_property $point arrival]
        } elseif {[regexp {^link_spare_.*/Y$} $name] && $cell_in ne ""} {
          lappend without [expr {[sta::time_sta_ui [$path slack]] - ([get_property $point arrival] - $cell_in)}]
          break
        }
      }
    }
    if {[llength $without]} {
      set meeting [llength [lmap value $without { expr {$value >= 0 ? 1 : [continue]} }]]
      puts [format "%s links %s: %d of %d would meet hold without their delay cell, least slack without it %.1f ps" \
        $corner $label $meeting [llength $without] [tcl::mathfunc::min {*}$without]]
    }
  }
  if {[llength $paths] < $expected} {
    puts "FAIL $label: [llength $paths] timed paths for $flop_count spare flops"
    incr failures
  } elseif {$worst < 0} {
    puts "FAIL $label: worst slack [format %.1f $worst] ps"
    incr failures
  }
}

if {$failures} {
  puts "SPARE TIMING FAIL: $failures failures"
  exit 1
}
puts "SPARE TIMING PASS: shift paths into and out of $flop_count spare flops timed and met at $corner"
