# plrx on IHP SG13G2, mode func only: the synthesized reference (no scan is inserted). Same RTL and names as
# constraints/plrx.sdc; limits: signoff/plrx_ihp.limits.toml. Read from the project's root. Units: ns and pF.
# Names are those of the flat netlist (flow/synth.tcl): hierarchy joined by '.', a register named after the bit it
# drives with '_reg' after it, e.g. u_bin_fifo.write_gray[3]_reg.

# --- clocks ---------------------------------------------------------------------------------------------------
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name fe_clk -period 20.0 [get_ports fe_clk]

# Setup uncertainty per clock (the limits), hold 0.05 ns on both.
set ::plrx_setup_uncertainty(clk) 0.4
set ::plrx_setup_uncertainty(fe_clk) 0.6
set_clock_uncertainty -setup $::plrx_setup_uncertainty(clk) [get_clocks clk]
set_clock_uncertainty -setup $::plrx_setup_uncertainty(fe_clk) [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk fe_clk}]

# After clock tree synthesis the clocks are propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --- mode -----------------------------------------------------------------------------------------------------
# Functional mode: the test mode is off, so the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: no scan shift, so the scan muxes pass D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# --- electrical environment -----------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# --- on-chip variation ----------------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The IHP SRAMs have slow, typical and fast views, so they take the design's derate.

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

# Scan ports, half a core period: no chain is inserted in this reference, so scan_out stays tied low and scan_in
# reads nothing; they are timed against clk like the other core ports.
set_input_delay {*}$core_outside -max 6.25 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_outside -max 6.25 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# --- asynchronous inputs --------------------------------------------------------------------------------------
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
