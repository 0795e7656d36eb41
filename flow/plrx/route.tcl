# plrx routing on met1 to met4: SRAM input buffers, global route, repair, antenna repair, detailed route, fill
source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
source [file join [file dirname [info script]] .. lib legalise.tcl]
source [file join [file dirname [info script]] .. lib clock_nets.tcl]
flow::start
set reports [file join $OUT reports]
file mkdir $reports

# The stage runs in sessions, each from the database of the one before: first, second, then repair rounds, the last
# of which routes in detail. In one session, a second repair in the global router's incremental mode stopped on
# EST-0104 whatever routes it started from, so every repair in that mode has a session of its own.
# Design-rule repair with scan_en free
# Under its case analysis scan_en is a constant, which the repair skips, while its slews still count. With the
# corrected wire RC, 55 of the 65 slew violators at a last global route were scan-enable pins, and a repair with scan_en
# free took 26 s and left 3 (route test on place-15). It was held before because a repair with it free had run for
# over 20 minutes without finishing a step in an earlier routing run (commit e143639).
proc repair_rules {} {
    unset_case_analysis [get_ports $::SCAN_ENABLE]
    repair_design -max_wire_length $::REPAIR_MAX_WIRE -slew_margin $::REPAIR_MARGIN -cap_margin $::REPAIR_MARGIN -verbose
    set_case_analysis 0 [get_ports $::SCAN_ENABLE]
}

# Diodes on clock nets from a repair on global routes
# The repair on global routes works at 70% of the rule and on estimated wires, and in route-13 it put 133 diodes on
# 33 clock nets, of which 16 nets were within the rule on the routed wires without them. The tree is built to the
# rule (*plrx design plan*, section Clocks), so those diodes are removed and the clock nets are judged on their
# routed wires by the repair after detailed routing.
proc remove_clock_diodes {report} {
    set found [checks::clock_diode_list]
    set fh [open $report w]
    puts $fh "antenna diodes removed from clock nets: [llength $found]"
    foreach pair [lsort -index 0 $found] {
        puts $fh [join $pair "  "]
        odb::dbInst_destroy [[ord::get_db_block] findInst [lindex $pair 1]]
    }
    close $fh

    # The repair names its next diode after the count of those in place, so the rest are numbered again without
    # gaps. With gaps, its next name already existed and the repair crashed in dbInst::getBBox.
    set numbered {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} { lappend numbered [list $index $inst] }
    }
    set next 1
    foreach pair [lsort -integer -index 0 $numbered] {
        [lindex $pair 1] rename ANTENNA_$next
        incr next
    }
    puts "removed [llength $found] antenna diodes from clock nets"
    return [llength $found]
}

