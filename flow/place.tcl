# ============================================================================
# place.tcl  Timing-driven global placement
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
read_db $build/3_scan_insert.odb
read_sdc $::env(FLOW_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement \
  -timing_driven \
  -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_place.odb
write_def $build/4_place.def
