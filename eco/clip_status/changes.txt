# ============================================================================
# changes.txt  Pin changes of the clipped-status ECO
# ============================================================================

# One row for every pin that the ECO moves, spare and existing pins alike.
# An old net of "-" is an open output. The nets named clip_* and version_*
# are new, and every other net exists in the release 2.0.1 final database.

# ----------------------------------------------------------------------------
# Flag at the decoder hand-off (cluster grid41)
# ----------------------------------------------------------------------------

# instance                      pin  old net                      new net
spare_grid41_and4_0             A    spare_grid41_one             _038273_
spare_grid41_and4_0             B    spare_grid41_one             _019877_
spare_grid41_and4_0             C    spare_grid41_one             net3336
spare_grid41_and4_0             Y    -                            clip_taken_next
spare_grid41_flop_0             D    spare_grid41_zero            clip_taken_next

# ----------------------------------------------------------------------------
# Status register, set and clear (cluster registers_b)
# ----------------------------------------------------------------------------

# instance                      pin  old net                      new net
spare_registers_b_flop_0        D    spare_registers_b_zero       clip_status_next
spare_registers_b_inv_0         A    spare_registers_b_zero       spare_registers_b_flop_0_qn
spare_registers_b_inv_0         Y    -                            clip_status
spare_registers_b_inv_1         A    spare_registers_b_zero       _000143_
spare_registers_b_inv_1         Y    -                            clip_clear_data
spare_registers_b_nand2_0       A    spare_registers_b_one        _050948_
spare_registers_b_nand2_0       B    spare_registers_b_one        clip_clear_data
spare_registers_b_nand2_0       Y    -                            clip_clear_n
spare_registers_b_nand2_1       A    spare_registers_b_one        clip_status
spare_registers_b_nand2_1       B    spare_registers_b_one        clip_clear_n
spare_registers_b_nand2_1       Y    -                            clip_keep_n
spare_registers_b_nand2_2       A    spare_registers_b_one        spare_grid41_flop_0_qn
spare_registers_b_nand2_2       B    spare_registers_b_one        clip_keep_n
spare_registers_b_nand2_2       Y    -                            clip_status_set
spare_registers_b_and4_0        A    spare_registers_b_one        net3336
spare_registers_b_and4_0        B    spare_registers_b_one        clip_status_set
spare_registers_b_and4_0        Y    -                            clip_status_next

# ----------------------------------------------------------------------------
# Read data bits 4 and 8 (cluster registers_a)
# ----------------------------------------------------------------------------

# instance                      pin  old net                      new net
spare_registers_a_aoi22_0       A1   spare_registers_a_zero       _022931_
spare_registers_a_aoi22_0       A2   spare_registers_a_zero       clip_status
spare_registers_a_aoi22_0       B1   spare_registers_a_zero       _037818_
spare_registers_a_aoi22_0       Y    -                            clip_read_n
spare_registers_a_inv_0         A    spare_registers_a_zero       clip_read_n
spare_registers_a_inv_0         Y    -                            clip_read
_106220_                        A1   _037818_                     clip_read
spare_registers_a_or4_0         A    spare_registers_a_zero       _037742_
spare_registers_a_or4_0         B    spare_registers_a_zero       _022574_
spare_registers_a_or4_0         C    spare_registers_a_zero       _022575_
spare_registers_a_or4_0         D    spare_registers_a_zero       _022576_
spare_registers_a_or4_0         Y    -                            version_read_n
spare_registers_a_and4_0        A    spare_registers_a_one        _037744_
spare_registers_a_and4_0        B    spare_registers_a_one        version_read_n
spare_registers_a_and4_0        Y    -                            version_bit_n
_095383_                        B1   _037744_                     version_bit_n
