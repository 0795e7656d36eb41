# plrx clock tree of clk: clkbuf_16 repeaters from the south-west entry, branch buffers, a feed at each cluster of
# sinks and leaf buffers below the feeds
source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib clock_nets.tcl]
flow::start
set reports [file join $OUT reports]
file mkdir $reports

read_db [flow::env PLRX_IN [file join $OUT place.odb]]
flow::read_libs
flow::apply_dont_use
flow::set_rc
flow::read_constraints

# Trunk repeaters in core coordinates (um), each with the repeater that drives it and the corners of its planned
# path from that driver. Three sit at the clk pin, since the port's driver (a buf_4 in the SDC) took 0.28 ns at ss
# to reach repeaters 450 um away (route-13). Each trunk net ends at one place, where one repeater or two side by
# side take it, because the detailed route served repeater e's two far loads b and c as two separate paths from
# the pin, 3,856 um of wire on a 2,145 um guide and 0.75 ns of slew at ss (signoff-13). w runs up the west edge to
# the demapper's gates below the bin memory (d). m runs along the strip below the lower copy banks and up their
# column gap to b, which feeds the combiner channel and, on through the gaps, the frame-control region (f). e runs
# along the same strip to the south-east corner of copy bank 3, where ch and ck each drive one far arm, to the ACS
# array (h) and to the configuration handler and the traceback (k). With c driving both arms, a repeater in series
# cost 0.395 ns (cts-13), and one repeater per arm on e's line put 0.52 to 0.54 ns of slew on its end (route-19).
set CLOCK_TRUNK_CELL sky130_fd_sc_hd__clkbuf_16
set CLOCK_TRUNK {
    w  pin  pin  entry {}
    m  pin  pin  entry {}
    e  pin  pin  entry {}
    d  300  1000 w     {{20 1000}}
    b  1080 400  m     {{1080 15}}
    f  1000 1200 b     {{1080 1200}}
    ch 1615 15   e     {}
    ck 1630 15   e     {}
    h  1950 1050 ch    {{1615 1050}}
    k  2004 650  ck    {{2004 15}}
}
# repeaters that drive no branch of their own
set CLOCK_EXPRESS {m e ch}
# height of the repeaters at the pin above the core edge
set CLOCK_PIN_INSET 5.0

# Trunk net limits. Loads beyond CLOCK_TRUNK_NEAR of the driver must lie within CLOCK_TRUNK_NEAR of each other, so
# that the net has one far end. Each net is planned for a slew at ss under CLOCK_TRUNK_SLEW at CLOCK_TRUNK_STRETCH
# times its planned length (setup.tcl). h and k feed the latest registers, and their inputs may not arrive later
# than in the trunk of cts-27 (*plrx design plan*, section Clocks).
set CLOCK_TRUNK_NEAR 100.0
set CLOCK_TRUNK_SLEW 0.5
set CLOCK_TRUNK_LATEST {h 1.355 k 1.355}

# Clusters of sinks below one feed. A clock gate with more registers than this is cloned, one copy a cluster,
# because the tree builder put four levels below the 960-register ACS gate.
set CLOCK_CLUSTER_SINKS 64
# A cluster wider than this is split too.
set CLOCK_CLUSTER_SPAN 300.0
set CLOCK_GATE_FEED_CELL sky130_fd_sc_hd__sdlclkp_4
# Leaf buffers below each feed, each for a few registers close together. With 14 registers a leaf, the ACS
# registers' clock pins read 148 ps at tt on placement parasitics and 154 ps extracted, over the 150 ps limit
# (signoff-10).
set CLOCK_LEAF_CELL sky130_fd_sc_hd__clkbuf_8
set CLOCK_LEAF_SINKS 12
set CLOCK_LEAF_SPAN 80.0
# A gate drives its leaf buffers itself. With leaves at the centres of their registers, a demapper gate's clone
# drove eight leaves over 300 um at 0.78 ns of slew at ss (route-8), so the leaves below a gate are drawn in to
# within this distance of it, and the clkbuf_8 of each leaf drives the longer wire to its registers.
set CLOCK_GATE_LEAF_REACH 50.0
# feeds below one branch buffer
set CLOCK_BRANCH_FEEDS 8
set CLOCK_BRANCH_SPAN 350.0
# distance of a branch buffer from its repeater, towards its feeds
set CLOCK_BRANCH_OFFSET 30.0
# Antenna lengths of clock nets driven by a clkbuf_16, per load (um), at 60% of what the kit's rule allows with the
# driver joined: the antenna repair works at 70%, and a routed net runs longer than its span (*plrx design plan*,
# section Clocks). A feed farther than this from its branch buffer stops the stage, and so does a trunk net whose
# horizontal or vertical span exceeds the sum over its loads.
set CLOCK_NET_REACH {sky130_fd_sc_hd__clkbuf_16 1237 sky130_fd_sc_hd__sdlclkp_4 590}
# Ungated sinks form clusters within their unit, by the first pattern that matches the instance name.
set CLOCK_GROUPS {
    west      {^u_bin_fifo|^u_demapper|^u_core_reset}
    channel   {^u_combiner}
    survivors {^u_viterbi\.u_survivor}
    decoder   {^u_viterbi}
    control   {^u_fc_decoder}
    mac       {^u_config|^u_output}
}

