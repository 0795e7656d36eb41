# plrx, mode func: sign-off constraints, also read by the flow (flow/plrx/*.tcl adds constraints/flow_placement.tcl).
# Read from the project's root. Units: ns and pF (the kit's Liberty). Limits: signoff/plrx.limits.toml.
# Names are those of the flat netlist (flow/synth.tcl): hierarchy joined by '.', a register named after the bit it
# drives with '_reg' after it, e.g. u_bin_fifo.write_gray[3]_reg.

# --- clocks ---------------------------------------------------------------------------------------------------
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name fe_clk -period 20.0 [get_ports fe_clk]

# Setup uncertainty per clock (the limits), hold 0.05 ns on both; kept in variables for the flow's additions.
set ::plrx_setup_uncertainty(clk) 0.4
set ::plrx_setup_uncertainty(fe_clk) 0.6
set_clock_uncertainty -setup $::plrx_setup_uncertainty(clk) [get_clocks clk]
set_clock_uncertainty -setup $::plrx_setup_uncertainty(fe_clk) [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk fe_clk}]

# After clock tree synthesis the flow sets ::clock_tree_built 1 and reads this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --- mode -----------------------------------------------------------------------------------------------------
# Functional mode: the test mode is off, so the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: no scan shift, so the scan muxes pass D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# --- electrical environment -----------------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# A design-wide slew limit; it also holds the SRAMs' address and mask pins, whose own 0.04 ns limit no cell
# meets (listed under [[timing.macro_pin]]), to the 0.5 ns that the macro's Liberty gives its other inputs.
set_max_transition 0.5 [current_design]

# --- on-chip variation ----------------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only: 10% each way on its own delays.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# --- port budgets, from the mean clock arrival ----------------------------------------------------------------
source /opt/signoff/sdc.tcl
set fe_outside [at_mean_arrival fe_clk]
set core_outside [at_mean_arrival clk]

# Front-end bins on fe_clk: 9 ns outside.
set_input_delay {*}$fe_outside -max 9.0 [get_ports {bin_valid bin_data[*]}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {bin_valid bin_data[*]}]
set_output_delay {*}$fe_outside -max 9.0 [get_ports bin_ready]
set_output_delay {*}$fe_outside -min 0.0 [get_ports bin_ready]

# Commands from the MAC: 6.25 ns outside.
set_input_delay {*}$core_outside -max 6.25 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_outside -max 6.25 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cmd_ready]

# Decoded stream to the MAC: 5 ns outside.
set_input_delay {*}$core_outside -max 5.0 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 5.0 [get_ports {dec_valid dec_data[*] dec_tag[*] dec_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {dec_valid dec_data[*] dec_tag[*] dec_last}]

# Scan ports, half a core period. Chains 0 and 1 hold the fe_clk registers (flow/plrx/setup.tcl,
# SCAN_CHAIN_CLOCKS), so their ends count from fe_clk; the others from clk. scan_en is timed in the flow, where
# it is left free.
set fe_chain_ports {scan_in[0] scan_in[1]}
set fe_chain_outs {scan_out[0] scan_out[1]}
set core_chain_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_chain_outs {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_input_delay {*}$fe_outside -max 6.25 [get_ports $fe_chain_ports]
set_input_delay {*}$fe_outside -min 0.0 [get_ports $fe_chain_ports]
set_input_delay {*}$core_outside -max 6.25 [get_ports [concat $core_chain_ports scan_en]]
set_input_delay {*}$core_outside -min 0.0 [get_ports [concat $core_chain_ports scan_en]]
set_output_delay {*}$fe_outside -max 6.25 [get_ports $fe_chain_outs]
set_output_delay {*}$fe_outside -min 0.0 [get_ports $fe_chain_outs]
set_output_delay {*}$core_outside -max 6.25 [get_ports $core_chain_outs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_chain_outs]

# --- asynchronous inputs --------------------------------------------------------------------------------------
# The resets are asynchronous, but the port budget still applies: 6.25 ns outside on their own clock.
set_input_delay {*}$core_outside -max 6.25 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$fe_outside -max 6.25 [get_ports fe_rst_n]
set_input_delay {*}$fe_outside -min 0.0 [get_ports fe_rst_n]
# rst_n asserts the core's registers asynchronously and is released through u_core_reset: no clock, a bound only.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: no hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# fe_rst_n reaches the write side only through the synchronizer u_write_reset_sync: a bound only.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports fe_rst_n]
# fe_rst_n: no hold check on an asynchronous input.
set_false_path -hold -from [get_ports fe_rst_n]

# --- the input FIFO's crossings (doc/plan.rst, "u_bin_fifo registers on the crossing") ------------------------
# fe_clk to clk, 12.5 ns: the Gray write pointer into its synchronizer's first stage.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells {u_bin_fifo.write_gray*}] \
    -to [get_cells {u_bin_fifo.u_write_gray_sync.stage1_reg*}]
# Write pointer crossing: bounded, so no hold check across the asynchronous clocks.
set_false_path -hold -from [get_cells {u_bin_fifo.write_gray*}] -to [get_cells {u_bin_fifo.u_write_gray_sync.stage1_reg*}]
# fe_clk to clk, 12.5 ns: FIFO words, read into head_data only once the synchronized write pointer shows them.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells {u_bin_fifo.memory*}] -to [get_cells {u_bin_fifo.head_data*}]
# FIFO words: bounded, so no hold check across the asynchronous clocks.
set_false_path -hold -from [get_cells {u_bin_fifo.memory*}] -to [get_cells {u_bin_fifo.head_data*}]
# fe_clk to clk, 12.5 ns: the write side's busy flag of the reset handshake into its synchronizer.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells {u_bin_fifo.write_busy*}] \
    -to [get_cells {u_bin_fifo.u_write_busy_sync.stage1_reg*}]
# Write busy flag: bounded, so no hold check across the asynchronous clocks.
set_false_path -hold -from [get_cells {u_bin_fifo.write_busy*}] -to [get_cells {u_bin_fifo.u_write_busy_sync.stage1_reg*}]
# clk to fe_clk, 10 ns: the Gray read pointer changes every 12.5 ns at most, so no two changes are in flight.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_bin_fifo.read_gray*}] \
    -to [get_cells {u_bin_fifo.u_read_gray_sync.stage1_reg*}]
# Read pointer crossing: bounded, so no hold check across the asynchronous clocks.
set_false_path -hold -from [get_cells {u_bin_fifo.read_gray*}] -to [get_cells {u_bin_fifo.u_read_gray_sync.stage1_reg*}]
# clk to fe_clk, 10 ns: the read side's busy flag of the reset handshake into its synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_bin_fifo.read_busy*}] \
    -to [get_cells {u_bin_fifo.u_read_busy_sync.stage1_reg*}]
# Read busy flag: bounded, so no hold check across the asynchronous clocks.
set_false_path -hold -from [get_cells {u_bin_fifo.read_busy*}] -to [get_cells {u_bin_fifo.u_read_busy_sync.stage1_reg*}]
