# plrx clock trunk: clkbuf_16 repeaters from the south-west entry to a tap at each group of sinks
source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start
set reports [file join $OUT reports]
file mkdir $reports

read_db [flow::env PLRX_IN [file join $OUT place.odb]]
flow::read_libs
flow::apply_dont_use
flow::set_rc
flow::read_constraints

# Trunk repeaters about 1 mm apart, in core coordinates (um): south of the west logic, the centre of the
# combiner channel, the west edge of the ACS array
set CLOCK_TRUNK_CELL sky130_fd_sc_hd__clkbuf_16
set CLOCK_TRUNK {a 520 300 b 1080 540 c 1780 760}

# Sink groups, by the first pattern that matches the sink's instance name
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

# Clock gates go straight onto the trunk, so that a gated register pays for one gate and its own leaves only.
# Other sinks form groups by instance name, each with a tap at its centre.
set gate_sinks {}
set group_of {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq $CLOCK_GATE_CELL} {
        lappend gate_sinks $iterm
        continue
    }
    set name [[$iterm getInst] getName]
    set group ""
    foreach {candidate pattern} $CLOCK_GROUPS {
        if {[regexp -- $pattern $name]} { set group $candidate; break }
    }
    if {$group eq ""} { flow::fail "clock sink $name is in no group of CLOCK_GROUPS" }
    dict lappend group_of $group $iterm
}
set centres {}
dict for {group iterms} $group_of {
    set sx 0.0; set sy 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    dict set centres $group [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# One buffer on a new net, placed at a point in the core frame (um), driven by net FROM
proc add_buffer {name x_um y_um from} {
    global block master core dbu
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm X] connect $net
    [$inst findITerm VPWR] connect [$block findNet VPWR]
    [$inst findITerm VGND] connect [$block findNet VGND]
    $inst setLocation [expr {round([$core xMin] + $x_um * $dbu)}] [expr {round([$core yMin] + $y_um * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Trunk repeaters in order from the entry
set nodes [list [list entry $root [expr {([[[$block findBTerm clk] getBBox] xMin] - [$core xMin]) / double($dbu)}] 0.0]]
foreach {name x y} $CLOCK_TRUNK {
    set parent [lindex $nodes end 1]
    set net [add_buffer clock_trunk_$name $x $y $parent]
    lappend nodes [list $name $net $x $y]
}

# Taps: each group's sinks move to a tap at their centre, fed from the nearest trunk node
set tap_nets {}
dict for {group iterms} $group_of {
    lassign [dict get $centres $group] cx cy
    set x [expr {($cx - [$core xMin]) / double($dbu)}]
    set y [expr {($cy - [$core yMin]) / double($dbu)}]
    set best ""
    foreach node [lrange $nodes 1 end] {
        lassign $node name net nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $name] }
    }
    set net [add_buffer clock_tap_$group $x $y [lindex $best 0]]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    puts [format "tap %-8s %5d sinks at (%7.1f, %7.1f) um from %s, %.0f um" $group [llength $iterms] $x $y \
        [lindex $best 2] [lindex $best 1]]
}

# Each clock gate on its nearest repeater
foreach iterm $gate_sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $dbu}]
    set best ""
    foreach node [lrange $nodes 1 end] {
        lassign $node name net nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
}
puts "[llength $gate_sinks] clock gates on the trunk"

# Legal sites for the new buffers
detailed_placement
if {[catch {check_placement} err]} { flow::fail "check_placement: $err" }
global_connect

# Trunk latency at ss with placement parasitics, before any tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set fh [open [file join $reports trunk_latency.txt] w]
puts $fh "arrival at ss (ns), placement parasitics, clock entry at 0"
set figures {}
foreach node [lrange $nodes 1 end] {
    lassign $node name
    set inst clock_trunk_$name
    set arrival [get_property [get_pins $inst/A] arrival_max_rise]
    puts $fh [format "%-24s input %6.3f" $inst $arrival]
}
dict for {group iterms} $group_of {
    set arrival [get_property [get_pins clock_tap_$group/A] arrival_max_rise]
    puts $fh [format "%-24s input %6.3f" clock_tap_$group $arrival]
    lappend figures trunk_latency_${group}_ns [format %.3f $arrival]
}
close $fh
flow::write_figures [file join $OUT trunk.figures] [concat $figures [list clock_taps [join $tap_nets ,]]]
flow::save trunk.odb
