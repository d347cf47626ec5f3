# ============================================================================
# bad_spares.tcl  Final layout with one cluster gone, one input open and
#                 one spare gate's enable on its TIELO
# ============================================================================

source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

set block [read_layout]

# Cluster grid07 removed, and the first NAND2 of grid08 with input A open
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_grid07_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set input [[$block findInst spare_grid08_nand2_0] findITerm A]
if {$removed == 0 || [$input getNet] eq "NULL"} {
  error "bad_spares: the layout has no cluster grid07 or no tied input on spare_grid08_nand2_0"
}
$input disconnect

# The clock gate of grid09 closed: its enable moved from the TIEHI net to
# the TIELO net
set enable [[$block findInst spare_grid09_gate_0] findITerm ENA]
set zero [$block findNet spare_grid09_zero]
if {[$enable getNet] eq "NULL" || [[$enable getNet] getName] ne "spare_grid09_one" || $zero eq "NULL"} {
  error "bad_spares: the enable of spare_grid09_gate_0 is not on spare_grid09_one"
}
$enable disconnect
$enable connect $zero

write_def $::env(BAD_SPARES_DEF)
puts "bad_spares: $removed cells of grid07 removed, spare_grid08_nand2_0/A left open,\
  spare_grid09_gate_0/ENA on spare_grid09_zero"
