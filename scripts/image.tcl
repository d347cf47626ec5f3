# ============================================================================
# image.tcl  Layout picture of a DEF checkpoint
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(IMAGE_DEF)

# Supply nets hide the cells, so they are left out.
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