set block [flow::block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $CLOCK_TRUNK_CELL]
if {$master eq "NULL"} { flow::fail "no master $CLOCK_TRUNK_CELL" }

# Root net and its sinks
set root [[$block findBTerm clk] getNet]
set sinks [$root getITerms]
if {[llength $sinks] < 100} { flow::fail "the clk net has [llength $sinks] loads: the trunk goes in before any tree" }

# centre of a pin in core um, so that an SRAM's clock pins count where they are and not at the macro's centre
proc centre {iterm} {
    global core dbu
    set box [$iterm getBBox]
    return [list [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $dbu}] \
                 [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $dbu}]]
}

# k-means over {item x y} triples, seeded evenly along the longer side; returns a list of clusters of items
proc clusters {points limit {span Inf}} {
    set xs [lmap p $points { lindex $p 1 }]
    set ys [lmap p $points { lindex $p 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set k [expr {max(1, int(ceil([llength $points] / double($limit))), int(ceil(max($width, $height) / $span)))}]
    if {$k == 1} { return [list [lmap p $points { lindex $p 0 }]] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
        set p [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $k)}]]
        lappend centres [lrange $p 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $k {}]
        foreach p $points {
            lassign $p item x y
            set best 0
            set best_distance Inf
            set i 0
            foreach c $centres {
                set distance [expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}]
                if {$distance < $best_distance} { set best $i; set best_distance $distance }
                incr i
            }
            lset members $best [concat [lindex $members $best] [list $p]]
        }
        set moved 0
        set centres_next {}
        foreach m $members c $centres {
            if {![llength $m]} { lappend centres_next $c; continue }
            set cx [expr {[tcl::mathop::+ {*}[lmap p $m { lindex $p 1 }]] / double([llength $m])}]
            set cy [expr {[tcl::mathop::+ {*}[lmap p $m { lindex $p 2 }]] / double([llength $m])}]
            if {abs($cx - [lindex $c 0]) + abs($cy - [lindex $c 1]) > 1.0} { set moved 1 }
            lappend centres_next [list $cx $cy]
        }
        set centres $centres_next
        if {!$moved} break
    }
    # k-means bounds neither the sizes nor the spans, so a cluster over either limit is split again, or halved along
    # its longer side where k-means makes no progress. A west tap's cluster reached from the combiner channel to a
    # register 800 um away at the south-west corner (cts-15).
    set result {}
    foreach m $members {
        if {![llength $m]} continue
        set mxs [lmap p $m { lindex $p 1 }]
        set mys [lmap p $m { lindex $p 2 }]
        set extent [expr {max([tcl::mathfunc::max {*}$mxs] - [tcl::mathfunc::min {*}$mxs], \
                              [tcl::mathfunc::max {*}$mys] - [tcl::mathfunc::min {*}$mys])}]
        if {[llength $m] <= $limit && $extent <= $span} {
            lappend result [lmap p $m { lindex $p 0 }]
        } elseif {[llength $m] < [llength $points]} {
            lappend result {*}[clusters $m $limit $span]
        } else {
            set half [expr {[llength $m] / 2}]
            set sorted [lsort -real -index $axis $m]
            lappend result {*}[clusters [lrange $sorted 0 [expr {$half - 1}]] $limit $span]
            lappend result {*}[clusters [lrange $sorted $half end] $limit $span]
        }
    }
    return $result
}

