# plrx floorplan
source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start
flow::read_lefs
flow::read_libs
read_verilog [flow::env PLRX_NETLIST]
link_design $TOP
flow::apply_dont_use

set block [flow::block]
set dbu [flow::dbu]

# core size
# Utilization counts cells, taps and macros. We measure the taps' share by a trial insertion on a first core
# estimate and then size the core again with it.
set cell_area [flow::cell_area]
set macro_area [flow::macro_area]
if {$cell_area <= 0} { flow::fail "the netlist has no standard cells" }
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $SITE]] ne "NULL"} { set site $found }
}
if {$site eq "NULL"} { flow::fail "no site $SITE in the LEFs" }
set site_w [flow::to_um [$site getWidth]]
set site_h [flow::to_um [$site getHeight]]

# core shape and initialization
proc core_for {area} {
    set w [flow::snap [expr {sqrt($area * $::ASPECT)}] $::site_w up]
    set h [flow::snap [expr {$w / $::ASPECT}] $::site_h up]
    return [list $w $h]
}
proc init_core {w h} {
    set die [list 0 0 [expr {$w + 2 * $::DIE_MARGIN_X}] [expr {$h + 2 * $::DIE_MARGIN_Y}]]
    set core [list $::DIE_MARGIN_X $::DIE_MARGIN_Y [expr {$::DIE_MARGIN_X + $w}] [expr {$::DIE_MARGIN_Y + $h}]]
    initialize_floorplan -die_area $die -core_area $core -site $::SITE
}

# first tap share estimate
set tap_share 0.016
foreach round {1 2} {
    set need [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($UTILIZATION - $tap_share)}]
    lassign [core_for $need] core_w core_h
    puts "floorplan round $round: tap share [format %.4f $tap_share], core [format %.2f $core_w] x [format %.2f $core_h] um"
    if {$round == 2} break
    # trial tap insertion
    init_core $core_w $core_h
    tapcell -tapcell_master $TAP_CELL -distance $TAP_DISTANCE -tap_prefix TRIAL_TAP_
    set trial_taps [flow::cell_area CORE_WELLTAP]
    set tap_share [expr {$trial_taps / ($core_w * $core_h)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
    }
}
# The synthesis only measures the starting utilization now, since the outline is fixed.
set sized [list $core_w $core_h]
lassign $CORE_SIZE core_w core_h
set start_utilization [expr {($cell_area + $macro_area + $tap_share * $core_w * $core_h) / ($core_w * $core_h)}]
puts "core sized from this synthesis [format "%.2f x %.2f" {*}$sized] um, fixed at $core_w x $core_h um,\
    starting utilization [format %.2f [expr {100 * $start_utilization}]]%"
if {abs($start_utilization - $UTILIZATION) > $UTILIZATION_TOLERANCE} {
    flow::fail "starting utilization [format %.2f [expr {100 * $start_utilization}]]% is off the fixed outline's\
        [expr {100 * $UTILIZATION}]% by more than [expr {100 * $UTILIZATION_TOLERANCE}] points"
}

# final core and tracks
init_core $core_w $core_h
foreach entry $TRACKS {
    lassign $entry layer xo xp yo yp
    make_tracks $layer -x_offset $xo -x_pitch $xp -y_offset $yo -y_pitch $yp
}
set core [$block getCoreArea]
set cx0 [flow::to_um [$core xMin]]
set cy0 [flow::to_um [$core yMin]]

# macros
set roles [flow::macro_roles]
set any [dict get $roles COPY0]
set mw [flow::to_um [[$any getMaster] getWidth]]
set mh [flow::to_um [[$any getMaster] getHeight]]

# macro bottom with its top edge on the SRAM top grid
proc sram_y {nominal how} {
    set top_die [expr {$::cy0 + $nominal + $::mh - $::SRAM_TOP_OFFSET}]
    set top_die [expr {[flow::snap $top_die $::SRAM_TOP_PITCH $how] + $::SRAM_TOP_OFFSET}]
    return [expr {$top_die - $::mh - $::cy0}]
}
# x on the site grid
proc site_x {x how} { return [flow::snap $x $::site_w $how] }

