# ============================================================================
# repair.tcl  Legal placement, design and timing repair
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
read_db $build/5_scan_stitch.odb
read_sdc $::env(FLOW_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

# scan_en is held by case analysis, so its buffer tree is asked for.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Ideal clocks at the slow corner, with 5% derates and the uncertainty.
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file $build/6_congestion.rpt
write_guides $build/6_repair.guide

# Only M6 crosses a band, since M1 to M4 are closed over the macros and M5
# and M7 run north to south. Each net whose M6 route spans the inner column
# of a band counts once against the M6 tracks over the core's height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set probe(west) [$core xMin]
set probe(east) [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  if {$middle < $centre_x} {
    set probe(west) [expr {max($probe(west), $middle)}]
  } else {
    set probe(east) [expr {min($probe(east), $middle)}]
  }
}
set m6 [[ord::get_db_tech] findLayer M6]
set tracks [expr {[$core dy] / [$m6 getPitch]}]

set crossing(west) 0
set crossing(east) 0
set guides [open $build/6_repair.guide]
while {[gets $guides line] >= 0} {
  if {$line eq "("} {
    set counted(west) 0
    set counted(east) 0
  } elseif {[regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) M6$} $line -> x0 y0 x1 y1]} {
    foreach side {west east} {
      if {!$counted($side) && $x0 < $probe($side) && $x1 > $probe($side)} {
        set counted($side) 1
        incr crossing($side)
      }
    }
  }
}
close $guides
foreach side {west east} {
  puts "congestion: $side band, $crossing($side) nets cross on M6 against [format %.0f $tracks] tracks\
    ([format %.0f [expr {100.0 * $crossing($side) / $tracks}]]%) at x = [format %.1f [expr {$probe($side) / double($dbu)}]] um"
}

write_db $build/6_repair.odb
write_def $build/6_repair.def