# mean position of pins
proc mean_position {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [centre $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# place an instance at a point in core um and tie its supplies
proc place_at {inst x_um y_um} {
    global block core dbu
    [$inst findITerm VPWR] connect [$block findNet VPWR]
    [$inst findITerm VGND] connect [$block findNet VGND]
    $inst setLocation [expr {round([$core xMin] + $x_um * $dbu)}] [expr {round([$core yMin] + $y_um * $dbu)}]
    $inst setPlacementStatus PLACED
}

# one buffer driving a new net, placed at a point, input on net FROM
proc add_buffer {name x_um y_um from} {
    global block master
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm X] connect $net
    place_at $inst $x_um $y_um
    return $net
}

# Trunk repeaters in order from the entry
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xCenter] - [$core xMin]) / double($dbu)}]
set pin_repeaters 0
set nodes {}
set trunk_net [dict create entry $root]
set trunk_at [dict create entry [list $pin_x 0.0]]
set trunk_paths {}
foreach {name x y parent corners} $CLOCK_TRUNK {
    if {$x eq "pin"} {
        set x [expr {$pin_x + 12.0 * $pin_repeaters}]
        set y $CLOCK_PIN_INSET
        incr pin_repeaters
    }
    set net [add_buffer clock_trunk_$name $x $y [dict get $trunk_net $parent]]
    dict set trunk_net $name $net
    dict set trunk_at $name [list $x $y]
    if {$parent ne "entry"} { dict set trunk_paths $name [concat [list [dict get $trunk_at $parent]] $corners [list [list $x $y]]] }
    if {$name ni $CLOCK_EXPRESS} { lappend nodes [list $name $net $x $y] }
}

# Keep-outs of the trunk: the channel between the copy bank rows (its crossing with the column gap is left free),
# and the global-route grid row on each macro's top edge, whose vertical capacity overflowed in route-17 and
# route-20 (*Detours at the bank edges*)
set stops {}
proc box_um {inst} {
    global core dbu
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] origin [list [$core xMin] [$core yMin] [$core xMin] [$core yMin]] {
        expr {($value - $origin) / double($dbu)}
    }]
}
set roles [flow::macro_roles]
lassign [box_um [dict get $roles COPY0]] - channel_top
set keep_outs {}
foreach role {COPY2 COPY3} {
    lassign [box_um [dict get $roles $role]] x0 - x1 y1
    lappend keep_outs [list "channel above $role" $x0 $y1 $x1 $channel_top]
}
dict for {role inst} $roles {
    lassign [box_um $inst] x0 - x1 y1
    lappend keep_outs [list "top edge of $role" $x0 $y1 $x1 [expr {$y1 + $SRAM_TOP_PITCH}]]
}
proc crosses {x0 y0 x1 y1 keep_out} {
    lassign $keep_out - kx0 ky0 kx1 ky1
    return [expr {min($x0, $x1) < $kx1 && max($x0, $x1) > $kx0 && min($y0, $y1) < $ky1 && max($y0, $y1) > $ky0}]
}
dict for {name path} $trunk_paths {
    set previous [lindex $path 0]
    foreach point [lrange $path 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        # a diagonal step runs horizontally first
        foreach segment [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]] {
            foreach keep_out $keep_outs {
                if {[crosses {*}$segment $keep_out]} {
                    lappend stops "clock_trunk_$name: its planned path crosses the [lindex $keep_out 0]"
                }
            }
        }
        set previous $point
    }
}

# Clock gates, cloned per cluster of their registers and each of them at the strongest drive, since a gate
# drives its leaf buffers itself
set gate_master [[ord::get_db] findMaster $CLOCK_GATE_FEED_CELL]
set feeds {}
set feed_nets {}
set ungated {}
set clones 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $CLOCK_GATE_CELL} {
        lappend ungated $iterm
        continue
    }
    $iterm disconnect
    set gated_net [[$inst findITerm GCLK] getNet]
    set points [lmap load [$gated_net getITerms] {
        if {[$load isOutputSignal]} continue
        concat [list $load] [centre $load]
    }]
    set index 0
    foreach members [clusters $points $CLOCK_CLUSTER_SINKS $CLOCK_CLUSTER_SPAN] {
        if {$index == 0} {
            set gate $inst
            set net $gated_net
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$index"]
            set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
            foreach pin {GATE SCE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            [$gate findITerm GCLK] connect $net
            foreach load $members {
                $load disconnect
                $load connect $net
            }
            incr clones
        }
        $net setSigType CLOCK
        $gate swapMaster $gate_master
        lassign [mean_position $members] x y
        place_at $gate $x $y
        lappend feeds [list [$gate findITerm CLK] $x $y]
        lappend feed_nets $net
        incr index
    }
}
puts "[llength $feeds] gated feeds, $clones of them clones"

