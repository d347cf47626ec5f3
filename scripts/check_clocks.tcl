# ============================================================================
# check_clocks.tcl  Clock insertion delay and skew of the built trees
# ============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

set block [read_layout]
if {![clock_tree_built $block $::env(CORE_CLOCK_PORT)]} {
  result 0 "no clock tree is built, so there is no insertion delay or skew to measure"
  puts "CLOCKS FAIL: $failures failures"
  exit 1
}
read_timing $block
sta::worst_slack_cmd max

# Latency of a sink's rising clock edge at the late derate, in ps.
proc latency {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  sta::time_sta_ui [$path arrival]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew of each clock
# ----------------------------------------------------------------------------

# Sinks are the registers' and macros' clock pins, the spare flops behind
# their open gates among them. The global skew spans every sink of a clock,
# across the unit gates, and is a figure for the record; the timing checks
# hold the skew between the registers of a path.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set spare_sinks [llength [lsearch -all -glob [lmap pin $sinks { get_full_name $pin }] spare_*]]
  puts "clock $name: $spare_sinks of [llength $sinks] sinks are spare flops"
  if {[llength $sinks] == 0} {
    result 0 "clock $name reaches no sink"
    continue
  }
  set latencies [lmap pin $sinks { latency $pin }]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "clock %-8s %6d sinks, insertion delay %6.1f to %6.1f ps (mean %6.1f), global skew %6.1f ps" \
    $name [llength $sinks] $earliest $latest $mean [expr {$latest - $earliest}]]
}
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The bank macros hang on the crossbar gate's branch, so that the gate's
# insertion delay is common to each macro and its bank-side registers. Each
# macro's clock must arrive within 5% of the core period of every one of its
# bank's registers, the window that sign-off gives port registers on ASAP7.
set window_ps [expr {0.05 * [get_property [get_clocks $::env(CORE_CLOCK_PORT)] period]}]
set banks 0
foreach macro [lsort -dictionary [lmap cell [get_cells -quiet u_crossbar.g_bank*.u_bank.u_sram.u_macro] { get_full_name $cell }]] {
  if {![regexp {g_bank\[(\d+)\]} $macro -> bank]} {
    error "no bank number in $macro"
  }
  incr banks
  set macro_latency [latency [get_pins $macro/clk]]
  set registers [get_pins -quiet u_crossbar.g_bank?$bank?.u_bank.*/CLK]
  if {[llength $registers] == 0} {
    result 0 "bank $bank has no bank-side registers"
    continue
  }
  set latencies [lmap pin $registers { latency $pin }]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  set spread [expr {max(abs($macro_latency - $earliest), abs($macro_latency - $latest))}]
  result [expr {$spread <= $window_ps}] [format \
    "bank %2d: macro clock at %6.1f ps, its %3d registers at %6.1f to %6.1f ps, %5.1f ps apart, limit %.1f ps" \
    $bank $macro_latency [llength $registers] $earliest $latest $spread $window_ps]
}
result [expr {$banks == $::env(CHECK_BANKS)}] "$banks bank macros found, $::env(CHECK_BANKS) expected"

if {$failures == 0} {
  puts "CLOCKS PASS"
} else {
  puts "CLOCKS FAIL: $failures failures"
  exit 1
}
