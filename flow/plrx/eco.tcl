# plrx repair after detailed routing, on the extracted parasitics of every corner
source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
source [file join [file dirname [info script]] .. lib legalise.tcl]
source [file join [file dirname [info script]] .. lib held_wires.tcl]
flow::start
set reports [file join $OUT reports]
file mkdir $reports

read_db [flow::env PLRX_IN [file join $OUT route.odb]]
flow::read_libs
flow::apply_dont_use
flow::set_rc
set ::clock_tree_built 1
read_sdc $SDC_FUNC
set block [flow::block]
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} $GRT_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# extracted parasitics
set spef_dir [flow::env PLRX_SPEF_DIR [file join $OUT eco]]
foreach corner $FLOW_CORNERS {
    set spef [file join $spef_dir plrx_$corner.spef]
    if {![file readable $spef]} { flow::fail "no extracted parasitics $spef" }
    read_spef -corner $corner $spef
}

# design rules and timing as routed
proc violators {} {
    set counts [checks::design_rule_counts $::SLOW]
    return [list [dict get $counts slew] [dict get $counts cap]]
}
lassign [violators] slew_before cap_before
checks::timing_summary [file join $reports eco_timing_before.txt] 10
set slack_before [checks::slack_figures]
puts "as routed: $slew_before slew and $cap_before capacitance violators, [dict get $slack_before setup_wns_ns] ns setup,\
    [dict get $slack_before hold_wns_ns] ns hold"

# read data nets as routed
proc read_data_nets {file} {
    set fh [open $file w]
    puts $fh "longest read data net of each SRAM: pin, net, loads, capacitance at ss (fF)"
    foreach macro [flow::macros] {
        set worst {}
        foreach iterm [$macro getITerms] {
            if {![string match dout* [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} continue
            sta::redirect_string_begin
            report_net -corner ss -digits 5 [$net getName]
            if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} [sta::redirect_string_end] -> cap]} {
                flow::fail "no capacitance for [$net getName]"
            }
            set cap [expr {1000 * $cap}]
            if {$worst eq "" || $cap > [lindex $worst 0]} {
                set worst [list $cap [[$iterm getMTerm] getName] [$net getName] [expr {[llength [$net getITerms]] - 1}]]
            }
        }
        puts $fh [format "%-36s %-10s %-44s %2d %6.1f" [$macro getName] [lindex $worst 1] [lindex $worst 2] \
            [lindex $worst 3] [lindex $worst 0]]
    }
    close $fh
}

read_data_nets [file join $reports eco_read_data_before.txt]

# clock network
# The repair leaves the tree exactly as the clock tree stage built it. Every net from the clock ports to the register
# and SRAM clock pins is marked dont_touch, the cells on them are locked, and they are checked again at the end.
set clock_cells {}
set ::clock_nets {}
set front {}
foreach port {clk fe_clk} { lappend front [[$block findBTerm $port] getNet] }
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[dict exists $clock_nets $net]} continue
        dict set clock_nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match *clkp* [$master getName]])} continue
            if {[string match *__diode_* [$master getName]]} continue
            dict set clock_cells $inst [list [$master getName] {*}[$inst getLocation]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set front $next
}
foreach net [dict keys $clock_nets] { set_dont_touch [get_nets [$net getName]] }
# Every legalization must leave the clock cells where they are, the antenna repair's own too (10 clock cells moved
# in eco-4 without the lock), and the repair must not resize them. Clock gates stay free of dont_touch, since their enables are data pins that the
# repair may buffer (RSZ-3006 otherwise).
set clock_status {}
foreach inst [dict keys $clock_cells] {
    dict set clock_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    if {![string match *clkp* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
puts "[dict size $clock_cells] clock cells and [dict size $clock_nets] clock nets held"

# clock wires as routed
set clock_wire_nets [dict keys $clock_nets]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets $net]} { lappend clock_wire_nets $net }
}
set clock_records [held_wires::record_nets $clock_wire_nets]
puts "wires of [dict size $clock_records] clock nets recorded"

