# Routed nets held as special nets through a detailed route, and their wires compared with a record

namespace eval held_wires {
    variable ops {}
    foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
        dict set ops [set odb::dbWireDecoder_$name] $name
    }
}

# segments and encoding of a net's wire
# A segment is {wire LAYER X0 Y0 X1 Y1 XMIN YMIN XMAX YMAX}, {via NAME X Y} or {patch LAYER XMIN YMIN XMAX YMAX} in
# database units. The encoding (opcodes and data) is kept as well, so that a change the segments miss still shows.
proc held_wires::record {net} {
    variable ops
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {{} {}} }
    set encoding {}
    for {set i 0} {$i < [$wire length]} {incr i} { lappend encoding [$wire getOpcode $i] [$wire getData $i] }
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch [dict get $ops $op] {
            PATH - VWIRE { set point {} }
            JUNCTION - SHORT { set point [lrange [$decoder getPoint] 0 1] }
            POINT - POINT_EXT {
                set next [lrange [$decoder getPoint] 0 1]
                # getShape stops the session on an index that ends no segment, so it is called only here.
                if {[llength $point]} {
                    set shape [$wire getShape [$decoder getJunctionId]]
                    set box [$shape getBox]
                    lappend segments [list wire [[$shape getTechLayer] getName] {*}$point {*}$next \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                set point $next
            }
            VIA { lappend segments [list via [[$decoder getVia] getName] {*}$point] }
            TECH_VIA { lappend segments [list via [[$decoder getTechVia] getName] {*}$point] }
            RECT {
                # getRect has no Tcl binding, so the patch offsets are read from the wire data.
                set index [$decoder getJunctionId]
                lassign $point x y
                lappend segments [list patch [[$decoder getLayer] getName] \
                    [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                    [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
            }
        }
    }
    return [list $segments $encoding]
}

# records by net name
proc held_wires::record_nets {nets} {
    set records {}
    foreach net $nets { dict set records [$net getName] [held_wires::record $net] }
    return $records
}

# one box of a special wire
# The router reads a special box as a centre line and a width and stops on a box with both sides odd, so such a box
# is laid as two overlapping boxes one unit narrower. Boxes are STRIPE because the router extends the ends of a box
# of shape NONE by half its width.
proc held_wires::add_box {swire layer xmin ymin xmax ymax} {
    set dx [expr {$xmax - $xmin}]
    set dy [expr {$ymax - $ymin}]
    if {$dy % 2 == 0 && ($dx >= $dy || $dx % 2)} {
        odb::dbSBox_create $swire $layer $xmin $ymin $xmax $ymax STRIPE $odb::dbSBox_HORIZONTAL
    } elseif {$dx % 2 == 0} {
        odb::dbSBox_create $swire $layer $xmin $ymin $xmax $ymax STRIPE $odb::dbSBox_VERTICAL
    } else {
        odb::dbSBox_create $swire $layer $xmin $ymin $xmax [expr {$ymax - 1}] STRIPE $odb::dbSBox_HORIZONTAL
        odb::dbSBox_create $swire $layer $xmin [expr {$ymin + 1}] $xmax $ymax STRIPE $odb::dbSBox_HORIZONTAL
    }
}

# li1 and met1 shapes of recorded nets as {NAME XMIN YMIN XMAX YMAX}, grown by margin
# A via from li1 or met1 counts as a box 0.4 um wide.
proc held_wires::lower_boxes {records margin} {
    set lower {}
    foreach via [[ord::get_db_tech] getVias] {
        dict set lower [$via getName] [expr {[[$via getBottomLayer] getName] in {li1 met1}}]
    }
    set boxes {}
    dict for {name record} $records {
        foreach segment [lindex $record 0] {
            switch [lindex $segment 0] {
                wire {
                    if {[lindex $segment 1] ni {li1 met1}} continue
                    lassign [lrange $segment 6 9] xmin ymin xmax ymax
                }
                patch {
                    if {[lindex $segment 1] ni {li1 met1}} continue
                    lassign [lrange $segment 2 5] xmin ymin xmax ymax
                }
                via {
                    lassign $segment - via_name x y
                    if {[dict exists $lower $via_name] && ![dict get $lower $via_name]} continue
                    lassign [list [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 200}] [expr {$y + 200}]] xmin ymin xmax ymax
                }
            }
            lappend boxes [list $name [expr {$xmin - $margin}] [expr {$ymin - $margin}] [expr {$xmax + $margin}] \
                [expr {$ymax + $margin}]]
        }
    }
    return $boxes
}

# shapes from lower_boxes that overlap one of the boxes {XMIN YMIN XMAX YMAX}
proc held_wires::near {shapes boxes} {
    set step 10000
    set grid {}
    foreach box $boxes {
        lassign $box xmin ymin xmax ymax
        for {set x [expr {$xmin / $step}]} {$x <= $xmax / $step} {incr x} {
            for {set y [expr {$ymin / $step}]} {$y <= $ymax / $step} {incr y} { dict lappend grid $x,$y $box }
        }
    }
    set found {}
    foreach shape $shapes {
        lassign $shape name xmin ymin xmax ymax
        set hit 0
        for {set x [expr {$xmin / $step}]} {$x <= $xmax / $step && !$hit} {incr x} {
            for {set y [expr {$ymin / $step}]} {$y <= $ymax / $step && !$hit} {incr y} {
                if {![dict exists $grid $x,$y]} continue
                foreach box [dict get $grid $x,$y] {
                    lassign $box left bottom right top
                    if {$xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} { lappend found $shape }
    }
    return $found
}

# nets to special nets with their segments as special boxes
# The wire is detached and kept. The guides are taken off too, because the router stops on the guides of a special
# net (DRT-0218). The router reads special nets once a session, so the nets must be held before its first route.
proc held_wires::hold {records} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set held {}
    dict for {name record} $records {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach segment [lindex $record 0] {
            switch [lindex $segment 0] {
                wire { held_wires::add_box $swire [$tech findLayer [lindex $segment 1]] {*}[lrange $segment 6 9] }
                patch { held_wires::add_box $swire [$tech findLayer [lindex $segment 1]] {*}[lrange $segment 2 5] }
                via {
                    lassign $segment - via_name x y
                    set via [$tech findVia $via_name]
                    if {$via eq "NULL"} { set via [$block findVia $via_name] }
                    odb::dbSBox_create $swire $via $x $y STRIPE
                }
            }
        }
        set guides [lmap guide [$net getGuides] {
            list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] \
                [$guide isConnectedToTerm]
        }]
        $net clearGuides
        # The router stops (DRT-0300) on a pin whose access point it read from the database while it analyses the
        # cell again, so the pins of a held net lose theirs for good.
        foreach iterm [$net getITerms] { $iterm clearPrefAccessPoints }
        $wire detach
        $net setSpecial
        dict set held $net [list $wire $guides]
    }
    return $held
}

# held nets back to normal nets with their wires and guides
proc held_wires::release {held} {
    dict for {net kept} $held {
        lassign $kept wire guides
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper connected
            set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $new setIsJumper $jumper
            $new setIsConnectedToTerm $connected
        }
    }
}

# wires against the records
# The report is headed by what, and the count of nets that differ is returned.
proc held_wires::compare {records file what} {
    set block [ord::get_db_block]
    set counts {wire 0 via 0 patch 0}
    set differences {}
    dict for {name record} $records {
        lassign $record before encoding
        foreach segment $before { dict incr counts [lindex $segment 0] }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend differences "$name: no such net"
            continue
        }
        if {[$net isSpecial] || [llength [$net getSWires]]} {
            lappend differences "$name: still a special net"
            continue
        }
        lassign [held_wires::record $net] after now
        if {$now eq $encoding} continue
        set lost [lmap segment $before { if {$segment in $after} continue; set segment }]
        set added [lmap segment $after { if {$segment in $before} continue; set segment }]
        set line "$name: [llength $lost] of [llength $before] segments lost, [llength $added] added"
        if {[llength $lost]} { append line ", lost {[lindex $lost 0]}" }
        if {[llength $added]} { append line ", added {[lindex $added 0]}" }
        if {![llength $lost] && ![llength $added]} { append line ", the same segments encoded otherwise" }
        lappend differences $line
    }
    set segments [expr {[dict get $counts wire] + [dict get $counts via] + [dict get $counts patch]}]
    set fh [open $file w]
    puts $fh "$what against the record"
    puts $fh "nets compared: [dict size $records]"
    puts $fh "segments compared: $segments ([dict get $counts wire] wires, [dict get $counts via] vias,\
        [dict get $counts patch] patches)"
    puts $fh "nets that differ: [llength $differences]"
    foreach line $differences { puts $fh "  $line" }
    close $fh
    puts "$what: [dict size $records] nets and $segments segments compared with the record,\
        [llength $differences] differ (see $file)"
    return [llength $differences]
}
