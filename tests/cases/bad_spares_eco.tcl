# ============================================================================
# bad_spares_eco.tcl  ECO layout with one spare input moved unlisted
# ============================================================================

source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

set block [read_layout]

# Input A of the fourth NAND2 of registers_a moved from its TIEHI net onto
# the data net _037742_, which the ECO also takes to the OR4 of that cluster
set input [[$block findInst spare_registers_a_nand2_3] findITerm A]
set data [$block findNet _037742_]
if {[$input getNet] eq "NULL" || [[$input getNet] getName] ne "spare_registers_a_one" || $data eq "NULL"} {
  error "bad_spares_eco: spare_registers_a_nand2_3/A is not on spare_registers_a_one, or the layout has no net _037742_"
}
$input disconnect
$input connect $data

write_def $::env(BAD_SPARES_DEF)
puts "bad_spares_eco: spare_registers_a_nand2_3/A moved onto _037742_"