# Every whole global route runs with -verbose, because only then does the router print the congestion table that
# checks::global_route reads.
set step [flow::env PLRX_ROUTE_STEP first]
set round [flow::env PLRX_ROUTE_ROUND 0]
switch $step {
    first { read_db [flow::env PLRX_IN [file join $OUT cts.odb]] }
    second { read_db [file join $OUT route_first.odb] }
    round { read_db [file join $OUT [expr {$round == 1 ? "route_second.odb" : "route_round[expr {$round - 1}].odb"}]] }
    default { flow::fail "unknown routing step $step" }
}
flow::read_libs
flow::apply_dont_use
flow::set_rc
set ::clock_tree_built 1
read_sdc $SDC_FUNC
set block [flow::block]
# Clock nets stay on met3 and met4, as the tree was built for. On met2 (5.7 times the resistance of met3) the
# long vertical runs of the trunk and branches reached 0.66 ns of slew at ss (route-5).
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} $GRT_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "first"} {
    # Buffers at SRAM inputs
    # The LEF copy gives each SRAM input 0.06 um2 of gate, so the rule allows about 14 um of met3 on it without a
    # diode and about 100 um with one (route-2 had nets of 3,900 against 2,956). A buffer beside each input whose
    # net spans more leaves the long wire on a cell's gate, where the usual repair serves.
    set SRAM_INPUT_REACH 100.0
    set sram_buffers 0
    foreach macro [flow::macros] {
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [string match clk* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set xs {}
            set ys {}
            foreach other [concat [$net getITerms] [$net getBTerms]] {
                set box [$other getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
            set span [flow::to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
            if {$span <= $SRAM_INPUT_REACH} continue
            # The buffer goes 15 um out from the macro's edge, because a row of them right at the pins overflowed
            # the global route there. Buffers and nets take different names, since an extracted net named like an
            # instance has its inner nodes read as that instance's pins.
            set box [$iterm getBBox]
            set outline [$macro getBBox]
            set x [flow::to_um [$box xCenter]]
            set y [flow::to_um [$box yCenter]]
            set distances [list [expr {$y - [flow::to_um [$outline yMin]]}] [expr {[flow::to_um [$outline yMax]] - $y}] \
                [expr {$x - [flow::to_um [$outline xMin]]}] [expr {[flow::to_um [$outline xMax]] - $x}]]
            set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
            set x [expr {$x + [lindex {0 0 -15 15} $side]}]
            set y [expr {$y + [lindex {-15 15 0 0} $side]}]
            insert_buffer -buffer_cell $BUF_CELL -load_pins [sta::find_pin [$iterm getName]] \
                -buffer_name sram_input_buffer -net_name sram_input_net -location [list $x $y]
            incr sram_buffers
        }
    }
    puts "buffered $sram_buffers SRAM inputs on nets over $SRAM_INPUT_REACH um"

    legalise
    global_connect

    # Global route, then repair on its parasitics
    # The placement estimate missed slews on long nets (1,293 pins over 0.5 ns at ss in route-2) and the survivor
    # banks' read data nets (82 fF on 27.6), so slew, capacitance and timing are repaired once the routes are known.
    # Long nets are cut into pieces of at most REPAIR_MAX_WIRE, so that neither the slew limit nor the antenna rule
    # needs a diode on them, and the margin covers the 20 to 35% by which extraction exceeds the global-route estimate
    # on such nets (*plrx design plan*, section Routing).
    checks::global_route [file join $reports route_grt_start.log] -congestion_report_file [file join $reports route_congestion_start.rpt] -verbose
    estimate_parasitics -global_routing
    set counts [checks::design_rule_counts $SLOW]
    puts "first global route: [dict get $counts slew] slew and [dict get $counts cap] capacitance violators at $SLOW"
    set figures [list violators_first_route [dict get $counts slew]]
    # Each global_route call sets its own congestion rule, and the repair's reroutes stopped on GRT-0232 at the SRAM read
    # edges without this one's.
    global_route -start_incremental -allow_congestion
    repair_rules
    repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
    repair_timing -hold -hold_margin 0.05
    legalise
    global_connect
    global_route -end_incremental -allow_congestion

    # Global route again from scratch
    # Nets that the repair changed were routed into what the others had left, and a dozen went round the copy banks
    # by the south edge, up to 1,750 um longer than their pins' span (route-7). A new route of every net spreads the
    # demand again.
    checks::global_route [file join $reports route_grt_first.log] -congestion_report_file [file join $reports route_congestion_first.rpt] -verbose
    lappend figures detour_nets_first [checks::report_detours "the first session's global route"]
    estimate_parasitics -global_routing

    # Antennas, the SRAM inputs included through the LEF copy's gate area
    repair_antennas -iterations 5 -ratio_margin 30
    remove_clock_diodes [file join $reports route_clock_diodes_first.txt]
    legalise
    global_connect

    flow::write_figures [file join $OUT route_first.figures] [concat [list sram_input_buffers $sram_buffers] $figures]
    flow::save route_first.odb
    exit 0
}

# figures of the sessions before
proc read_figures {file} {
    set figures {}
    set fh [open $file]
    foreach line [split [read $fh] \n] {
        if {[regexp {^(\S+) = (.*)$} $line -> key value]} { lappend figures $key $value }
    }
    close $fh
    return $figures
}

# Repair again with the diodes
# The antenna repair adds diodes after the first repair, so the design rules and timing are repaired once more with
# every diode in place, on a new global route.
if {$step eq "second"} {
    set figures [read_figures [file join $OUT route_first.figures]]
    checks::global_route [file join $reports route_grt_second.log] -verbose
    lappend figures detour_nets_second [checks::report_detours "the second session's global route"]
    estimate_parasitics -global_routing
    global_route -start_incremental -allow_congestion
    repair_rules
    # Without a timing repair here the block came out of routing at -0.060 ns setup and -0.137 ns hold (route-9).
    repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
    repair_timing -hold -hold_margin 0.05
    legalise
    global_connect
    global_route -end_incremental -allow_congestion
    flow::write_figures [file join $OUT route_second.figures] $figures
    flow::save route_second.odb
    exit 0
}

# Repair rounds after the antenna repair
# Each round routes every net again, repairs the antennas of those routes and counts the violators with the diodes
# in place. The antenna repair after the last design-rule repair added 219 diodes in route-10, and 67 of the 227
# slew violators at sign-off were diode pins. A round with violators left repairs them and ends, and the next
# round routes and checks again. A clean round, or the last one, goes on to the detailed route, since the antenna
# repair's jumpers live only in the session's global routes.
set ROUTE_REPAIR_ROUNDS 3
set figures [read_figures [file join $OUT [expr {$round == 1 ? "route_second.figures" : "route_round[expr {$round - 1}].figures"}]]]
set diodes_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *__diode_*]]
set grt_log [file join $reports route_grt_round$round.log]
set grt_report [file join $reports route_congestion_round$round.rpt]
checks::global_route $grt_log -congestion_report_file $grt_report -verbose
lappend figures detour_nets_round$round [checks::report_detours "round $round's global route"]
utl::teeFileBegin [file join $reports route_antennas_round$round.log]
repair_antennas -iterations 5 -ratio_margin 30
utl::teeFileEnd
remove_clock_diodes [file join $reports route_clock_diodes_round$round.txt]
legalise
global_connect
set diodes [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *__diode_*]]
estimate_parasitics -global_routing
set counts [checks::design_rule_counts $SLOW]
puts "repair round $round: [expr {$diodes - $diodes_before}] diodes added, [dict get $counts slew] slew violators\
    ([dict get $counts diode] diode pins) and [dict get $counts cap] capacitance violators at $SLOW,\
    [dict get $counts clock] clock pins over"
