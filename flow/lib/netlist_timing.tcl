# Timing of a synthesized netlist (no placement, no wires): the IHP reference in mode func, and a first look at
# the sky130 netlist. Run as `openroad -no_init -exit flow/lib/netlist_timing.tcl` with PLRX_KIT, PLRX_NETLIST,
# PLRX_SDC_FILE and PLRX_OUT; writes PLRX_OUT/netlist_timing.txt and netlist_timing.figures.
source [file join [file dirname [info script]] flow.tcl]
source [file join [file dirname [info script]] checks.tcl]
flow::start
flow::read_lefs
flow::read_libs
read_verilog [flow::env PLRX_NETLIST]
link_design $TOP
read_sdc [flow::env PLRX_SDC_FILE]
checks::timing_summary [file join $OUT netlist_timing.txt] 10
flow::write_figures [file join $OUT netlist_timing.figures] [checks::slack_figures]
