# Legalization with the kit's npc.2 abutments kept apart, shared by the routing and repair stages

# Abutments that break npc.2
# These pairs of the kit's cells (left, right) put their npc shapes under 0.27 um apart when they abut.
set NPC_PAIRS {
    a2111oi_0 and2_0 a21boi_0 and2_0 a222oi_1 and2_0 a311oi_1 and2_0 a32oi_1 and2_0 buf_1 and2_0
    clkbuf_1 and2_0 decap_12 and2_0 o21ai_0 and2_0 o21ai_1 and2_0 sdfrbp_1 and2_0
    a21boi_0 conb_1 conb_1 a2111oi_0 conb_1 a21boi_2 conb_1 and3_1 conb_1 o21ai_0
}
set npc_bad {}
foreach {left right} $NPC_PAIRS { dict set npc_bad sky130_fd_sc_hd__$left sky130_fd_sc_hd__$right 1 }
# The right cell of each bad abutment moves one site right, or else the left cell one site left, into free space.
proc npc_abutments {} {
    global npc_bad
    set rows {}
    foreach inst [[flow::block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [[$inst getMaster] getName]]
    }
    set found {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set i 0} {$i < $count - 1} {incr i} {
            set left [lindex $cells $i]
            set right [lindex $cells [expr {$i + 1}]]
            if {[lindex $left 1] != [lindex $right 0] || ![dict exists $npc_bad [lindex $left 3] [lindex $right 3]]} continue
            set after [expr {$i + 2 < $count ? [lindex $cells [expr {$i + 2}] 0] : Inf}]
            set before [expr {$i > 0 ? [lindex $cells [expr {$i - 1}] 1] : -Inf}]
            lappend found [list [lindex $left 2] [lindex $right 2] [expr {$after - [lindex $right 1]}] \
                [expr {[lindex $left 0] - $before}]]
        }
    }
    return $found
}

proc separate_npc {} {
    set site 460
    set moved 0
    foreach pair [npc_abutments] {
        lassign $pair left right room_after room_before
        if {$room_after >= $site} {
            set inst $right
            set step $site
        } elseif {$room_before >= $site} {
            set inst $left
            set step -$site
        } else {
            flow::fail "no free site beside [$left getName] and [$right getName] for npc.2"
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        incr moved
    }
    if {[llength [npc_abutments]]} { flow::fail "abutments still break npc.2 after the moves" }
    return $moved
}

# legalisation with the tie cells padded, then the npc.2 moves
proc legalise {} {
    global TIE_CELL
    set_placement_padding -masters $TIE_CELL -left 1 -right 1
    detailed_placement
    puts "[separate_npc] cells moved off an abutment that breaks npc.2"
    if {[catch {check_placement} err]} { flow::fail "check_placement: $err" }
}
