# Planned length of a clock net: the rectilinear spanning tree over its instances' centres (um), which is what a
# route without detours takes for a driver and loads placed along one path

namespace eval clock_nets {}

proc clock_nets::planned_length {net} {
    set block [$net getBlock]
    set dbu [[[$block getDataBase] getTech] getDbUnitsPerMicron]
    set points {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $points] < 2} { return 0.0 }

    # Prim's algorithm
    set joined [list [lindex $points 0]]
    set open [lrange $points 1 end]
    set length 0.0
    while {[llength $open]} {
        set best -1
        set best_distance Inf
        set index 0
        foreach point $open {
            lassign $point x y
            foreach other $joined {
                set distance [expr {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1])}]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
            }
            incr index
        }
        set length [expr {$length + $best_distance}]
        lappend joined [lindex $open $best]
        set open [lreplace $open $best $best]
    }
    return $length
}

# Routed length of a net's wire (um), 0 without a wire: the sum of its path segments, as the wire decoder gives them
proc clock_nets::routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_VWIRE} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set previous [lrange [$decoder getPoint] 0 1]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    return [expr {$length / double([[[[$net getBlock] getDataBase] getTech] getDbUnitsPerMicron])}]
}

# Trunk nets, the clock nets from one trunk repeater to another, routed over STRETCH times their planned length.
# Writes every trunk net's lengths to REPORT and returns a line for each net over.
proc clock_nets::long_trunk_nets {block stretch report} {
    set long {}
    set fh [open $report w]
    puts $fh [format "%-24s %12s %12s %6s" "trunk net" "planned (um)" "routed (um)" ratio]
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_trunk_* [[$driver getInst] getName]]} continue
        set repeaters [lsearch -all -inline -glob [lmap iterm [$net getITerms] { [$iterm getInst] getName }] clock_trunk_*]
        if {[llength $repeaters] < 2} continue
        set planned [clock_nets::planned_length $net]
        set routed [clock_nets::routed_length $net]
        if {$routed == 0.0} {
            close $fh
            flow::fail "trunk net [$net getName] has no routed wire"
        }
        set ratio [expr {$routed / $planned}]
        puts $fh [format "%-24s %12.0f %12.0f %6.2f" [$net getName] $planned $routed $ratio]
        if {$ratio > $stretch} {
            lappend long [format "%s: %.0f um routed on %.0f um planned (%.2f times)" [$net getName] $routed $planned $ratio]
        }
    }
    close $fh
    return $long
}