# macro positions
set y_low [sram_y $BANK_GROUP_Y0 up]
set y_high [sram_y [expr {$y_low + $mh + $BANK_CHANNEL}] up]
set x_left [site_x $BANK_GROUP_X0 up]
set x_right [site_x [expr {$BANK_GROUP_X1 - $mw}] down]
set y_north [sram_y [expr {$core_h - $MACRO_CLEARANCE - $mh}] down]
set x_surv_high [site_x [expr {$core_w - $MACRO_CLEARANCE - $mw}] down]
set x_surv_low [site_x [expr {$x_surv_high - $SURVIVOR_GAP - $mw}] down]
set x_bin [site_x $MACRO_CLEARANCE up]

set plan [dict create \
    COPY0 [list $x_left $y_high] COPY1 [list $x_right $y_high] \
    COPY2 [list $x_left $y_low] COPY3 [list $x_right $y_low] \
    SURV_LOW [list $x_surv_low $y_north] SURV_HIGH [list $x_surv_high $y_north] \
    BIN_MEMORY [list $x_bin $y_north]]

# place and fix
foreach {role inst} $roles {
    lassign [dict get $plan $role] x y
    set orient [dict get $MACRO_ORIENT $role]
    place_macro -macro_name [$inst getName] -location [list [expr {$cx0 + $x}] [expr {$cy0 + $y}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-10s %-38s %-4s core (%.3f, %.3f)-(%.3f, %.3f)" $role [$inst getName] [$inst getOrient] \
        [expr {[flow::to_um [$box xMin]] - $cx0}] [expr {[flow::to_um [$box yMin]] - $cy0}] \
        [expr {[flow::to_um [$box xMax]] - $cx0}] [expr {[flow::to_um [$box yMax]] - $cy0}]]
}

# hard halo around each macro
foreach inst [flow::macros] {
    set box [$inst getBBox]
    set h [flow::to_dbu $MACRO_HALO]
    set b [odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $h)}] \
        [expr {max([$core yMin], [$box yMin] - $h)}] [expr {min([$core xMax], [$box xMax] + $h)}] \
        [expr {min([$core yMax], [$box yMax] + $h)}]]
}

# soft blockages in narrow channels
set boxes {}
foreach inst [flow::macros] {
    set b [$inst getBBox]
    lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$inst getName]]
}
set soft 0
set channels {}
foreach a $boxes {
    foreach b $boxes {
        if {[lindex $a 4] >= [lindex $b 4]} continue
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set ylo [expr {max($ay0, $by0)}]; set yhi [expr {min($ay1, $by1)}]
        set xlo [expr {max($ax0, $bx0)}]; set xhi [expr {min($ax1, $bx1)}]
        if {$yhi > $ylo} {
            # side by side, gap in x
            set g0 [expr {min($ax1, $bx1)}]; set g1 [expr {max($ax0, $bx0)}]
            if {$g1 > $g0 && [flow::to_um [expr {$g1 - $g0}]] <= $SOFT_CHANNEL_MAX} {
                set s [odb::dbBlockage_create $block $g0 $ylo $g1 $yhi]
                $s setSoft
                incr soft
                lappend channels [list x $g0 $ylo $g1 $yhi]
            }
        } elseif {$xhi > $xlo} {
            # stacked, gap in y
            set g0 [expr {min($ay1, $by1)}]; set g1 [expr {max($ay0, $by0)}]
            if {$g1 > $g0 && [flow::to_um [expr {$g1 - $g0}]] <= $SOFT_CHANNEL_MAX} {
                set s [odb::dbBlockage_create $block $xlo $g0 $xhi $g1]
                $s setSoft
                incr soft
                lappend channels [list y $xlo $g0 $xhi $g1]
            }
        }
    }
}
puts "soft blockages over $soft channels between macros"