lappend figures diodes_added_round$round [expr {$diodes - $diodes_before}] violators_round$round [dict get $counts slew] \
    diode_violators_round$round [dict get $counts diode] cap_violators_round$round [dict get $counts cap]
if {[dict get $counts slew] + [dict get $counts cap] > 0 && $round < $ROUTE_REPAIR_ROUNDS} {
    global_route -start_incremental -allow_congestion
    repair_rules
    repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
    repair_timing -hold -hold_margin 0.05
    legalise
    global_connect
    global_route -end_incremental -allow_congestion
    flow::write_figures [file join $OUT route_round$round.figures] $figures
    flow::save route_round$round.odb
    exit 0
}
lappend figures repair_rounds $round violators_global_route [dict get $counts slew] \
    diode_violators_global_route [dict get $counts diode] cap_violators_global_route [dict get $counts cap]
checks::timing_summary [file join $reports route_timing_global.txt] 10
flow::save route_global.odb

# Detailed route
detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter 64 -verbose 1

# Antennas again on the routed wires
# Detailed routing takes other paths than the global routes that the first repair judged (26 nets over in
# the first run), so the repair runs again on the wires, and the router mends the nets that it changed.
# Clock nets over the rule are first routed again, globally and in detail, since a diode on a clock net costs slew
# and insertion. In route-16, seven diodes went on six clock nets here, each with a met3 or met4 piece that reached
# its loads before its driver.
proc violating_nets {report} {
    check_antennas -report_file $report
    set fh [open $report]
    set text [read $fh]
    close $fh
    set names {}
    foreach {match name} [regexp -all -inline -line {^Net:\s+(\S+)} $text] { lappend names $name }
    return [lsort -unique $names]
}
# Detailed route of nets routed again
# A detailed route of a few nets on a routed block can stop on DRT-1231 (a pin without an access point) at a cell
# that it did not touch, as the repair after routing did (record *Electrical check at its causes*). The nets at the
# cell that it names lose their wires too, and it runs again.
proc route_again {log} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeFileBegin $log
        set failed [catch {detailed_route -output_drc [file join $::reports route_drc.rpt] -droute_end_iter 64 -verbose 1} err]
        utl::teeFileEnd
        if {!$failed} return
        if {![regexp {DRT-1231} $err]} { flow::fail "detailed route: $err" }
        set fh [open $log]
        set text [read $fh]
        close $fh
        set nets {}
        foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { lappend nets $net }
            }
        }
        if {![llength $nets]} { flow::fail "DRT-1231 names no cell with routed nets in $log" }
        puts "detailed route stopped on DRT-1231, routing [llength $nets] more nets again"
        global_route -start_incremental -allow_congestion
        foreach net [lsort -unique $nets] { odb::dbWire_destroy [$net getWire] }
        global_route -end_incremental -allow_congestion
    }
    flow::fail "detailed route still stops on DRT-1231 after four attempts (see $log)"
}