# Ungated sinks: a tap buffer for each cluster within a group
set group_of {}
foreach iterm $ungated {
    set name [[$iterm getInst] getName]
    # Each SRAM clock pin gets a tap of its own beside it, since an SRAM's two clock pins lie on opposite
    # edges.
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend group_of sram_[regsub -all {\W} $name/[[$iterm getMTerm] getName] _] [concat [list $iterm] [centre $iterm]]
        continue
    }
    set group ""
    foreach {candidate pattern} $CLOCK_GROUPS {
        if {[regexp -- $pattern $name]} { set group $candidate; break }
    }
    if {$group eq ""} { flow::fail "clock sink $name is in no group of CLOCK_GROUPS" }
    dict lappend group_of $group [concat [list $iterm] [centre $iterm]]
}
set taps 0
dict for {group points} $group_of {
    set index 0
    foreach members [clusters $points $CLOCK_CLUSTER_SINKS $CLOCK_CLUSTER_SPAN] {
        lassign [mean_position $members] x y
        set tap [odb::dbInst_create $block $master clock_tap_${group}_$index]
        set net [odb::dbNet_create $block clock_tap_${group}_${index}_out]
        $net setSigType CLOCK
        [$tap findITerm X] connect $net
        foreach load $members {
            $load disconnect
            $load connect $net
        }
        place_at $tap $x $y
        lappend feeds [list [$tap findITerm A] $x $y]
        lappend feed_nets $net
        incr index
        incr taps
    }
}
puts "$taps ungated taps"

# Leaf buffers: every feed drives a few, each at the centre of its registers, so that every register of clk sees
# the same number of levels below the trunk
set leaf_master [[ord::get_db] findMaster $CLOCK_LEAF_CELL]
set leaves 0
foreach feed_net $feed_nets feed $feeds {
    set points [lmap load [$feed_net getITerms] {
        if {[$load isOutputSignal]} continue
        concat [list $load] [centre $load]
    }]
    lassign $feed feed_pin feed_x feed_y
    set gated [expr {[[$feed_pin getInst] getMaster] eq $gate_master}]
    foreach members [clusters $points $CLOCK_LEAF_SINKS $CLOCK_LEAF_SPAN] {
        lassign [mean_position $members] x y
        set reach [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
        if {$gated && $reach > $CLOCK_GATE_LEAF_REACH} {
            set x [expr {$feed_x + ($x - $feed_x) * $CLOCK_GATE_LEAF_REACH / $reach}]
            set y [expr {$feed_y + ($y - $feed_y) * $CLOCK_GATE_LEAF_REACH / $reach}]
        }
        set leaf [odb::dbInst_create $block $leaf_master clock_leaf_$leaves]
        set net [odb::dbNet_create $block clock_leaf_${leaves}_out]
        $net setSigType CLOCK
        [$leaf findITerm X] connect $net
        foreach load $members {
            $load disconnect
            $load connect $net
        }
        [$leaf findITerm A] connect $feed_net
        place_at $leaf $x $y
        incr leaves
    }
}
puts "$leaves leaf buffers"

# Each feed on its nearest repeater, in branches of a few feeds with a buffer at their centre
set feeds_of {}
foreach feed $feeds {
    lassign $feed iterm x y
    set best ""
    foreach node $nodes {
        lassign $node name net nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $name $distance] }
    }
    dict lappend feeds_of [lindex $best 0] $feed
}
set branches 0
foreach node $nodes {
    lassign $node name net
    if {![dict exists $feeds_of $name]} continue
    set index 0
    foreach members [clusters [dict get $feeds_of $name] $CLOCK_BRANCH_FEEDS $CLOCK_BRANCH_SPAN] {
        set sx 0.0
        set sy 0.0
        foreach feed [dict get $feeds_of $name] {
            if {[lindex $feed 0] in $members} {
                set sx [expr {$sx + [lindex $feed 1]}]
                set sy [expr {$sy + [lindex $feed 2]}]
            }
        }
        # The branch buffer sits beside its repeater, so that the trunk carries only short stubs and the
        # branch drives the long wires towards its feeds.
        set toward_x [expr {$sx / [llength $members] - [lindex $node 2]}]
        set toward_y [expr {$sy / [llength $members] - [lindex $node 3]}]
        set length [expr {max(1.0, hypot($toward_x, $toward_y))}]
        set branch [add_buffer clock_branch_${name}_$index \
            [expr {[lindex $node 2] + $CLOCK_BRANCH_OFFSET * $toward_x / $length}] \
            [expr {[lindex $node 3] + $CLOCK_BRANCH_OFFSET * $toward_y / $length}] $net]
        foreach iterm $members { $iterm connect $branch }
        puts [format "branch %-4s %d: %2d feeds" $name $index [llength $members]]
        incr index
        incr branches
    }
}

