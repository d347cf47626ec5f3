# ============================================================================
# route.tcl  Routing of the touched nets with every other held
# ============================================================================

set build $::env(ECO_FLOW_BUILD)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $build/1_edit.def
set block [ord::get_db_block]

set touched [dict create]
set touched_file [open $build/touched_nets.txt]
foreach name [split [string trim [read $touched_file]] "\n"] {
  dict set touched $name 1
}
close $touched_file

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# The router moves neighbouring wires of any regular net, whatever their
# wire type, so every net outside the change becomes special in this
# session, with its shapes as special wires. It then routes the touched nets
# alone, and only their wiring goes back into the ECO's DEF.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lassign [$shape getViaXY] x y
      if {$via ne "NULL"} {
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wires, $shapes shapes"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layers [split $::env(ECO_ROUTE_LAYERS) -]
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
global_route -congestion_report_file $build/route_congestion.rpt -verbose
detailed_route \
  -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] \
  -output_drc $build/route_drc.rpt \
  -verbose 1
write_def $build/2_route.def
