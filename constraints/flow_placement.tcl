# Flow-only additions to constraints/plrx.sdc before the clock tree (floorplan and placement); not sign-off.
# Sourced by flow::read_constraints right after the SDC.

# The clocks are still ideal: 0.85 ns more setup uncertainty on each clock stands for the tree's skew and the
# 5% derate on clock paths that two registers do not share (doc/plan.rst, timing budget).
set ::plrx_flow_setup_margin 0.85
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    foreach clock {clk fe_clk} {
        set_clock_uncertainty -setup [expr {$::plrx_setup_uncertainty($clock) + $::plrx_flow_setup_margin}] \
            [get_clocks $clock]
    }
}

# scan_en keeps the functional case analysis here. Left free, its 7,000-load net was timed as a 12.5 ns data
# path with a 6.25 ns input delay and dominated placement (-21.8 ns); shift paths get their own mode later.
