# ============================================================================
# bad_bank_path.sdc  Core clock of the bad bank read path (ps)
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
