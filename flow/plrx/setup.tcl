# plrx flow settings

# design
set DESIGN plrx
set TOP plrx

# constraints
set SDC_FUNC constraints/plrx.sdc
set SDC_SHIFT constraints/plrx_shift.sdc
set SDC_FLOW constraints/flow_placement.tcl
# A what-if run can swap in another SDC, but its results must not be reported as the block's.
if {[info exists ::env(PLRX_SDC_FUNC)] && $::env(PLRX_SDC_FUNC) ne ""} { set SDC_FUNC $::env(PLRX_SDC_FUNC) }

# floorplan
# Lengths are in um from the core's south-west corner unless a name says die.
set UTILIZATION 0.46
# The outline is fixed at the RTL freeze (bcb3ebb). Its synthesis sized this core for 46% with taps counted
# (*plrx design plan*, section Floorplan), and a later synthesis must not move the die edge, the pins or the
# power feed points.
set CORE_SIZE {2397.06 1599.36}
set DIE_SIZE {2417.30 1621.12}
# off the 46% target that the starting utilization may be
set UTILIZATION_TOLERANCE 0.01
# utilization limit after scan and repair
set UTILIZATION_MAX 0.60
set ASPECT 1.5
# die margin on the site grid
set DIE_MARGIN_X [expr {22 * 0.46}]
set DIE_MARGIN_Y [expr {4 * 2.72}]

# macro roles by flat instance name
set MACRO_ROLES {
    COPY0 {^u_combiner[./]u_bank0[./]u_macro$}
    COPY1 {^u_combiner[./]u_bank1[./]u_macro$}
    COPY2 {^u_combiner[./]u_bank2[./]u_macro$}
    COPY3 {^u_combiner[./]u_bank3[./]u_macro$}
    SURV_LOW {^u_viterbi[./]u_survivor_low[./]u_macro$}
    SURV_HIGH {^u_viterbi[./]u_survivor_high[./]u_macro$}
    BIN_MEMORY {^u_demapper[./]u_bin_memory[./]u_macro$}
}
# The copy banks are mirrored so that their port-0 corners meet at the group's centre.
set MACRO_ORIENT {COPY0 MY COPY1 R0 COPY2 R180 COPY3 MX SURV_LOW R0 SURV_HIGH R0 BIN_MEMORY R0}
# copy-bank group
# The group sits 40 um above the south edge because the lower banks' unused port-1 pins face south.
set BANK_GROUP_X0 560.0
set BANK_GROUP_X1 1600.0
set BANK_GROUP_Y0 40.0
set BANK_CHANNEL 200.0
# clearance of a macro off the edge
set MACRO_CLEARANCE 40.0
# The survivor banks get a wider gap because both facing edges carry pins.
set SURVIVOR_GAP 60.0
# SRAM edges against the global-route grid of 6.9 um (die frame)
# The macros' signal pins are met4 stubs 1.06 um deep at their edges. With the top edge 0.8 um above a grid line,
# the stubs reached into the grid row inside the macro, which has no vertical capacity, and 24 to 34 cells along
# each top edge overflowed (route-10, place-10). At 2.0 um above a line, both edges' stubs stay in one row
# (the bottom edge then lies 4.7 um above a line).
set SRAM_TOP_PITCH 6.9
set SRAM_TOP_OFFSET 2.0
# macro halo for cells and taps
set MACRO_HALO 4.0
# Channels up to this width get a soft blockage, which leaves the 200 um combiner channel open.
set SOFT_CHANNEL_MAX 100.0
# The crossing of the column gap and the channel gets a soft blockage too. With cells there, the through-routes
# between the west and east logic overflowed in 8 to 14 of its cells (place-10, route-10).
set CROSSING_BLOCKAGE 1

# pin groups {side from to layer names}
# The placement stage moves each chain's scan_in and scan_out from here to the edge point nearest the chain's ends.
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
# pin limits {pattern side from to}
# A limit of 'half' or 'all' stands for half or all of the edge's length.
set PIN_RULES {
    {fe_clk W 0 all} {fe_rst_n W 0 all} {bin_* W 0 all}
    {clk S 0 60} {rst_n S 0 60}
    {cmd_* E 0 half} {dec_* E 0 half}
    {scan_in* {S N W E} 0 all} {scan_out* {S N W E} 0 all} {scan_* S 0 all}
}
set PIN_SIZE_H {2.0 0.3}
set PIN_SIZE_V {0.14 2.0}