# crossing of the bank column gap and the channel
if {$CROSSING_BLOCKAGE} {
    set upper_left [[dict get $roles COPY0] getBBox]
    set upper_right [[dict get $roles COPY1] getBBox]
    set lower_left [[dict get $roles COPY2] getBBox]
    set s [odb::dbBlockage_create $block [$upper_left xMax] [$lower_left yMax] [$upper_right xMin] [$upper_left yMin]]
    $s setSoft
    puts [format "soft blockage over the crossing (%.2f, %.2f)-(%.2f, %.2f)" [flow::to_um [$upper_left xMax]] \
        [flow::to_um [$lower_left yMax]] [flow::to_um [$upper_right xMin]] [flow::to_um [$upper_left yMin]]]
}

# pins on tracks at the die edge
proc track_on {layer dir um} {
    foreach entry $::TRACKS {
        lassign $entry name xo xp yo yp
        if {$name ne $layer} continue
        if {$dir eq "x"} { return [expr {$xo + [flow::snap [expr {$um - $xo}] $xp]}] }
        return [expr {$yo + [flow::snap [expr {$um - $yo}] $yp]}]
    }
    flow::fail "no tracks for $layer"
}
set die [$block getDieArea]
set die_w [flow::to_um [$die dx]]
set die_h [flow::to_um [$die dy]]
foreach {side from to layer names} $PIN_GROUPS {
    set n [llength $names]
    set step [expr {$n > 1 ? double($to - $from) / ($n - 1) : 0}]
    set i 0
    foreach name $names {
        set at [expr {$from + $i * $step}]
        incr i
        if {[$block findBTerm $name] eq "NULL"} { flow::fail "pin $name of PIN_GROUPS is no port of $TOP" }
        switch $side {
            W { set loc [list 0 [track_on $layer y [expr {$cy0 + $at}]]]; set size $PIN_SIZE_H }
            E { set loc [list $die_w [track_on $layer y [expr {$cy0 + $at}]]]; set size $PIN_SIZE_H }
            S { set loc [list [track_on $layer x [expr {$cx0 + $at}]] 0]; set size $PIN_SIZE_V }
            N { set loc [list [track_on $layer x [expr {$cx0 + $at}]] $die_h]; set size $PIN_SIZE_V }
        }
        place_pin -pin_name $name -layer $layer -location $loc -pin_size $size -force_to_die_boundary -placed_status
    }
}
# every signal port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        flow::fail "port [$bterm getName] has no place in PIN_GROUPS"
    }
}

# scan flops
# We replace the flops before placement so that timing sees the scan mux. Chains are stitched after global placement.
set flops_before [llength [all_registers -edge_triggered]]
set_dft_config -max_chains $SCAN_CHAINS -clock_mixing no_mix
scan_replace
set scan_cells 0
foreach inst [$block getInsts] {
    if {[string match "*sdf*" [[$inst getMaster] getName]]} { incr scan_cells }
}

# taps
tapcell -tapcell_master $TAP_CELL -distance $TAP_DISTANCE -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# figures and database
set tap_area [flow::cell_area CORE_WELLTAP]
set cells_now [flow::cell_area]
set core_um2 [flow::core_area]
flow::write_figures [file join $OUT floorplan.figures] [list \
    core_width_um [format %.2f $core_w] core_height_um [format %.2f $core_h] \
    die_width_um [format %.2f $die_w] die_height_um [format %.2f $die_h] \
    synth_cell_area_um2 [format %.1f $cell_area] scan_cell_area_um2 [format %.1f $cells_now] \
    tap_area_um2 [format %.1f $tap_area] macro_area_um2 [format %.1f $macro_area] \
    utilization_synth_pct [format %.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_um2}]] \
    utilization_scan_pct [format %.2f [expr {100 * ($cells_now + $tap_area + $macro_area) / $core_um2}]] \
    scan_cells $scan_cells soft_channels $soft]

flow::save floorplan.odb
