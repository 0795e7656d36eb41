# plrx clock tree below the designed trunk, then timing repair with propagated clocks
source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
flow::start
set reports [file join $OUT reports]
file mkdir $reports

read_db [flow::env PLRX_IN [file join $OUT trunk.odb]]
flow::read_libs
flow::apply_dont_use
flow::set_rc
flow::read_constraints
set block [flow::block]
set_placement_padding -masters $TIE_CELL -left 1 -right 1

# Double width and spacing on the trunk
if {[catch {create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}} err]} {
    flow::fail "create_ndr: $err"
}
set trunk_nets {}
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]] || [string match clock_tap_* [$net getName]]} {
        lappend trunk_nets [$net getName]
    }
}
foreach name [lsearch -all -inline $trunk_nets clock_trunk_*] { assign_ndr -ndr clock_trunk -net $name }

# Nets that get a tree: the taps, every gated clock and the front-end clock. The trunk itself is left out, or the
# tree builder would buffer it again. The names go as one plain string, since a Tcl list doubles the backslashes
# of escaped names and the tree builder then finds no such net.
set tree_nets [lsearch -all -inline $trunk_nets clock_tap_*]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $CLOCK_GATE_CELL} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
}
lappend tree_nets [[[$block findBTerm fe_clk] getNet] getName]

clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $CLKBUF_TRUNK \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 -balance_levels -dont_use_dummy_load
set_placement_padding -masters $TIE_CELL -left 1 -right 1
detailed_placement

# Propagated clocks from here on: the SDC again, with its port budgets at the mean arrival
set ::clock_tree_built 1
read_sdc $SDC_FUNC
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters $TIE_CELL -left 1 -right 1
detailed_placement
if {[catch {check_placement -verbose} err]} { flow::fail "check_placement: $err" }
global_connect

estimate_parasitics -placement
report_clock_latency -clock clk > [file join $reports cts_latency_clk.txt]
report_clock_latency -clock fe_clk > [file join $reports cts_latency_fe_clk.txt]
checks::timing_summary [file join $reports cts_timing.txt] 10
flow::write_figures [file join $OUT cts.figures] [checks::slack_figures]
flow::save cts.odb
