# plrx sign-off constraints, mode shift

# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name fe_clk -period 50.0 [get_ports fe_clk]

# clock uncertainty
set ::plrx_setup_uncertainty(clk) 0.4
set ::plrx_setup_uncertainty(fe_clk) 0.6
set_clock_uncertainty -setup $::plrx_setup_uncertainty(clk) [get_clocks clk]
set_clock_uncertainty -setup $::plrx_setup_uncertainty(fe_clk) [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk fe_clk}]

# propagated clocks after clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# In mode shift the test mode is on, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free here, so that its tree is timed both ways: rising ahead of a shift and falling ahead of the
# capture cycle, at 20 MHz with the 10 ns port budget below. Mode func holds it at 0.

# electrical environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# No cell meets the SRAMs' 0.04 ns slew limit on the address and mask pins ([[timing.macro_pin]]). This design-wide
# limit holds them to the 0.5 ns that the macro's Liberty gives its other inputs.
set_max_transition 0.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set fe_outside [at_mean_arrival fe_clk]
set core_outside [at_mean_arrival clk]

# every port 10 ns outside, on its registers' clock
# Chains 0 and 1 hold the fe_clk registers (SCAN_CHAIN_CLOCKS in flow/plrx/setup.tcl).
set fe_inputs {bin_valid bin_data[*] scan_in[0] scan_in[1]}
set fe_outputs {bin_ready scan_out[0] scan_out[1]}
set core_inputs {cmd_valid cmd_data[*] dec_ready scan_en scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_outputs {cmd_ready dec_valid dec_data[*] dec_tag[*] dec_last scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7]}
set_input_delay {*}$fe_outside -max 10.0 [get_ports $fe_inputs]
set_input_delay {*}$fe_outside -min 0.0 [get_ports $fe_inputs]
set_output_delay {*}$fe_outside -max 10.0 [get_ports $fe_outputs]
set_output_delay {*}$fe_outside -min 0.0 [get_ports $fe_outputs]
set_input_delay {*}$core_outside -max 10.0 [get_ports $core_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_inputs]
set_output_delay {*}$core_outside -max 10.0 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_outputs]

# resets
# Both resets stay released while the chains shift. With scan_mode at 1 they would reach every register directly
# past the synchronizers, and those paths belong to reset tests, not to shifting.
set_case_analysis 1 [get_ports rst_n]
# fe_rst_n is held released for the same reason.
set_case_analysis 1 [get_ports fe_rst_n]

# input FIFO crossings (*plrx design plan*, section Clocks, resets and test)
# Flat names join the hierarchy with '.' and end a register's bit name with '_reg' (u_bin_fifo.write_gray[3]_reg).
# Gray write pointer into its synchronizer, fe_clk to clk, bounded by 12.5 ns.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells {u_bin_fifo.write_gray*}] \
    -to [get_cells {u_bin_fifo.u_write_gray_sync.stage1_reg*}]
# Write pointer crossing is bounded and needs no hold check between asynchronous clocks.
set_false_path -hold -from [get_cells {u_bin_fifo.write_gray*}] -to [get_cells {u_bin_fifo.u_write_gray_sync.stage1_reg*}]
# FIFO words are read into head_data only once the synchronized write pointer shows them, bounded by 12.5 ns.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells {u_bin_fifo.memory*}] -to [get_cells {u_bin_fifo.head_data*}]
# FIFO words are bounded and need no hold check between asynchronous clocks.
set_false_path -hold -from [get_cells {u_bin_fifo.memory*}] -to [get_cells {u_bin_fifo.head_data*}]
# Write side's reset handshake flag into its synchronizer, fe_clk to clk, bounded by 12.5 ns.
set_max_delay 12.5 -ignore_clock_latency -from [get_cells {u_bin_fifo.write_busy*}] \
    -to [get_cells {u_bin_fifo.u_write_busy_sync.stage1_reg*}]
# Write busy flag is bounded and needs no hold check between asynchronous clocks.
set_false_path -hold -from [get_cells {u_bin_fifo.write_busy*}] -to [get_cells {u_bin_fifo.u_write_busy_sync.stage1_reg*}]
# The Gray read pointer changes at most every 12.5 ns, and a 10 ns bound keeps two changes from being in flight.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_bin_fifo.read_gray*}] \
    -to [get_cells {u_bin_fifo.u_read_gray_sync.stage1_reg*}]
# Read pointer crossing is bounded and needs no hold check between asynchronous clocks.
set_false_path -hold -from [get_cells {u_bin_fifo.read_gray*}] -to [get_cells {u_bin_fifo.u_read_gray_sync.stage1_reg*}]
# Read side's reset handshake flag into its synchronizer, clk to fe_clk, bounded by 10 ns.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_bin_fifo.read_busy*}] \
    -to [get_cells {u_bin_fifo.u_read_busy_sync.stage1_reg*}]
# Read busy flag is bounded and needs no hold check between asynchronous clocks.
set_false_path -hold -from [get_cells {u_bin_fifo.read_busy*}] -to [get_cells {u_bin_fifo.u_read_busy_sync.stage1_reg*}]