# placement before repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc changed_cells {before} {
    set changed {}
    foreach inst [[flow::block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne \
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            dict set changed $inst 1
        }
    }
    return $changed
}

# Legalization moves only new and resized cells, so every other cell is locked while it runs. The boxes in keep_clear
# are placement blockages during the detailed placement only, since check_placement takes a cell under one as out of
# its row.
proc legalise_changed {changed {keep_clear {}}} {
    set locked {}
    foreach inst [[flow::block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $keep_clear]} {
        set blockages [lmap box $keep_clear { odb::dbBlockage_create [flow::block] {*}$box }]
        detailed_placement
        foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    }
    legalise
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
}

# repair on the extracted parasitics
# The global router starts from the detailed routes, so that only the nets that the repair changes are routed
# again globally.
remove_fillers
global_route -start_incremental -allow_congestion
# The timer has no parasitics for the nets that the repair makes, so it took them as bare pins and drove 400 um
# nets from clkbuf_1 (2.0 ns of slew after routing in eco-4). Buffers below drive strength 8 are kept out of the
# repair, so a new net always has a driver sized for a long wire.
set small_buffers [get_lib_cells -quiet {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__buf_4
    */sky130_fd_sc_hd__buf_6 */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__clkbuf_4}]
set delay_cells [get_lib_cells -quiet {*/sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}]
set_dont_use [concat $small_buffers $delay_cells]
# A register or clock gate of another size has its clock pin elsewhere, under a clock wire that must not change, so
# no sequential cell is offered to the repair.
set sequential_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isSequential]} { lappend sequential_cells {*}[get_lib_cells -quiet */[$master getName]] }
    }
}
set_dont_use $sequential_cells
# scan_en is a constant in mode func, and the repair skips a constant net, so its tree reached 0.6 ns of slew at ss
# (route-8). The case analysis is lifted while the repair runs.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $REPAIR_MAX_WIRE -slew_margin $REPAIR_MARGIN -cap_margin $REPAIR_MARGIN -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05
unset_dont_use [concat $small_buffers $delay_cells]
repair_timing -hold -hold_margin 0.05
unset_dont_use $sequential_cells
flow::apply_dont_use
legalise_changed [changed_cells $before]

