# ============================================================================
# bad_spares.tcl  Final layout with one cluster gone and one input open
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

write_def $::env(BAD_SPARES_DEF)
puts "bad_spares: $removed cells of grid07 removed, spare_grid08_nand2_0/A left open"
