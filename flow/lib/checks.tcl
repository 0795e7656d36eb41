# Timing checks and reports for the openroad stages

namespace eval checks {
    # The resets are bounded by set_max_delay and scan_mode is held by case analysis, so these inputs may lack
    # an input delay. check_setup does not list clock ports.
    variable no_input_delay {rst_n fe_rst_n scan_mode}
}

# clean check_setup or stop
proc checks::constraints {file {unstitched 0}} {
    variable no_input_delay
    sta::redirect_string_begin
    check_setup -verbose
    set text [sta::redirect_string_end]
    sta::redirect_string_begin
    report_checks -unconstrained -path_delay max -group_path_count 5 -format end
    set unconstrained [sta::redirect_string_end]
    set fh [open $file w]
    puts $fh $text
    puts $fh "--- report_checks -unconstrained (first 5)"
    puts $fh $unconstrained
    close $fh
    # names under each warning
    set sections {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> n what]} {
            set section $what
            dict set sections $section {}
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend sections $section $name
        }
    }
    set problems {}
    dict for {what names} $sections {
        set left {}
        foreach name $names {
            # Before stitching, the scan flops' SCD and SCE pins are unconnected and show up as endpoints.
            if {$unstitched && [regexp {/(SCD|SCE)$} $name]} continue
            if {[string match "*input ports missing set_input_delay*" $what] && $name in $no_input_delay} continue
            lappend left $name
        }
        if {[llength $left] || ![llength $names]} { lappend problems "[llength $left] $what ([lrange $left 0 4] ...)" }
    }
    if {[llength $problems]} { flow::fail "check_setup: [join $problems {; }] (see $file)" }
    puts "check_setup clean (see $file)"
}

# worst setup paths with logic depth
proc checks::path_rows {count} {
    set rows {}
    foreach pe [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set points [get_property $pe points]
        set depth 0
        set cells 0
        set i 0
        foreach p $points {
            set pin [get_property $p pin]
            if {$i > 0 && [get_property $pin direction] eq "output"} {
                incr depth
                set ref [get_property [get_cells -of_objects $pin] ref_name]
                if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf)} $ref]} { incr cells }
            }
            incr i
        }
        lappend rows [list [get_property $pe slack] [get_full_name [get_property $pe startpoint]] \
            [get_full_name [get_property $pe endpoint]] $depth $cells]
    }
    return $rows
}

# timing summary report
proc checks::timing_summary {file count} {
    set fh [open $file w]
    foreach what {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
        sta::redirect_string_begin
        {*}$what -digits 3
        puts $fh "[join $what { }]: [string trim [sta::redirect_string_end]]"
    }
    puts $fh "\n$count worst setup endpoints: slack (ns), startpoint, endpoint, stages, stages without buffers"
    foreach row [checks::path_rows $count] {
        puts $fh [format "%8.3f  %-60s %-60s %3d %3d" {*}$row]
    }
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
    puts $fh "\nworst setup path\n[sta::redirect_string_end]"
    sta::redirect_string_begin
    report_checks -path_delay min -group_path_count 3 -format end -digits 3
    puts $fh "worst hold endpoints\n[sta::redirect_string_end]"
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts $fh "design-rule violators\n[sta::redirect_string_end]"
    close $fh
    puts "timing summary in $file"
}

# slack figures
proc checks::slack_figures {} {
    return [list \
        setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
}

# slew and capacitance violators at one corner, and the antenna diode pins among the slew violators
# The SRAM address and mask pins keep their own 0.04 ns limit, which no cell meets, so limits under 0.1 ns are left out.
# Pins on clock nets are counted apart: no repair here changes the tree, and the corrected wire RC overstates the
# clock nets, whose double spacing extracts lighter.
proc checks::design_rule_counts {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set text [sta::redirect_string_end]
    set counts {slew 0 cap 0 diode 0 clock 0}
    set kind ""
    foreach line [split $text \n] {
        if {[string match "max slew*" $line]} { set kind slew }
        if {[string match "max capacitance*" $line]} { set kind cap }
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit]} {
            if {$kind eq "slew" && $limit < 0.1} continue
            if {$kind eq ""} { flow::fail "violator line before its section: $line" }
            set sta_pin [get_pins -quiet $pin]
            if {$sta_pin ne "" && [[sta::sta_to_db_net [get_nets -of_objects $sta_pin]] getSigType] eq "CLOCK"} {
                dict incr counts clock
                continue
            }
            dict incr counts $kind
            if {$kind eq "slew" && [string match */DIODE $pin]} { dict incr counts diode }
        }
    }
    return $counts
}

