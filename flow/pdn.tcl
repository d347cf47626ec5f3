# ============================================================================
# pdn.tcl  Power grid on M1, M2, M8 and M9
# ============================================================================

set build $::env(FLOW_BUILD)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_db $build/1_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Cell rails on M1 and M2 are joined by via stacks straight to the M9 straps,
# which cross them. The M9 pitch puts a VDD and a VSS strap over every macro,
# and each stack is kept one cut wide, so that M3 to M7 lose few tracks under
# a strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 3.84 -pitch 8.64 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# M8 straps cross the whole core in the two gaps between macro rows, where the
# floorplan left strips without rows, since no stack from a rail can pass M8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set macro_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_rows [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set macro_height [expr {[[$inst getBBox] getDY] / double($dbu)}]
  }
}
set macro_rows [lsort -real -unique $macro_rows]
set strap_width 0.48
foreach lower [lrange $macro_rows 0 end-1] upper [lrange $macro_rows 1 end] {
  set strip_centre [expr {($lower + $macro_height + $upper) / 2.0}]
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_width \
    -offset [expr {$strip_centre - 1.5 * $strap_width - $core_lly}] -pitch 20.0 -number_of_straps 1
}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Via stacks join each M9 strap that crosses a macro to the macro's M4 supply
# stripes.
define_pdn_grid -name macros -macro -cells $::env(MACRO_CELL) -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The drop analysis needs M8 and M9 resistances, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