# The clock wires keep their shapes through the route, so a pin under one of their li1 or met1 shapes would short
# it. Changed cells within 0.2 um of such a shape are placed again with those shapes blocked, widened to whole
# sites and rows.
proc clock_shapes_at {records changed} {
    set boxes [lmap inst [dict keys $changed] {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    return [held_wires::near [held_wires::lower_boxes $records 200] $boxes]
}
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc snap_down {value origin step} { expr {$origin + (($value - $origin) / $step) * $step} }
proc snap_up {value origin step} { expr {$origin + (($value - $origin + $step - 1) / $step) * $step} }
set changed [changed_cells $before]
set clock_shapes [clock_shapes_at $clock_records $changed]
puts "[llength $clock_shapes] clock wire shapes beside changed cells"
if {[llength $clock_shapes]} {
    legalise_changed $changed [lmap shape $clock_shapes {
        lassign $shape - xmin ymin xmax ymax
        list [snap_down $xmin $row_x $site_width] [snap_down $ymin $row_y $row_height] \
            [snap_up $xmax $row_x $site_width] [snap_up $ymax $row_y $row_height]
    }]
}
set changed [changed_cells $before]
set clock_shapes [clock_shapes_at $clock_records $changed]
puts "[llength $clock_shapes] clock wire shapes beside changed cells after their placement again"

# The placer still left changed cells beside 9 such shapes in eco-8, and in its first pass a resized a22oi_2 under a
# met1 clock leaf shorted its four inputs to it. Those cells are moved by hand to the nearest free sites that no
# clock shape reaches, in their own row or up to eight rows and 200 sites away, and legalized once more. Within
# three rows and 40 sites no site was free beside a repair buffer on signoff-13's routed database.
proc overlaps {box boxes} {
    lassign $box xmin ymin xmax ymax
    foreach other $boxes {
        lassign $other left bottom right top
        if {$xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom} { return 1 }
    }
    return 0
}
proc move_off_clock_shapes {records changed} {
    set block [flow::block]
    set shapes [held_wires::lower_boxes $records 200]
    set moved 0
    foreach inst [dict keys $changed] {
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set reach 30000
        set near_shapes {}
        foreach shape $shapes {
            lassign $shape - xmin ymin xmax ymax
            if {$xmax > $x0 - $reach && $xmin < $x0 + $reach && $ymax > $y0 - $reach && $ymin < $y0 + $reach} {
                lappend near_shapes [list $xmin $ymin $xmax $ymax]
            }
        }
        if {![overlaps [list $x0 $y0 [$box xMax] [$box yMax]] $near_shapes]} continue
        set cells {}
        foreach other [$block getInsts] {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box xMax] > $x0 - $reach && [$other_box xMin] < $x0 + $reach && \
                    [$other_box yMax] > $y0 - $reach && [$other_box yMin] < $y0 + $reach} {
                lappend cells [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
            }
        }
        set best {}
        foreach row [$block getRows] {
            lassign [$row getOrigin] row_x row_y
            if {abs($row_y - $y0) > 8 * $height} continue
            set site [[$row getSite] getWidth]
            set row_end [expr {$row_x + [$row getSiteCount] * $site}]
            for {set step 0} {$step < 200} {incr step} {
                foreach x [list [expr {$x0 - $step * $site}] [expr {$x0 + $step * $site}]] {
                    set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
                    if {$x < $row_x || $x + $width > $row_end} continue
                    set candidate [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
                    if {[overlaps $candidate $near_shapes] || [overlaps $candidate $cells]} continue
                    set distance [expr {abs($x - $x0) + abs($row_y - $y0)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $row_y [$row getOrient]] }
                    break
                }
                if {$best ne "" && $step * $site > [lindex $best 0]} break
            }
        }
        if {$best eq ""} { flow::fail "no free site clear of clock wires near [$inst getName]" }
        lassign $best - x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        incr moved
        puts "[$inst getName] moved off clock wires to ([flow::to_um $x], [flow::to_um $y]) $orient"
    }
    return $moved
}
if {[move_off_clock_shapes $clock_records $changed]} {
    legalise_changed $changed
    set changed [changed_cells $before]
    set clock_shapes [clock_shapes_at $clock_records $changed]
    puts "[llength $clock_shapes] clock wire shapes beside changed cells after the moves by hand"
}
puts "[dict size $changed] cells new, resized or moved"
checks::stop_on_non_orthogonal "after the repair's legalization"

# wires of every net on a changed cell, clock nets aside
proc destroy_wires {insts} {
    set count 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            if {[dict exists $::clock_records [$net getName]]} continue
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
set rerouted [destroy_wires [dict keys $changed]]
puts "$rerouted nets on changed cells to route again"
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt] -verbose

# clock nets held
# The detailed router reworks routed nets beside those it routes, whatever their dont_touch, and left 18 clock nets
# open in the repair on route-8. It never changes a special net, so the clock nets are special nets up to the end
# of the antenna rounds.
set held [held_wires::hold $clock_records]
puts "[dict size $held] clock nets held as special nets"

# Detailed route of the changed nets
# The router stops on DRT-1231 when a net that it routes reaches a pin without an access point. The nets at the cell
# that it names lose their wires too, clock nets aside, and it runs again, for at most ECO_ROUTE_ROUNDS rounds.
set ECO_ROUTE_ROUNDS 8
set route_rounds 0
# Shorts against the held clock wires are not cleared by the stubborn-tile iterations (8 met1 shorts from the 5th
# iteration to the 8th in a trial on route-17, at 105 s an iteration), so the router stops after 10.
set ECO_ROUTE_ITERATIONS 10
# The error that the router raises holds only its code, so each route's messages go to a log of their own.
proc route_changed {log} {
    set block [flow::block]
    while {1} {
        incr ::route_rounds
        utl::teeFileBegin $log
        set failed [catch {detailed_route -output_drc [file join $::reports eco_drc.rpt] \
            -droute_end_iter $::ECO_ROUTE_ITERATIONS -verbose 1} err]
        utl::teeFileEnd
        if {!$failed} return
        if {$::route_rounds >= $::ECO_ROUTE_ROUNDS || ![regexp {DRT-1231} $err]} {
            flow::fail "detailed route, round $::route_rounds: $err"
        }
        set fh [open $log]
        set text [read $fh]
        close $fh
        set named {}
        foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
            if {$inst ne "NULL"} { lappend named $inst }
        }
        if {![llength $named]} { flow::fail "DRT-1231 names no cell of the block in $log" }
        global_route -start_incremental -allow_congestion
        set count [destroy_wires $named]
        puts "route round $::route_rounds: DRT-1231 at [lmap inst $named {$inst getName}], $count more nets to route"
        if {!$count} { flow::fail "DRT-1231 at cells with no routed net but clock nets (see $log)" }
        global_route -end_incremental -allow_congestion
    }
}
route_changed [file join $reports eco_route_round.log]
checks::stop_on_non_orthogonal "after the detailed route"

# Antennas on the routed wires
# The held clock nets have no wire here, so no diode joins them and their dont_touch stays. The clock cells stay
# locked.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    # Every placed cell is locked while the diodes go in, so that no routed cell moves under its wires.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    incr antenna_rounds
    route_changed [file join $reports eco_route_antenna$antenna_rounds.log]
}
held_wires::release $held
check_antennas -report_file [file join $reports eco_antennas.rpt]
checks::stop_on_non_orthogonal "after the antenna rounds"