# wire segments that are neither horizontal nor vertical, as {net x0 y0 x1 y1} in um, at most limit of them
proc checks::non_orthogonal_wires {{limit 20}} {
    set found {}
    set decoder [odb::dbWireDecoder]
    foreach net [[flow::block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set previous {}
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_VWIRE} {
                set previous {}
            } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
                # a branch starts at the junction's point
                set previous [lrange [$decoder getPoint] 0 1]
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous] && [lindex $point 0] != [lindex $previous 0] && [lindex $point 1] != [lindex $previous 1]} {
                    lappend found [list [$net getName] {*}[lmap v [concat $previous $point] {flow::to_um $v}]]
                    if {[llength $found] >= $limit} { return $found }
                }
                set previous $point
            }
        }
    }
    return $found
}

# The router stops on a non-orthogonal wire (DRT-1010) and sign-off's router check then finds minimum-area markers,
# so a stage fails as soon as one appears.
proc checks::stop_on_non_orthogonal {where} {
    set found [checks::non_orthogonal_wires 10]
    if {[llength $found]} {
        foreach segment $found { puts "non-orthogonal wire: $segment" }
        flow::fail "non-orthogonal wire segments $where, for example [lindex $found 0]"
    }
    puts "no non-orthogonal wire $where"
}

# nets of the buffer tree below an input port, the port's own net included
proc checks::port_tree_nets {port} {
    set block [flow::block]
    set found {}
    set front [list [[$block findBTerm $port] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $found $net]} continue
            dict set found $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {![regexp {__(clk)?buf_|__dlygate|__dlymetal} [$master getName]]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

# Global route from scratch, stopping on any overflow left after the router's own iterations
# The command's final congestion table is read from its log, and a missing table fails too. The router can stop on
# an edge usage of 65535 or 65534 (GRT-0228, GRT-0229), a count gone below zero. It did so three times in a row on
# one placement (place-18), so each retry lowers every layer adjustment by 0.02 more, which changes the order of
# its rip-ups, and the adjustments are restored afterwards.
proc checks::global_route {log args} {
    set overflow_ok [expr {"-allow_congestion" in $args}]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeFileBegin $log
        set failed [catch {::global_route {*}$args} err]
        utl::teeFileEnd
        if {!$failed} break
        if {$attempt < 4 && [regexp {GRT-022[89]} $err]} {
            file copy -force $log $log.attempt$attempt
            foreach {layer adjustment} $::GRT_ADJUSTMENTS {
                set_global_routing_layer_adjustment $layer [expr {$adjustment - 0.02 * $attempt}]
            }
            puts "global route stopped on $err, attempt $attempt: routing again with adjustments lowered by\
                [format %.2f [expr {0.02 * $attempt}]]"
            continue
        }
        flow::fail "global_route: $err (see $log)"
    }
    foreach {layer adjustment} $::GRT_ADJUSTMENTS { set_global_routing_layer_adjustment $layer $adjustment }
    set fh [open $log]
    set text [read $fh]
    close $fh
    set total ""
    set in_table 0
    foreach line [split $text \n] {
        if {[string match "*GRT-0096*Final congestion report*" $line]} { set in_table 1 }
        if {$in_table && [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> h v all]} {
            set total [list $h $v $all]
            set in_table 0
        }
    }
    if {$total eq ""} { flow::fail "no final congestion table in $log" }
    lassign $total h v all
    if {$all > 0 && !$overflow_ok} { flow::fail "global route left an overflow of $all (max $h horizontal, $v vertical), see $log" }
    puts "global route with an overflow of $all ($log)"
    return $all
}

# Nets whose guides run longer than factor times their pins' half perimeter plus slack um, worst first, as
# {net guide_um span_um}. A guide box spans whole global-route cells, so its length is |dx - dy|.
proc checks::detour_nets {{factor 1.5} {slack 100.0}} {
    set found {}
    foreach net [[flow::block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set guides [$net getGuides]
        if {![llength $guides]} continue
        set guide 0
        foreach g $guides {
            set box [$g getBox]
            incr guide [expr {abs([$box dx] - [$box dy])}]
        }
        set xs {}
        set ys {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$guide > $factor * $span + [flow::to_dbu $slack]} {
            lappend found [list [$net getName] [flow::to_um $guide] [flow::to_um $span]]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

# detour count after a global route, with the worst nets in the log
proc checks::report_detours {where} {
    set found [checks::detour_nets]
    puts "detours after $where: [llength $found] nets with a guide over 1.5 times their span plus 100 um"
    foreach row [lrange $found 0 9] { puts [format "  %-44s guide %8.1f um, span %7.1f um" {*}$row] }
    return [llength $found]
}

# antenna diodes on clock nets, as {net diode x y} with the diode's lower-left corner in um in the core frame
proc checks::clock_diode_list {} {
    set block [ord::get_db_block]
    if {$block eq "NULL"} { flow::fail "no block in the database" }
    set port_nets {}
    foreach port {clk fe_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { flow::fail "no net on clock port $port" }
        lappend port_nets [[$bterm getNet] getName]
    }

    set core [$block getCoreArea]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] ne "CLOCK" && [$net getName] ni $port_nets} continue
            set box [$inst getBBox]
            lappend found [list [$net getName] [$inst getName] \
                [format %.2f [flow::to_um [expr {[$box xMin] - [$core xMin]}]]] \
                [format %.2f [flow::to_um [expr {[$box yMin] - [$core yMin]}]]]]
        }
    }
    return $found
}

# diodes per clock net, most first, as {net count}
proc checks::clock_diode_counts {found} {
    set counts {}
    foreach entry $found { dict incr counts [lindex $entry 0] }
    return [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {net count} $counts { list $net $count }]]]
}

