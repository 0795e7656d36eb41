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
        # connect SCE and SCD along the chain
        set in_net [[$block findBTerm "${in_bus}\[$i\]"] getNet]
        set prev $in_net
        foreach inst $chain {
            scan::connect $inst SCE $enable
            scan::connect $inst SCD $prev
            set prev [scan::q_net $inst]
            if {$prev eq "NULL"} { flow::fail "scan flop [$inst getName] has no Q net" }
        }
        # scan_out from its tie to the last Q
        set bterm [$block findBTerm "${out_bus}\[$i\]"]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $prev
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            foreach it [$old getITerms] { if {[$it isInputSignal]} { incr loads } }
            if {$loads == 0} {
                foreach it [$old getITerms] {
                    set d [$it getInst]
                    $it disconnect
                    set used 0
                    foreach o [$d getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { set used 1 } }
                    if {!$used && [string match *conb* [[$d getMaster] getName]]} { odb::dbInst_destroy $d }
                }
                odb::dbNet_destroy $old
            }
        }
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
