# ============================================================================
# bad_clocks.sdc  Core clock of the bad clock tree (ps)
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
