# ============================================================================
# changes.txt  Pin changes of the unload-order ECO
# ============================================================================

# One row for every pin that the ECO moves, in the same form as the
# clipped-status table. The nets named unload_order_* are new, and every
# other net exists in the release 2.0.1 final database.

# ----------------------------------------------------------------------------
# Refusal of UNLOAD on the tile's own busy flag (cluster grid41)
# ----------------------------------------------------------------------------

# _006323_ is the QN of u_config.busy_status, net4162 the complement of
# u_tile.tile_busy (a buffer of its QN), and _080017_ the OR2 that forms the
# complemented refusal of an UNLOAD write from captured_data[1].

# instance                      pin  old net                      new net
spare_grid41_nand2_0            A    spare_grid41_one             _006323_
spare_grid41_nand2_0            B    spare_grid41_one             net4162
spare_grid41_nand2_0            Y    -                            unload_order_busy
spare_grid41_inv_0              A    spare_grid41_zero            unload_order_busy
spare_grid41_inv_0              Y    -                            unload_order_busy_n
_080017_                        B    _006323_                     unload_order_busy_n

# ----------------------------------------------------------------------------
# Load start held back by an unload request (cluster grid26)
# ----------------------------------------------------------------------------

# _024140_ is u_tile.load_request (an inverter of its QN), _024148_ the
# complement of u_config.unload_request, and _106617_ the AND5 that forms
# start_load. The load request has no other load.

# instance                      pin  old net                      new net
spare_grid26_and4_0             A    spare_grid26_one             _024140_
spare_grid26_and4_0             B    spare_grid26_one             _024148_
spare_grid26_and4_0             Y    -                            unload_order_load_request
_106617_                        A    _024140_                     unload_order_load_request
