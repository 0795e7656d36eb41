# plrx placement
source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
flow::start
set stage [flow::env PLRX_PLACE_STAGE full]
set reports [file join $OUT reports]
file mkdir $reports

# design and constraints
read_db [flow::env PLRX_IN [file join $OUT pdn.odb]]
flow::read_libs
flow::apply_dont_use
flow::set_rc
flow::read_constraints
checks::constraints [file join $reports ${stage}_check_setup.txt] 1

set block [flow::block]
# A conb_1 next to some cells breaks the npc.2 rule, so tie cells get a site of padding on each side.
set_placement_padding -masters $TIE_CELL -left 1 -right 1

# port buffers and tie fanout
buffer_ports -inputs -outputs -buffer_cell $BUF_CELL
repair_tie_fanout -separation 5 [lindex $TIEHI_PORT 0]/[lindex $TIEHI_PORT 1]
repair_tie_fanout -separation 5 [lindex $TIELO_PORT 0]/[lindex $TIELO_PORT 1]

# global placement
set t0 [clock seconds]
set gpl_args [list -density $PLACE_DENSITY -pad_left 0 -pad_right 0]
if {$stage eq "full"} { lappend gpl_args -timing_driven -routability_driven }
global_placement {*}$gpl_args
set gpl_s [expr {[clock seconds] - $t0}]

# read data registers at the SRAM pins
# sky130 read data comes after the falling edge and is registered at once, so every dout net must stay short (27.6 fF
# on the pin). Global placement left capture muxes up to 270 um from their pins, and the router then took nets
# of 10 um around the crowded read channels (route-5). Each dout load, and the register that it feeds, goes
# straight out from its pin, and legalization then shifts them only to free sites.
# They sit a global-route cell (6.9 um) off the macro edge, whose cells have little vertical room.
set READ_CAPTURE_GAP 8.0
set READ_REGISTER_GAP 16.0
proc place_outward {inst pin_box outline gap} {
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set distances [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
        [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
    set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
    set step [flow::to_dbu $gap]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch $side {
        0 { set location [list [expr {$x - $width / 2}] [expr {[$outline yMin] - $step - $height}]] }
        1 { set location [list [expr {$x - $width / 2}] [expr {[$outline yMax] + $step}]] }
        2 { set location [list [expr {[$outline xMin] - $step - $width}] [expr {$y - $height / 2}]] }
        3 { set location [list [expr {[$outline xMax] + $step}] [expr {$y - $height / 2}]] }
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}
set read_captures 0
foreach macro [flow::macros] {
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            set capture [$load getInst]
            place_outward $capture [$iterm getBBox] $outline $READ_CAPTURE_GAP
            incr read_captures
            foreach output [$capture getITerms] {
                if {![$output isOutputSignal] || [set next [$output getNet]] eq "NULL"} continue
                foreach sink [$next getITerms] {
                    if {$sink eq $output || ![[[$sink getInst] getMaster] isSequential]} continue
                    place_outward [$sink getInst] [$iterm getBBox] $outline $READ_REGISTER_GAP
                }
            }
        }
    }
}
puts "placed $read_captures read data loads beside their SRAM pins"

# scan stitching in placement order
set lengths [scan::stitch $SCAN_CHAIN_CLOCKS $SCAN_ENABLE $SCAN_IN $SCAN_OUT $SYNC_STAGE1]
foreach line [scan::place_ports $SCAN_IN $SCAN_OUT [llength $SCAN_CHAIN_CLOCKS]] { puts "scan port $line" }

# scan_en port buffer
# buffer_ports skips an input under case analysis, and scan_en is held in mode func, so its buffer goes in here.
scan::buffer_input_port $SCAN_ENABLE scan_en_buffer scan_en_buffered
set enable_box [[$block findBTerm $SCAN_ENABLE] getBBox]
set enable_buffer [$block findInst scan_en_buffer]
$enable_buffer setLocation [$enable_box xCenter] [expr {[[$block getCoreArea] yMin] + [flow::to_dbu 4.0]}]
$enable_buffer setPlacementStatus PLACED
global_connect

# stage global ends here (make ci-flow)
if {$stage eq "global"} {
    estimate_parasitics -placement
    checks::constraints [file join $reports global_check_setup_stitched.txt]
    checks::timing_summary [file join $reports global_timing.txt] 10
    flow::write_figures [file join $OUT global.figures] [list global_placement_s $gpl_s scan_chain_lengths [join $lengths ,] \
        {*}[checks::slack_figures]]
    flow::save global.odb
    exit 0
}

# repair and legalization
# Under its case analysis scan_en is a constant, so repair left its 7,410 loads on one net, which global routing
# then could not finish. The case analysis is lifted while a first repair builds its tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
# Long nets are cut in a second repair, with the wider margin and scan_en held again, so that its tree stays as the
# first repair built it.
repair_design -max_wire_length $REPAIR_MAX_WIRE -slew_margin $REPAIR_MARGIN -cap_margin $REPAIR_MARGIN -verbose
set_placement_padding -masters $TIE_CELL -left 1 -right 1
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} err]} { flow::fail "check_placement: $err" }
global_connect

# timing after legalization
estimate_parasitics -placement
checks::constraints [file join $reports place_check_setup.txt]
checks::timing_summary [file join $reports place_timing.txt] 10

# congestion from a global route
# The legal placement is kept apart, so that a global route that stops leaves something to look into.
flow::save place_legal.odb
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} $GRT_ADJUSTMENTS { set_global_routing_layer_adjustment $layer $adjustment }
# The ideal clock nets (about 2,000 pins each) are left out. The tree replaces them, and on met3 and met4 alone
# they made the router stop on an edge usage of 65535 (GRT-0228) in every try on one placement (place-18).
set t0 [clock seconds]
set overflow [checks::global_route [file join $reports place_grt.log] -allow_congestion -skip_large_fanout_nets 1000 \
    -congestion_report_file [file join $reports congestion.rpt] -verbose]
set grt_s [expr {[clock seconds] - $t0}]
estimate_parasitics -global_routing
checks::timing_summary [file join $reports place_timing_grt.txt] 10

# figures and database
set cells 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { incr cells } }
flow::write_figures [file join $OUT place.figures] [list \
    global_placement_s $gpl_s global_route_s $grt_s global_route_overflow $overflow placed_instances $cells \
    cell_area_um2 [format %.1f [flow::cell_area]] tap_area_um2 [format %.1f [flow::cell_area CORE_WELLTAP]] \
    utilization_pct [format %.2f [expr {100 * ([flow::cell_area] + [flow::cell_area CORE_WELLTAP] + [flow::macro_area]) / [flow::core_area]}]] \
    scan_chain_lengths [join $lengths ,] {*}[checks::slack_figures]]
flow::save place.odb

# placement picture
# Hiding the grid needs the GUI's display controls, so we delete its wires from this session after the save.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
}
if {[catch {save_image -width 1400 [file join $OUT place.png]} err]} { flow::fail "no picture: $err" }
