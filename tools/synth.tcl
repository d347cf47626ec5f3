# ============================================================================
# synth.tcl  Synthesis of mce onto the slow-corner cells
# ============================================================================

set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units, so the macro's view (in ns) goes last.
foreach library $env(SLOW_LIBS) {
  read_liberty $library
}
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, so only the DFFHQN flops that scan insertion
# swaps for SDFH are left. Flops come from the first threshold alone.
set first_vt [lindex $env(VT_SUFFIXES) 0]
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
foreach vt [lrange $env(VT_SUFFIXES) 1 end] {
  lappend barred DFFHQN*_ASAP7_75t_$vt
}
foreach vt $env(VT_SUFFIXES) {
  if {"ICGx1_ASAP7_75t_$vt" ne $env(CLOCK_GATE_CELL)} {
    lappend barred ICGx1_ASAP7_75t_$vt
  }
}
set_dont_use $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first_vt H] -low [list TIELOx1_ASAP7_75t_$first_vt L]

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and polarity for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates sit below the unit gates of the RTL, on the same cell.
set_clock_gating -cells $env(CLOCK_GATE_CELL)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $env(TOP) {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_SOURCE_DIR) $env(SYNTH_SDC)

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
write_netlist $out/$env(TOP).v
write_hints $out/hints
