# A linked, unplaced database of a synthesized netlist, for the logic checks of a level that is not laid out
source [file join [file dirname [info script]] flow.tcl]
flow::start
flow::read_lefs
read_verilog [flow::env PLRX_NETLIST]
link_design $TOP
write_db [flow::env PLRX_DB]