# taps
set TAP_DISTANCE 14

# power grid
set PDN_RAIL_WIDTH 0.48
set PDN_M4_WIDTH 1.6
set PDN_M4_PITCH 100.0
set PDN_M4_OFFSET 10.0
set PDN_M5_WIDTH 3.2
set PDN_M5_PITCH 40.0
set PDN_M5_OFFSET 10.0
# Straps are sized for half of the 2% drop budget at about 31 mA a rail.
set PDN_RAIL_CURRENT_MA 31.0
set PDN_DROP_BUDGET_MV 18.0

# scan
set SCAN_CHAINS 8
set SCAN_CLOCKS {clk fe_clk}
set SCAN_ENABLE scan_en
set SCAN_IN scan_in
set SCAN_OUT scan_out
# clock gate cell in the RTL
set CLOCK_GATE_CELL sky130_fd_sc_hd__sdlclkp_1

# placement
set PLACE_DENSITY 0.55
set FLOW_SETUP_MARGIN 0.85
# Chains 0 and 1 take the fe_clk flops (mostly the FIFO's 64 x 32 words) and the rest take the clk flops. The
# SDCs time the ends of chains 0 and 1 from fe_clk, so they must change together with this list.
set SCAN_CHAIN_CLOCKS {fe_clk fe_clk clk clk clk clk clk clk}
# synchronizer first stages by flat name
set SYNC_STAGE1 {\.stage1_reg\[\d+\]_reg$|\.stage1_reg_reg$}

# clock tree estimate
# The tree stage's insertion and skew on placement parasitics must stay this far under the specification's limits.
# The margins are the largest differences that extraction of a routed layout has added so far, 0.182 ns of
# insertion and 0.197 ns of skew in signoff-12, rounded up (*plrx design plan*, section Clocks).
set CLOCK_ESTIMATE_INSERTION_MARGIN 0.19
set CLOCK_ESTIMATE_SKEW_MARGIN 0.20
# Longest route of a trunk net that the routing stage accepts, as a multiple of its planned length. The trunk stage
# plans each net for its slew limit at that length.
set CLOCK_TRUNK_STRETCH 1.25
# Clock pin slew limit of the tree stage at tt (ns): the specification's 150 ps less the 6.5 ps by which the
# estimate fell short of extraction at the ACS registers in signoff-10.
set CLOCK_ESTIMATE_PIN_SLEW 0.143

# repair of slew and capacitance
# Nets are cut at the shorter of two lengths (*plrx design plan*, section Routing). A buf_4 drives 480 um of met2
# and met3 within 0.4 ns at ss with the wire's RC at 1.35 times the estimate, and the antenna rule lets 388 um of
# met3 run from the weakest repair buffer to the smallest input of one without a diode (clkbuf_4 to clkbuf_4).
set REPAIR_MAX_WIRE 385
# The layout stages use no buffer with a smaller input than clkbuf_4's. With buf_2 allowed, the antenna length
# would be 215 um, and a placement with nets cut that short read -2.36 ns on a path of 30 buffers (place-16).
# Without the small buffers the repair took clock delay cells as repeaters (clkdlybuf4s18_2, place-17), so those
# are left out too. The tree stage places its own delay cells by name.
set REPAIR_DONT_USE {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s*}
set REPAIR_MARGIN 30
# global-route capacity left to the detailed router, per layer
set GRT_ADJUSTMENTS {met1 0.45 met2 0.35 met3 0.2 met4 0.2}

# setup margin of the timing repairs in the routing stage
# With the corrected wire RC the ACS path's estimate came within 0.012 ns of sign-off on its data path and 0.011 ns
# on its clocks (record *Parasitic estimate against extraction*), and the detailed route changes what the global
# route estimated, so the repairs aim 0.1 ns above zero.
set ROUTE_SETUP_MARGIN 0.10
