# plrx power grid
source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start
read_db [file join $OUT floorplan.odb]

set block [flow::block]
set core [$block getCoreArea]
set cx0 [flow::to_um [$core xMin]]
set cy0 [flow::to_um [$core yMin]]
set cx1 [flow::to_um [$core xMax]]
set cy1 [flow::to_um [$core yMax]]

# supply nets and global connections
foreach net {VPWR VGND} {
    if {[$block findNet $net] eq "NULL"} {
        set n [odb::dbNet_create $block $net]
        $n setSpecial
        $n setSigType [expr {$net eq "VPWR" ? "POWER" : "GROUND"}]
    }
}
foreach pin $POWER_PINS { add_global_connection -net VPWR -inst_pattern .* -pin_pattern "^${pin}\$" -power }
foreach pin $GROUND_PINS { add_global_connection -net VGND -inst_pattern .* -pin_pattern "^${pin}\$" -ground }
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# met1 rails
add_pdn_stripe -grid core -layer met1 -width $PDN_RAIL_WIDTH -followpins

# regular met4 straps
set m4_spacing [expr {$PDN_M4_PITCH / 2.0 - $PDN_M4_WIDTH}]
add_pdn_stripe -grid core -layer met4 -width $PDN_M4_WIDTH -pitch $PDN_M4_PITCH -offset $PDN_M4_OFFSET \
    -spacing $m4_spacing

# met4 pairs in narrow channels
# Rows in a vertical channel beside a macro are cut off from the other rows, so each channel needs a VPWR and a
# VGND strap. Where the regular pitch misses one, we add a pair at the channel's centre.
set halo $MACRO_HALO
set spans {}
foreach inst [flow::macros] {
    set b [$inst getBBox]
    lappend spans [list [flow::to_um [$b xMin]] [flow::to_um [$b yMin]] [flow::to_um [$b xMax]] [flow::to_um [$b yMax]]]
}
proc regular_m4 {net} {
    # regular strap left edges, die frame
    set first [expr {$::cx0 + $::PDN_M4_OFFSET + ($net eq "VGND" ? $::PDN_M4_PITCH / 2.0 : 0)}]
    set xs {}
    for {set x $first} {$x + $::PDN_M4_WIDTH <= $::cx1} {set x [expr {$x + $::PDN_M4_PITCH}]} { lappend xs $x }
    return $xs
}
set vchannels {}
foreach a $spans {
    lassign $a ax0 ay0 ax1 ay1
    # nearest obstacles east and west
    set east $cx1
    foreach b $spans {
        lassign $b bx0 by0 bx1 by1
        if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} { set east [expr {min($east, $bx0)}] }
    }
    set west $cx0
    foreach b $spans {
        lassign $b bx0 by0 bx1 by1
        if {$bx1 <= $ax0 && $by0 < $ay1 && $by1 > $ay0} { set west [expr {max($west, $bx1)}] }
    }
    foreach {lo hi} [list $ax1 $east $west $ax0] {
        if {$hi - $lo <= 0 || $hi - $lo > 200} continue
        lappend vchannels [list $lo $hi $ay0 $ay1]
    }
}
set vchannels [lsort -unique $vchannels]
set added 0
foreach ch $vchannels {
    lassign $ch lo hi
    set inner_lo [expr {$lo + ($lo > $cx0 ? $halo : 0)}]
    set inner_hi [expr {$hi - ($hi < $cx1 ? $halo : 0)}]
    set have {}
    foreach net {VPWR VGND} {
        foreach x [regular_m4 $net] {
            if {$x >= $inner_lo && $x + $PDN_M4_WIDTH <= $inner_hi} { lappend have $net; break }
        }
    }
    if {[llength $have] == 2} continue
    if {$inner_hi - $inner_lo < 3 * $PDN_M4_WIDTH + 2} { flow::fail "channel [format %.2f-%.2f $lo $hi] is too narrow for a strap pair" }
    set centre [expr {($inner_lo + $inner_hi) / 2.0}]
    set x [expr {[flow::snap [expr {$centre - $PDN_M4_WIDTH - 0.5}] 0.46 nearest] - $cx0}]
    add_pdn_stripe -grid core -layer met4 -width $PDN_M4_WIDTH -offset $x -spacing 1.0 -pitch [expr {$cx1 - $cx0}] \
        -number_of_straps 1
    incr added
    puts [format "met4 pair added in the channel x %.2f to %.2f (core %.2f)" $lo $hi [expr {$x}]]
}