# Antenna diodes on clock nets: every one is written to the report and printed, and the session stops when a net
# carries two or more
# Rerouting can leave one piece of a clock net over the antenna rule, and one diode_2 (about 1 fF) costs little. More
# than one on a net means the tree itself is wrong there (*plrx design plan*, section Clocks).
proc checks::clock_diodes {report where} {
    set found [lsort -index 0 [lsort -dictionary -index 1 [checks::clock_diode_list]]]
    set clock_nets 0
    foreach net [[flow::block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    }
    if {!$clock_nets} { flow::fail "cannot check: no net of $where is marked as a clock net" }

    set counts [checks::clock_diode_counts $found]
    set over [lmap row $counts { expr {[lindex $row 1] > 1 ? $row : [continue]} }]
    set most [expr {[llength $counts] ? [lindex $counts 0 1] : 0}]

    file mkdir [file dirname $report]
    set fh [open $report w]
    puts $fh "antenna diodes on clock nets in $where: [llength $found] on [llength $counts] nets, at most $most on one net"
    puts $fh "\nnet, diode, lower-left x and y (um, core frame)"
    foreach entry $found { puts $fh [format "%-44s %-14s %9s %9s" {*}$entry] }
    puts $fh "\nnet, diodes"
    foreach row $counts { puts $fh [format "%-44s %3d" {*}$row] }
    close $fh

    foreach row $counts {
        lassign $row net count
        set diodes [lmap entry [lsearch -all -inline -index 0 -exact $found $net] { lindex $entry 1 }]
        puts [format "%d antenna diode%s on clock net %s: %s" $count [expr {$count > 1 ? "s" : ""}] $net \
            [join [lrange $diodes 0 3] ", "][expr {$count > 4 ? ", ..." : ""}]]
    }
    if {[llength $over]} {
        flow::fail "$where has [llength $found] antenna diodes on [llength $counts] clock nets, and [llength $over]\
            nets carry two or more (most $most on [lindex $counts 0 0]), see $report"
    }
    puts "PASS $where has [llength $found] antenna diodes on [llength $counts] clock nets, none with more than one\
        (see $report)"
}
