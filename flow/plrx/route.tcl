# plrx routing on met1 to met4: global route, antenna repair, detailed route, fill
source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
flow::start
set reports [file join $OUT reports]
file mkdir $reports

read_db [flow::env PLRX_IN [file join $OUT cts.odb]]
flow::read_libs
flow::apply_dont_use
flow::set_rc
set ::clock_tree_built 1
read_sdc $SDC_FUNC
set block [flow::block]

# Global route
set_routing_layers -signal met1-met4 -clock met2-met4
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.2 met4 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $TIE_CELL -left 1 -right 1
global_route -congestion_report_file [file join $reports route_congestion.rpt] -verbose

# Antennas, the SRAM inputs included through the LEF copy's gate area
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
global_connect

# Detailed route
detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [file join $reports route_antennas.rpt]

# Fill
filler_placement $FILL_CELLS
global_connect

estimate_parasitics -global_routing
checks::timing_summary [file join $reports route_timing.txt] 10
flow::write_figures [file join $OUT route.figures] [checks::slack_figures]
flow::save route.odb
write_def [file join $OUT route.def]
write_verilog [file join $OUT route.v]
