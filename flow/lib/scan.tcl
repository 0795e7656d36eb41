# Scan chain stitching by location

namespace eval scan {}

# scan flops by their SCD and SCE pins
proc scan::flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set m [$inst getMaster]
        if {[$m findMTerm SCD] ne "NULL" && [$m findMTerm SCE] ne "NULL"} { lappend found $inst }
    }
    return $found
}

# Clock port behind a CLK pin. A leading '!' marks a falling-edge register (an odd number of inverters on the way).
proc scan::clock_of {inst {pin CLK}} {
    set it [$inst findITerm $pin]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$it getNet]
        if {$net eq "NULL"} { return "" }
        foreach bt [$net getBTerms] { return [expr {$inverted ? "!" : ""}][$bt getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} { return "" }
        set d [$driver getInst]
        set m [[$d getMaster] getName]
        if {[regexp {clkinv|__inv_} $m]} { set inverted [expr {!$inverted}] }
        # driver's clock input
        set next [$d findITerm CLK]
        if {$next eq "NULL"} { set next [$d findITerm A] }
        if {$next eq "NULL"} { return "" }
        set it $next
    }
    return ""
}

# instance centre
proc scan::centre {inst} {
    set b [$inst getBBox]
    return [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}

# serpentine order by band
proc scan::serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [scan::centre $inst] x y
        set b [expr {$y / $band}]
        set k [expr {$b % 2 ? -$x : $x}]
        lappend keyed [list $b $k [$inst getName] $inst]
    }
    # stable sorts by band, position and name
    set keyed2 [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    set out {}
    foreach e $keyed2 { lappend out [lindex $e 3] }
    return $out
}

# net on Q or Q_N
proc scan::q_net {inst} {
    set it [$inst findITerm Q]
    if {$it eq "NULL" || [$it getNet] eq "NULL"} {
        set it [$inst findITerm Q_N]
    }
    if {$it eq "NULL" || [$it getNet] eq "NULL"} { return "NULL" }
    return [$it getNet]
}

# reconnect a pin
proc scan::connect {inst pin net} {
    set it [$inst findITerm $pin]
    if {[$it getNet] ne "NULL"} { $it disconnect }
    $it connect $net
}

# A synchronizer's first stage goes right before its second stage to avoid a chain ending on it.
proc scan::keep_stages_together {order stage1} {
    if {![llength $stage1]} { return $order }
    set first {}
    foreach inst $stage1 { dict set first [$inst getName] $inst }
    set next_of {}
    foreach inst $stage1 {
        set net [scan::q_net $inst]
        set loads {}
        if {$net ne "NULL"} {
            foreach it [$net getITerms] {
                if {[$it isInputSignal] && [[$it getMTerm] getName] eq "D"} { lappend loads [$it getInst] }
            }
        }
        if {[llength $loads] != 1} { flow::fail "synchronizer first stage [$inst getName] drives [llength $loads] flop D pins" }
        dict set next_of [[lindex $loads 0] getName] $inst
    }
    set out {}
    foreach inst $order {
        if {[dict exists $first [$inst getName]]} continue
        if {[dict exists $next_of [$inst getName]]} { lappend out [dict get $next_of [$inst getName]] }
        lappend out $inst
    }
    if {[llength $out] != [llength $order]} { flow::fail "a synchronizer first stage's second stage is in another domain" }
    return $out
}