# Fill
filler_placement $FILL_CELLS
global_connect
checks::stop_on_non_orthogonal "after the fill"

# clock network unchanged
set moved {}
dict for {inst placed} $clock_cells {
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $placed} { lappend moved [$inst getName] }
    $inst setPlacementStatus [dict get $clock_status $inst]
}
if {[llength $moved]} { flow::fail "[llength $moved] clock cells were resized or moved: $moved" }

# clock wires against the record
set clock_report [file join $reports eco_clock_wires.txt]
set differing [held_wires::compare $clock_records $clock_report "clock nets"]
if {$differing} { flow::fail "$differing clock nets differ from the routing stage's wires (see $clock_report)" }

# router and antenna checks on the result
set drc_report [file join $reports eco_drc.rpt]
if {![file exists $drc_report]} { flow::fail "no router report $drc_report" }
set fh [open $drc_report]
set router_violations [regexp -all -line {^\s*violation type:} [read $fh]]
close $fh
set antenna_nets [check_antennas]

# database
# The extraction below rewrites the wires' encoding, which then decodes into non-orthogonal segments (over 3,000 in a
# rerun of eco-5, none before it). The database is therefore written before the extraction.
checks::stop_on_non_orthogonal "before the database is written"
flow::save eco.odb
write_def [file join $OUT eco.def]
write_verilog [file join $OUT eco.v]

# figures on the new routes, extracted at ss
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 ss
extract_parasitics -ext_model_file [file join [flow::env PDK_ROOT] sky130A libs.tech openlane rules.openrcx.sky130A.max.calibre]
write_spef [file join $spef_dir plrx_ss_after.spef]
read_spef -corner ss [file join $spef_dir plrx_ss_after.spef]
lassign [violators] slew_after cap_after
checks::timing_summary [file join $reports eco_timing.txt] 10
read_data_nets [file join $reports eco_read_data.txt]
flow::write_figures [file join $OUT eco.figures] [concat [checks::slack_figures] [list \
    router_violations $router_violations antenna_violations $antenna_nets \
    slew_violators_before $slew_before cap_violators_before $cap_before \
    slew_violators_after_ss $slew_after cap_violators_after_ss $cap_after \
    cells_changed [dict size [changed_cells $before]] nets_rerouted $rerouted route_rounds $route_rounds \
    antenna_rounds $antenna_rounds]]
