# plrx: the block's flow settings, read by every stage after the kit's platform.tcl (flow::start).
# Coordinates are in um in the core's frame (origin at the core's south-west corner) unless a name says die.

set DESIGN plrx
set TOP plrx

# Constraints: the sign-off SDC of mode func, which the flow reads too, and the flow's own additions.
set SDC_FUNC constraints/plrx.sdc
set SDC_SHIFT constraints/plrx_shift.sdc
set SDC_FLOW constraints/flow_placement.tcl
# A what-if run may point the flow at another SDC (never for results that are reported as the block's).
if {[info exists ::env(PLRX_SDC_FUNC)] && $::env(PLRX_SDC_FUNC) ne ""} { set SDC_FUNC $::env(PLRX_SDC_FUNC) }

# ---------------------------------------------------------------------------------------------------------------
# Floorplan: a 3:2 core sized for 46% of cells, taps and macros over the core (cells as synthesized).
set UTILIZATION 0.46
# Most that the checker allows once scan, buffers and repair have added to the cells (placement).
set UTILIZATION_MAX 0.60
set ASPECT 1.5
# Die margin around the core, on the site grid (x 0.46, y 2.72): room for pins and the grid's ends.
set DIE_MARGIN_X [expr {22 * 0.46}]
set DIE_MARGIN_Y [expr {4 * 2.72}]

# Macros by role: instance-name patterns (regexp on the flat name; '.' or '/' as the hierarchy divider) of the
# macros whose master is in SRAM_MASTERS. floorplan.tcl places each role.
set MACRO_ROLES {
    COPY0 {^u_combiner[./]u_bank0[./]u_macro$}
    COPY1 {^u_combiner[./]u_bank1[./]u_macro$}
    COPY2 {^u_combiner[./]u_bank2[./]u_macro$}
    COPY3 {^u_combiner[./]u_bank3[./]u_macro$}
    SURV_LOW {^u_viterbi[./]u_survivor_low[./]u_macro$}
    SURV_HIGH {^u_viterbi[./]u_survivor_high[./]u_macro$}
    BIN_MEMORY {^u_demapper[./]u_bin_memory[./]u_macro$}
}
# Orientation of each role: port-0 corners of the copy banks meet at the group's centre; R0 elsewhere.
set MACRO_ORIENT {COPY0 MY COPY1 R0 COPY2 R180 COPY3 MX SURV_LOW R0 SURV_HIGH R0 BIN_MEMORY R0}
# Copy-bank group: x from 560 to 1600, bottom row 40 um above the south edge, a 200 um channel between rows.
set BANK_GROUP_X0 560.0
set BANK_GROUP_X1 1600.0
set BANK_GROUP_Y0 40.0
set BANK_CHANNEL 200.0
# Clearance of a macro that is not flush with a core edge, to the edge and to other macros (rule: >= 40).
set MACRO_CLEARANCE 40.0
# Between the two survivor banks (their facing edges both carry pins).
set SURVIVOR_GAP 60.0
# SRAM top edges 0.8 um above a multiple of 6.9 um (die frame) routed well on sky130.
set SRAM_TOP_PITCH 6.9
set SRAM_TOP_OFFSET 0.8
# Keep-out around each macro: no standard cell (hard blockage) and no tap within this distance.
set MACRO_HALO 4.0
# Channels between macros up to this width get a soft placement blockage (the combiner channel is wider).
set SOFT_CHANNEL_MAX 100.0