# We stitch with our own code because execute_dft_plan mixes clocks, takes falling-edge flops for rising ones and
# can end a chain on a synchronizer's first stage. chain_clocks gives the clock port of each chain in bit order.
proc scan::stitch {chain_clocks enable_port in_bus out_bus stage1_pattern} {
    set block [ord::get_db_block]
    set flops [scan::flops]
    set domains {}
    foreach inst $flops {
        set clock [scan::clock_of $inst]
        if {$clock eq ""} { flow::fail "scan flop [$inst getName] has no clock from a port" }
        dict lappend domains $clock $inst
    }
    foreach clock [dict keys $domains] {
        if {$clock ni $chain_clocks} { flow::fail "scan flops of clock $clock ([llength [dict get $domains $clock]]) have no chain in SCAN_CHAIN_CLOCKS" }
    }
    set enable [[$block findBTerm $enable_port] getNet]
    set core [$block getCoreArea]
    set band [expr {[flow::to_dbu 30]}]
    set chains {}
    foreach clock [lsort -unique $chain_clocks] {
        # domain cut into chains of equal length
        set indices [lsearch -all $chain_clocks $clock]
        set members [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
        set stage1 {}
        foreach inst $members { if {[regexp -- $stage1_pattern [$inst getName]]} { lappend stage1 $inst } }
        set order [scan::keep_stages_together [scan::serpentine $members $band] $stage1]
        set n [llength $order]
        set k [llength $indices]
        set start 0
        for {set c 0} {$c < $k} {incr c} {
            set end [expr {($n * ($c + 1)) / $k}]
            # never cut between a first stage and its second
            while {$end < $n && $end > $start && [regexp -- $stage1_pattern [[lindex $order [expr {$end - 1}]] getName]]} { incr end }
            dict set chains [lindex $indices $c] [lrange $order $start [expr {$end - 1}]]
            set start $end
        }
    }
    set lengths {}
    for {set i 0} {$i < [llength $chain_clocks]} {incr i} {
        set chain [dict get $chains $i]
        if {![llength $chain]} { flow::fail "scan chain $i is empty" }
        # scan_in through a port buffer, then SCE and SCD along the chain
        set prev [scan::buffer_input_port "${in_bus}\[$i\]" scan_in_buffer_$i scan_in_buffered_$i]
        foreach inst $chain {
            scan::connect $inst SCE $enable
            scan::connect $inst SCD $prev
            set prev [scan::q_net $inst]
            if {$prev eq "NULL"} { flow::fail "scan flop [$inst getName] has no Q net" }
        }
        scan::drive_output_port "${out_bus}\[$i\]" $prev scan_out_buffer_$i
        lappend lengths [llength $chain]
        puts "scan chain $i ([lindex $chain_clocks $i]): [llength $chain] flops, [[lindex $chain 0] getName] ... [[lindex $chain end] getName]"
    }
    # chain list for the checker
    set fh [open [file join $::OUT scan_chains.tcl] w]
    puts $fh "# scan chains as stitched: chain index, clock, flops in order from scan_in"
    dict for {i chain} $chains {
        set names {}
        foreach inst $chain { lappend names [$inst getName] }
        puts $fh [list set SCAN_CHAIN($i) [list [lindex $chain_clocks $i] $names]]
    }
    close $fh
    return $lengths
}

# An input port's loads move behind a new buffer, whose output net is returned.
proc scan::buffer_input_port {port buffer_name net_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set buffered [odb::dbNet_create $block $net_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::BUF_CELL] $buffer_name]
    foreach load $loads {
        $load disconnect
        $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    return $buffered
}

# An output port gets the net through a buffer. Synthesis left a buffer from a tie cell on each scan output, and that
# buffer becomes the port buffer, so that no cell is left without a load.
proc scan::drive_output_port {port net buffer_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set driver ""
    foreach it [$port_net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
    if {$driver ne "" && [string match *__buf_* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        if {$tie_net ne "NULL"} { scan::remove_unloaded $tie_net }
        return $driver
    }
    if {$driver ne ""} { flow::fail "$port is driven by [$driver getName], not by a buffer from a tie" }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::BUF_CELL] $buffer_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    return $buffer
}

# a net without loads or ports, and a tie cell that drove only it
proc scan::remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    foreach it [$net getITerms] { if {[$it isInputSignal]} return }
    foreach it [$net getITerms] {
        set inst [$it getInst]
        $it disconnect
        set used 0
        foreach other [$inst getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 } }
        if {!$used && [string match *conb* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

# Each chain's ports go to the edge point nearest the register that they reach, clear of the other pin groups, and
# their port buffers beside them. Pins on the south and north edges are on met2, on the west and east edges on met3.
proc scan::place_ports {in_bus out_bus chain_count} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_w [flow::to_um [$die dx]]
    set die_h [flow::to_um [$die dy]]

    # spans of the other pins on each side, with 10 um of clearance
    set spans {S {} N {} W {} E {}}
    foreach bterm [$block getBTerms] {
        if {[string match ${in_bus}* [$bterm getName]] || [string match ${out_bus}* [$bterm getName]]} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} continue
        set box [$bterm getBBox]
        set x [flow::to_um [$box xCenter]]
        set y [flow::to_um [$box yCenter]]
        set side [scan::side_of $x $y $die_w $die_h]
        set along [expr {$side in {S N} ? $x : $y}]
        dict lappend spans $side [list [expr {$along - 10.0}] [expr {$along + 10.0}]]
    }
    set placed {S {} N {} W {} E {}}
    set core_x0 [flow::to_um [$core xMin]]
    set core_x1 [flow::to_um [$core xMax]]
    set core_y0 [flow::to_um [$core yMin]]
    set core_y1 [flow::to_um [$core yMax]]

    set moved {}
    for {set i 0} {$i < $chain_count} {incr i} {
        foreach {port end} [list "${in_bus}\[$i\]" first "${out_bus}\[$i\]" last] {
            set bterm [$block findBTerm $port]
            # the register that the port reaches, through its port buffer
            set buffer [scan::port_buffer $bterm]
            set register [scan::port_register $buffer]
            lassign [scan::centre $register] rx ry
            set rx [flow::to_um $rx]
            set ry [flow::to_um $ry]
            # A macro between the register and an edge keeps the port off the stretch of edge behind it.
            set shadows {S {} N {} W {} E {}}
            foreach macro [flow::macros] {
                set box [$macro getBBox]
                set x0 [flow::to_um [$box xMin]]
                set x1 [flow::to_um [$box xMax]]
                set y0 [flow::to_um [$box yMin]]
                set y1 [flow::to_um [$box yMax]]
                if {$y0 < $ry} { dict lappend shadows S [list $x0 $x1] }
                if {$y1 > $ry} { dict lappend shadows N [list $x0 $x1] }
                if {$x0 < $rx} { dict lappend shadows W [list $y0 $y1] }
                if {$x1 > $rx} { dict lappend shadows E [list $y0 $y1] }
            }
            set best ""
            foreach side {S N W E} {
                set along [expr {$side in {S N} ? $rx : $ry}]
                set low [expr {$side in {S N} ? $core_x0 + 5.0 : $core_y0 + 5.0}]
                set high [expr {$side in {S N} ? $core_x1 - 5.0 : $core_y1 - 5.0}]
                set at [scan::free_point $along $low $high [concat [dict get $spans $side] [dict get $shadows $side]] \
                    [dict get $placed $side]]
                if {$at eq ""} continue
                set depth [dict get [list S $ry N [expr {$die_h - $ry}] W $rx E [expr {$die_w - $rx}]] $side]
                set cost [expr {$depth + abs($at - $along)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $side $at] }
            }
            if {$best eq ""} { flow::fail "no free edge point for $port" }
            lassign $best cost side at
            dict lappend placed $side $at
            if {$side in {S N}} {
                set layer met2
                set at [scan::on_track $layer x $at]
                set location [list $at [expr {$side eq "S" ? 0 : $die_h}]]
                set size $::PIN_SIZE_V
                set buffer_at [list $at [expr {$side eq "S" ? $core_y0 + 4.0 : $core_y1 - 8.0}]]
            } else {
                set layer met3
                set at [scan::on_track $layer y $at]
                set location [list [expr {$side eq "W" ? 0 : $die_w}] $at]
                set size $::PIN_SIZE_H
                set buffer_at [list [expr {$side eq "W" ? $core_x0 + 4.0 : $core_x1 - 8.0}] $at]
            }
            place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
            $buffer setLocation [flow::to_dbu [lindex $buffer_at 0]] [flow::to_dbu [lindex $buffer_at 1]]
            $buffer setPlacementStatus PLACED
            lappend moved [format "%s %s %.1f (%.0f um from %s)" $port $side $at $cost [$register getName]]
        }
    }
    return $moved
}

proc scan::side_of {x y die_w die_h} {
    set distances [list $y [expr {$die_h - $y}] $x [expr {$die_w - $x}]]
    return [lindex {S N W E} [lsearch $distances [tcl::mathfunc::min {*}$distances]]]
}

# nearest point to a position along an edge outside the given spans and 4 um from placed pins
proc scan::free_point {along low high spans placed} {
    foreach item $placed { lappend spans [list [expr {$item - 4.0}] [expr {$item + 4.0}]] }
    set candidates [list [expr {min(max($along, $low), $high)}]]
    foreach span $spans { lappend candidates [expr {[lindex $span 0] - 0.5}] [expr {[lindex $span 1] + 0.5}] }
    set best ""
    foreach at $candidates {
        if {$at < $low || $at > $high} continue
        set clear 1
        foreach span $spans { if {$at >= [lindex $span 0] && $at <= [lindex $span 1]} { set clear 0; break } }
        if {!$clear} continue
        if {$best eq "" || abs($at - $along) < abs($best - $along)} { set best $at }
    }
    return $best
}

proc scan::on_track {layer direction um} {
    foreach entry $::TRACKS {
        lassign $entry name xo xp yo yp
        if {$name ne $layer} continue
        set offset [expr {$direction eq "x" ? $xo : $yo}]
        set pitch [expr {$direction eq "x" ? $xp : $yp}]
        return [expr {$offset + round(($um - $offset) / $pitch) * $pitch}]
    }
    flow::fail "no tracks for $layer"
}

# the buffer on a scan port's net
proc scan::port_buffer {bterm} {
    foreach it [[$bterm getNet] getITerms] {
        set inst [$it getInst]
        if {[string match *buf* [[$inst getMaster] getName]]} { return $inst }
    }
    flow::fail "[$bterm getName] has no port buffer"
}

# the scan register on the other side of a port buffer
proc scan::port_register {buffer} {
    foreach it [[[$buffer findITerm A] getNet] getITerms] {
        set inst [$it getInst]
        if {[$it isOutputSignal] && [[$inst getMaster] findMTerm SCD] ne "NULL"} { return $inst }
    }
    foreach it [[[$buffer findITerm X] getNet] getITerms] {
        if {[[$it getMTerm] getName] eq "SCD"} { return [$it getInst] }
    }
    flow::fail "port buffer [$buffer getName] reaches no scan register"
}
