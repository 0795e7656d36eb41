# Design loading as in flow/plrx/route.tcl, from the folder where build points at the finished build
# usage: source stage.tcl after setting fit_db
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow lib flow.tcl]
source [file join $root flow lib checks.tcl]
source build/platform/sky130hd/platform.tcl
set_thread_count 4
read_db $fit_db
flow::read_libs
flow::set_rc
set ::clock_tree_built 1
read_sdc [file join $root constraints plrx.sdc]
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.2 met4 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
}
