# ============================================================================
# mce_1200_shift.sdc  Scan shift constraints of the 1.2 GHz grade (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift mode holds the clock gates open and the reset synchronizers released.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macro has a typical view only, so its delays and its setup and
# hold times carry 10%. A hold check takes the early factor.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Scan ports (west edge)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Chains 0 to 6 run on clk and chain 7 on reg_clk. Every scan port has the
# tester's budget of 2.0 ns against its shift clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 2000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

set_input_delay {*}$register_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The functional ports keep their budgets, so that capture paths stay timed.
set visibility_inputs [get_ports {vis_in_valid vis_in_data[*] vis_out_ready}]
set visibility_outputs [get_ports {vis_in_ready vis_out_valid vis_out_data[*]}]
set_input_delay {*}$core_clock -max 550 $visibility_inputs
set_input_delay {*}$core_clock -min 0 $visibility_inputs
set_output_delay {*}$core_clock -max 550 $visibility_outputs
set_output_delay {*}$core_clock -min 0 $visibility_outputs

set tile_inputs [get_ports {tile_in_valid tile_in_data[*] tile_in_sel tile_in_last tile_out_ready}]
set tile_outputs [get_ports {tile_in_ready tile_out_valid tile_out_data[*] tile_out_last}]
set_input_delay {*}$core_clock -max 400 $tile_inputs
set_input_delay {*}$core_clock -min 0 $tile_inputs
set_output_delay {*}$core_clock -max 400 $tile_outputs
set_output_delay {*}$core_clock -min 0 $tile_outputs

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$register_clock -max 5000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets (west edge)
# ----------------------------------------------------------------------------

set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]

# Both resets enter two-flop synchronizers in their own domains, so the path
# to the first stage is bounded rather than timed to an edge.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous input has no hold requirement at its synchronizer.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The two shift clocks come from the tester without a fixed phase. The
# functional crossings keep their bound of one core period of the grade
# (833 ps, specification, section 5.3) and no hold check, and no chain
# crosses between the domains.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Held words and synchronized levels have no hold requirement across clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The same bound covers the response and acknowledge paths into reg_clk.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Held words and synchronized levels have no hold requirement across clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
