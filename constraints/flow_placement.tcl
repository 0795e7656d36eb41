# Flow additions to the sign-off SDC before the clock tree

# ideal-clock setup margin
# The 0.85 ns stands for the tree's skew and the 5% derate on clock paths that two registers do not share
# (*plrx design plan*, section Timing budget).
set ::plrx_flow_setup_margin 0.85
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    foreach clock {clk fe_clk} {
        set_clock_uncertainty -setup [expr {$::plrx_setup_uncertainty($clock) + $::plrx_flow_setup_margin}] \
            [get_clocks $clock]
    }
}

# scan_en keeps the case analysis of mode func here. Left free, its 7,000-load net was timed as a 12.5 ns data
# path with a 6.25 ns input delay and dominated placement at -21.8 ns. Shift paths get their own mode later.