set CLOCK_REROUTE_ROUNDS 2
set clock_reroutes {}
for {set reroute 1} {$reroute <= $CLOCK_REROUTE_ROUNDS} {incr reroute} {
    set clock_nets {}
    foreach name [violating_nets [file join $reports route_antennas_clock_reroute$reroute.rpt]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
        if {$net eq "NULL"} { flow::fail "the antenna report names no net of the block: $name" }
        if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net }
    }
    lappend clock_reroutes [llength $clock_nets]
    puts "clock reroute $reroute: [llength $clock_nets] clock nets over the antenna rule: [lmap net $clock_nets {$net getName}]"
    if {![llength $clock_nets]} break
    global_route -start_incremental -allow_congestion
    foreach net $clock_nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental -allow_congestion
    route_again [file join $reports route_clock_reroute$reroute.log]
}

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
check_antennas -report_file [file join $reports route_antennas.rpt]

# Routed length of the trunk nets
# A trunk net that the detailed route took far past its planned path carries the slew and latency of the detour:
# repeater e's net ran 3,885 um on a planned 1,960 um in signoff-13, with 0.75 ns of slew at ss. The stage stops
# on a trunk net longer than CLOCK_TRUNK_STRETCH times its plan, with its database kept for the diagnosis.
set long_trunks [clock_nets::long_trunk_nets $block $CLOCK_TRUNK_STRETCH [file join $reports route_trunk_lengths.txt]]
if {[llength $long_trunks]} {
    flow::save route_long_trunk.odb
    flow::fail "trunk nets routed over $CLOCK_TRUNK_STRETCH times their planned length:\n[join $long_trunks \n]"
}

# Diodes on clock nets
# They are only counted here. make signoff's own check clock-diodes judges the final database and fails when a clock
# net carries two or more.
set clock_diodes [lsort -index 0 [checks::clock_diode_list]]
set diode_nets [checks::clock_diode_counts $clock_diodes]
set most_on_one [expr {[llength $diode_nets] ? [lindex $diode_nets 0 1] : 0}]
set diode_summary "[llength $clock_diodes] on [llength $diode_nets] nets, at most $most_on_one on one net"
if {$most_on_one} { append diode_summary " ([lindex $diode_nets 0 0])" }
set fh [open [file join $reports route_clock_diodes.txt] w]
puts $fh "antenna diodes on clock nets after the antenna repair on the routed wires: $diode_summary"
foreach entry $clock_diodes { puts $fh [join $entry "  "] }
puts $fh "\nnet, diodes"
foreach row $diode_nets { puts $fh [join $row "  "] }
close $fh
puts "antenna diodes on clock nets: $diode_summary"
lappend figures clock_net_diodes [llength $clock_diodes] clock_net_diodes_most $most_on_one \
    clock_nets_rerouted [join $clock_reroutes /]

# Fill
filler_placement $FILL_CELLS
global_connect

estimate_parasitics -global_routing
checks::timing_summary [file join $reports route_timing.txt] 10
flow::write_figures [file join $OUT route.figures] [concat [checks::slack_figures] $figures]
flow::save route.odb
write_def [file join $OUT route.def]
write_verilog [file join $OUT route.v]