# Pins: {side from to layer names...}; side W/E give y ranges, S gives x ranges (core frame), evenly spread.
set PIN_GROUPS {
    W 450 750 met3 {bin_valid bin_data[0] bin_data[1] bin_data[2] bin_data[3] bin_data[4] bin_data[5] bin_data[6]
        bin_data[7] bin_data[8] bin_data[9] bin_data[10] bin_data[11] bin_data[12] bin_data[13] bin_data[14]
        bin_data[15] fe_clk fe_rst_n bin_data[16] bin_data[17] bin_data[18] bin_data[19] bin_data[20] bin_data[21]
        bin_data[22] bin_data[23] bin_data[24] bin_data[25] bin_data[26] bin_data[27] bin_data[28] bin_data[29]
        bin_data[30] bin_data[31] bin_ready}
    S 20 40 met2 {clk rst_n}
    S 80 500 met2 {scan_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
        scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6]
        scan_in[7] scan_out[7]}
    E 150 650 met3 {cmd_valid cmd_data[0] cmd_data[1] cmd_data[2] cmd_data[3] cmd_data[4] cmd_data[5]
        cmd_data[6] cmd_data[7] cmd_data[8] cmd_data[9] cmd_data[10] cmd_data[11] cmd_data[12] cmd_data[13]
        cmd_data[14] cmd_data[15] cmd_ready dec_ready dec_valid dec_last dec_tag[0] dec_tag[1] dec_data[0]
        dec_data[1] dec_data[2] dec_data[3] dec_data[4] dec_data[5] dec_data[6] dec_data[7]}
}
# Where the placed pins must lie (checked by scripts/check_floorplan.tcl): {pattern side from to} in the core
# frame; the brief's limits.
# 'half' is half the edge's length and 'all' all of it.
set PIN_RULES {
    {fe_clk W 0 all} {fe_rst_n W 0 all} {bin_* W 0 all}
    {clk S 0 60} {rst_n S 0 60}
    {cmd_* E 0 half} {dec_* E 0 half}
    {scan_* S 0 all}
}
set PIN_SIZE_H {2.0 0.3}
set PIN_SIZE_V {0.14 2.0}

# ---------------------------------------------------------------------------------------------------------------
# Taps: tapvpwrvgnd_1 in a checkerboard, every cell within 15 um of one along its wells.
set TAP_DISTANCE 14

# ---------------------------------------------------------------------------------------------------------------
# Power grid (pdn.tcl): met1 rails, met4 vertical and met5 horizontal straps, fed at the met5 ends west and east.
set PDN_RAIL_WIDTH 0.48
set PDN_M4_WIDTH 1.6
set PDN_M4_PITCH 100.0
set PDN_M4_OFFSET 10.0
set PDN_M5_WIDTH 3.2
set PDN_M5_PITCH 40.0
set PDN_M5_OFFSET 10.0
# Current and budget for sizing (the plan: about 31 mA a rail, 2% of 1.80 V, straps sized for half).
set PDN_RAIL_CURRENT_MA 31.0
set PDN_DROP_BUDGET_MV 18.0

# ---------------------------------------------------------------------------------------------------------------
# Scan: eight chains of balanced length, by clock domain, stitched by location after global placement.
set SCAN_CHAINS 8
set SCAN_CLOCKS {clk fe_clk}
set SCAN_ENABLE scan_en
set SCAN_IN scan_in
set SCAN_OUT scan_out
# The clock gates' test pin and the cell that the RTL instantiates.
set CLOCK_GATE_CELL sky130_fd_sc_hd__sdlclkp_1

# ---------------------------------------------------------------------------------------------------------------
# Placement.
set PLACE_DENSITY 0.55
set FLOW_SETUP_MARGIN 0.85
# Chain i takes the flops of clock port SCAN_CHAIN_CLOCKS[i]; the SDCs count the ends of chains 0 and 1 from
# fe_clk. Two of eight for fe_clk suits the FIFO's 64 x 32 word registers against the core's (check the lengths).
set SCAN_CHAIN_CLOCKS {fe_clk fe_clk clk clk clk clk clk clk}
# A synchronizer's first stage (plrx_sync: stage1_reg, stage2_reg), by flat instance name.
set SYNC_STAGE1 {\.stage1_reg\[\d+\]_reg$|\.stage1_reg_reg$}
