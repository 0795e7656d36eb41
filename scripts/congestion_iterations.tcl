# Global route of a saved database again with the routing stage's settings, with a congestion report every few
# iterations: CHECK_ODB, CONGESTION_REPORT (file name, the router appends the iteration), CONGESTION_STEP
source [file join [file dirname [info script]] .. flow lib flow.tcl]
flow::start
set odb [flow::env CHECK_ODB]
if {![file readable $odb]} { flow::fail "no database $odb" }
read_db $odb
flow::read_libs
flow::apply_dont_use
flow::set_rc
set ::clock_tree_built 1
read_sdc $SDC_FUNC
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} $GRT_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file [flow::env CONGESTION_REPORT] \
    -congestion_report_iter_step [flow::env CONGESTION_STEP 5]