# Antenna lengths of the trunk and branch nets
proc pin_point {iterm} {
    global core dbu
    set box [[$iterm getInst] getBBox]
    return [list [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $dbu}] \
                 [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $dbu}]]
}
proc reach {iterm} {
    global CLOCK_NET_REACH
    set master [[[$iterm getInst] getMaster] getName]
    if {![dict exists $CLOCK_NET_REACH $master]} { flow::fail "no antenna length for a clock load of $master" }
    return [dict get $CLOCK_NET_REACH $master]
}
set too_long {}
foreach net [$block getNets] {
    if {![regexp {^clock_(trunk|branch)_} [$net getName]]} continue
    set driver [$net getFirstOutput]
    lassign [pin_point $driver] dx dy
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[string match clock_branch_* [$net getName]]} {
        foreach load $loads {
            lassign [pin_point $load] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance > [reach $load]} {
                lappend too_long [format "%s: %s %.0f um from its branch buffer, over %s um" [$net getName] \
                    [[$load getInst] getName] $distance [reach $load]]
            }
        }
    } else {
        set xs [list $dx]
        set ys [list $dy]
        set allowed 0.0
        foreach load $loads {
            lassign [pin_point $load] x y
            lappend xs $x
            lappend ys $y
            set allowed [expr {$allowed + [reach $load]}]
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {max($width, $height) > $allowed} {
            lappend too_long [format "%s: spans %.0f by %.0f um, over %.0f um for its loads" [$net getName] $width $height $allowed]
        }
    }
}
if {[llength $too_long]} { flow::fail "clock nets over their antenna length:\n[join $too_long \n]" }

# Legal sites for the new cells
detailed_placement
if {[catch {check_placement} err]} { flow::fail "check_placement: $err" }
global_connect

