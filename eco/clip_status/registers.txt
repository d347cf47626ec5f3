# ============================================================================
# registers.txt  Spare flops that hold the patched RTL's new registers
# ============================================================================

# The equivalence job gives each spare flop the name of the register that
# it holds, in its own copy of the ECO netlist, so that the check pairs them
# by name as it pairs every other register.

# spare flop                  register of the patched RTL
spare_grid41_flop_0           u_input.clipped_taken$_DFF_P_
spare_registers_b_flop_0      u_config.clipped_status$_DFF_P_