# met5 straps
# The met5 straps run across the whole die because the grid is fed at their west and east ends.
set m5_spacing [expr {$PDN_M5_PITCH / 2.0 - $PDN_M5_WIDTH}]
add_pdn_stripe -grid core -layer met5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET \
    -spacing $m5_spacing -extend_to_boundary

# core grid vias
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supply pins to met5
define_pdn_grid -name sram -macro -cells $SRAM_MASTERS -halo [list $halo $halo $halo $halo] -grid_over_boundary \
    -starts_with POWER
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# grid checks
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net} result]} { flow::fail "check_power_grid -net $net: $result" }
}

# feed points at the met5 strap ends
set die [$block getDieArea]
set dx0 [flow::to_um [$die xMin]]
set dx1 [flow::to_um [$die xMax]]
set feed [dict create VPWR {} VGND {}]
foreach net {VPWR VGND} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "met5"} continue
            set x0 [flow::to_um [$box xMin]]; set x1 [flow::to_um [$box xMax]]
            if {$x0 > $dx0 + 0.01 || $x1 < $dx1 - 0.01} continue
            set y [expr {([flow::to_um [$box yMin]] + [flow::to_um [$box yMax]]) / 2.0}]
            dict lappend feed $net [list met5 [format %.3f [expr {$x0 + 1.0}]] [format %.3f $y]]
            dict lappend feed $net [list met5 [format %.3f [expr {$x1 - 1.0}]] [format %.3f $y]]
        }
    }
    if {![llength [dict get $feed $net]]} { flow::fail "$net has no met5 strap from the west to the east edge" }
}
set fh [open [file join $OUT feed_points.tcl] w]
puts $fh "# met5 strap ends at the die's west and east edges (um, die frame): signoff's \[power\] sources"
foreach net {VPWR VGND} { puts $fh "set FEED_POINTS($net) {[dict get $feed $net]}" }
close $fh
set fh [open [file join $OUT feed_points.toml] w]
foreach net {VPWR VGND} {
    set items {}
    foreach p [dict get $feed $net] { lappend items "\[\"[lindex $p 0]\", [lindex $p 1], [lindex $p 2]\]" }
    puts $fh "sources.$net = \[[join $items {, }]\]"
}
close $fh

# first drop estimate
# V = I * Rsq * L / (8 * f * H) for a current spread evenly and fed from both ends of the met5 straps, where f is
# the share of the height that one net's met5 covers.
set L [expr {$dx1 - $dx0}]
set H [expr {$cy1 - $cy0}]
set rsq 0.0285
set f [expr {$PDN_M5_WIDTH / $PDN_M5_PITCH}]
set est_mv [expr {1000.0 * $PDN_RAIL_CURRENT_MA / 1000.0 * $rsq * $L / (8 * $f * $H)}]
flow::write_figures [file join $OUT pdn.figures] [list \
    met4_channel_pairs $added feed_points_per_net [llength [dict get $feed VPWR]] \
    m5_drop_estimate_mv [format %.2f $est_mv] drop_budget_mv $PDN_DROP_BUDGET_MV]
if {$est_mv > $PDN_DROP_BUDGET_MV} { flow::fail "estimated drop [format %.1f $est_mv] mV is over the $PDN_DROP_BUDGET_MV mV budget" }

flow::save pdn.odb
