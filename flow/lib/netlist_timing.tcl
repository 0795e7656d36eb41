# Timing of a synthesized netlist without wires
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