# Trunk latency at ss with placement parasitics, before any tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set fh [open [file join $reports trunk_latency.txt] w]
puts $fh "arrival at ss (ns), placement parasitics, clock entry at 0"
set figures {}
set latest 0.0
foreach node $nodes {
    set inst clock_trunk_[lindex $node 0]
    puts $fh [format "%-28s input %6.3f" $inst [get_property [get_pins $inst/A] arrival_max_rise]]
}
foreach feed $feeds {
    set pin [get_pins [[[lindex $feed 0] getInst] getName]/[[[lindex $feed 0] getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    puts $fh [format "%-60s %6.3f" [get_full_name $pin] $arrival]
    set latest [expr {max($latest, $arrival)}]
}

# Latest feed per repeater
puts $fh "\nrepeater  input  feeds  latest feed  latest gated feed  farthest feed (um)"
foreach node $nodes {
    set name [lindex $node 0]
    if {![dict exists $feeds_of $name]} continue
    set latest_feed 0.0
    set latest_gated ""
    set farthest 0.0
    foreach feed [dict get $feeds_of $name] {
        lassign $feed iterm x y
        set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        set latest_feed [expr {max($latest_feed, $arrival)}]
        if {[[$iterm getInst] getMaster] eq $gate_master} {
            set latest_gated [expr {$latest_gated eq "" ? $arrival : max($latest_gated, $arrival)}]
        }
        lassign [pin_point [[$iterm getNet] getFirstOutput]] bx by
        set farthest [expr {max($farthest, abs($x - $bx) + abs($y - $by))}]
    }
    puts $fh [format "%-8s %6.3f %6d %12.3f %18s %18.0f" $name \
        [get_property [get_pins clock_trunk_$name/A] arrival_max_rise] [llength [dict get $feeds_of $name]] $latest_feed \
        [expr {$latest_gated eq "" ? "-" : [format %.3f $latest_gated]}] $farthest]
}

# Trunk nets: one far end each, and the slew at ss at their planned length and stretched to the longest route
# that the routing stage accepts
set trunk_rows {}
set parents [lsort -unique [lmap {- - - parent -} $CLOCK_TRUNK { set parent }]]
foreach {name - - - -} $CLOCK_TRUNK {
    if {$name ni $parents} continue
    set net [dict get $trunk_net $name]
    lassign [pin_point [$net getFirstOutput]] dx dy
    set far {}
    set near 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_point $iterm] x y
        if {abs($x - $dx) + abs($y - $dy) > $CLOCK_TRUNK_NEAR} { lappend far [list $iterm $x $y] } else { incr near }
    }
    if {![llength $far]} { flow::fail "[$net getName] has no far end" }
    set xs [lmap load $far { lindex $load 1 }]
    set ys [lmap load $far { lindex $load 2 }]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $CLOCK_TRUNK_NEAR} {
        lappend stops "[$net getName]: far loads [join [lmap load $far { [[lindex $load 0] getInst] getName }] {, }] at more than one place"
    }
    dict set trunk_rows $name [dict create net $net far [lmap load $far { lindex $load 0 }] near $near \
        length [clock_nets::planned_length $net]]
}
proc far_slew {rows} {
    set slews {}
    dict for {name row} $rows {
        set slew 0.0
        foreach iterm [dict get $row far] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        dict set slews $name $slew
    }
    return $slews
}
set planned_slew [far_slew $trunk_rows]
# the clock wire RC of ss, which the last corner's set-up has overwritten
set corner $SLOW
source $RC_TCL($SLOW)
lassign $CLOCK_WIRE_RC resistance capacitance
set_wire_rc -corner $SLOW -clock -resistance [expr {$resistance * $CLOCK_TRUNK_STRETCH}] \
    -capacitance [expr {$capacitance * $CLOCK_TRUNK_STRETCH}]
estimate_parasitics -placement
set stretched_slew [far_slew $trunk_rows]
set_wire_rc -corner $SLOW -clock -resistance $resistance -capacitance $capacitance
estimate_parasitics -placement

puts $fh "\ntrunk net              driver  far end      near loads  planned (um)  slew at ss (ns) x1.00  x$CLOCK_TRUNK_STRETCH  far end input (ns)"
dict for {name row} $trunk_rows {
    set far_names [lmap iterm [dict get $row far] { regsub {^clock_trunk_} [[$iterm getInst] getName] {} }]
    set arrival 0.0
    foreach iterm [dict get $row far] {
        set arrival [expr {max($arrival, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise])}]
    }
    puts $fh [format "%-22s %-7s %-12s %10d %13.0f %22.3f %6.3f %19.3f" [[dict get $row net] getName] $name [join $far_names ,] \
        [dict get $row near] [dict get $row length] [dict get $planned_slew $name] [dict get $stretched_slew $name] $arrival]
    if {[dict get $stretched_slew $name] >= $CLOCK_TRUNK_SLEW} {
        lappend stops [format "%s: slew at ss %.3f ns at %s times its planned %.0f um, limit %s ns" [[dict get $row net] getName] \
            [dict get $stretched_slew $name] $CLOCK_TRUNK_STRETCH [dict get $row length] $CLOCK_TRUNK_SLEW]
    }
}
dict for {name limit} $CLOCK_TRUNK_LATEST {
    set arrival [get_property [get_pins clock_trunk_$name/A] arrival_max_rise]
    if {$arrival > $limit} {
        lappend stops [format "clock_trunk_%s: input at %.4f ns at ss, later than %s ns" $name $arrival $limit]
    }
}
close $fh
if {[llength $stops]} { flow::fail "clock trunk stops:\n[join $stops \n]" }
flow::write_figures [file join $OUT trunk.figures] [list clock_feeds [llength $feeds] clock_gate_clones $clones \
    clock_branches $branches clock_leaves $leaves feed_latency_max_ns [format %.3f $latest]]
flow::save trunk.odb
