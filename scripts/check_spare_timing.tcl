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
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The timer passes no edge through a clock gate whose test input is held at
# 1, so scan_en is left free, as in shift, where it is high and every gate
# passes the clock.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# The timer also stops the clock at a gate whose enable is tied low, though
# its test input opens it in shift, so this session takes the tie off each
# spare gate's enable.
set gates 0
foreach inst [$block getInsts] {
  if {![string match spare_*_gate_0 [$inst getName]]} continue
  [$inst findITerm ENA] disconnect
  incr gates
}
puts "clocks: $gates spare clock gates opened by their test input"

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
