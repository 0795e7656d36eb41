# usage: CHECK_ODB=build/plrx/place.odb CHECK_STAGE=place openroad -no_init -exit scripts/check_floorplan.tcl

# reporting
proc say {status what {detail ""}} {
    puts [format "%-4s %-28s %s" $status $what $detail]
    if {$status eq "FAIL"} { incr ::failures }
}
proc stop {message} {
    puts "FAIL cannot check: $message"
    exit 1
}
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set failures 0
# quiet PSM messages per shape
suppress_message PSM 38
suppress_message PSM 39

# inputs
set odb [env_or CHECK_ODB ""]
set stage [env_or CHECK_STAGE place]
set settings [env_or CHECK_SETTINGS flow/plrx/setup.tcl]
set kit [env_or PLRX_KIT sky130hd]
if {$stage ni {floorplan pdn global place final}} { stop "CHECK_STAGE=$stage is none of floorplan pdn global place final" }
if {$odb eq "" || ![file readable $odb]} { stop "no readable database (CHECK_ODB='$odb')" }
set platform [file join build platform $kit platform.tcl]
if {![file readable $platform]} { stop "no readable $platform" }
if {![file readable $settings]} { stop "no readable settings $settings" }
if {[catch {source $platform} err]} { stop "$platform: $err" }
if {[catch {source $settings} err]} { stop "$settings: $err" }
foreach var {UTILIZATION ASPECT CORE_SIZE DIE_SIZE MACRO_ROLES MACRO_ORIENT MACRO_CLEARANCE MACRO_HALO SRAM_TOP_PITCH SRAM_TOP_OFFSET
             PIN_RULES SIGNAL_LAYERS TAP_CELL TAP_MAX_UM SCAN_CHAINS SCAN_CHAIN_CLOCKS SYNC_STAGE1 SCAN_IN SCAN_OUT
             SCAN_ENABLE UTILIZATION_MAX UTILIZATION_TOLERANCE MANUFACTURING_GRID SRAM_MASTERS} {
    if {![info exists $var]} { stop "the settings give no $var" }
}
if {[catch {read_db $odb} err]} { stop "$odb: $err" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$odb holds no block" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {v} { return [expr {double($v) / $::dbu}] }
set core [$block getCoreArea]
set die [$block getDieArea]
if {[$core dx] <= 0 || [$core dy] <= 0} { stop "the block has no core area" }
set cx0 [$core xMin]; set cy0 [$core yMin]; set cx1 [$core xMax]; set cy1 [$core yMax]
source [file join [file dirname [info script]] .. flow lib scan.tcl]
namespace eval flow { proc fail {m} { say FAIL scan $m } ; proc to_dbu {um} { return [expr {round($um * $::dbu)}] } }

# core and utilization
set core_w [um [$core dx]]; set core_h [um [$core dy]]
set aspect [expr {$core_w / $core_h}]
say [expr {abs($aspect - $ASPECT) <= 0.01 * $ASPECT ? "PASS" : "FAIL"}] "core aspect" \
    [format "%.2f x %.2f um, %.4f (target %.2f)" $core_w $core_h $aspect $ASPECT]
set cells 0.0; set taps 0.0; set macros 0.0; set ncells 0; set ntaps 0; set macro_insts {}; set unplaced 0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    set a [expr {[um [$m getWidth]] * [um [$m getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$m isBlock]} { set macros [expr {$macros + $a}]; lappend macro_insts $inst; continue }
    if {[$m getType] eq "CORE_WELLTAP"} { set taps [expr {$taps + $a}]; incr ntaps; continue }
    if {[$m getType] eq "CORE_SPACER"} continue
    set cells [expr {$cells + $a}]; incr ncells
}
set util [expr {($cells + $taps + $macros) / ($core_w * $core_h)}]

# outline fixed at the RTL freeze
lassign $CORE_SIZE fixed_w fixed_h
lassign $DIE_SIZE fixed_die_w fixed_die_h
set die_w [um [$die dx]]; set die_h [um [$die dy]]
say [expr {abs($core_w - $fixed_w) < 0.005 && abs($core_h - $fixed_h) < 0.005 ? "PASS" : "FAIL"}] "core outline" \
    [format "%.2f x %.2f um (fixed %.2f x %.2f)" $core_w $core_h $fixed_w $fixed_h]
say [expr {abs($die_w - $fixed_die_w) < 0.005 && abs($die_h - $fixed_die_h) < 0.005 ? "PASS" : "FAIL"}] "die outline" \
    [format "%.2f x %.2f um, %.0f um2 (fixed %.2f x %.2f)" $die_w $die_h [expr {$die_w * $die_h}] $fixed_die_w $fixed_die_h]
# starting utilization, from the floorplan stage's figures beside the database
if {$stage in {floorplan pdn}} {
    set figures [file join [file dirname $odb] floorplan.figures]
    if {![file readable $figures]} { stop "no readable $figures for the starting utilization" }
    set text [read [set handle [open $figures]]]
    close $handle
    if {![regexp -line {^utilization_synth_pct = ([0-9.]+)$} $text -> start]} { stop "$figures gives no utilization_synth_pct" }
    say [expr {abs($start / 100.0 - $UTILIZATION) <= $UTILIZATION_TOLERANCE ? "PASS" : "FAIL"}] "starting utilization" \
        [format "%.2f%% of the fixed core (target %.0f%%, within %.0f points)" $start [expr {100 * $UTILIZATION}] \
            [expr {100 * $UTILIZATION_TOLERANCE}]]
}

# Scan flops add up to about 4 points before placement, and repair can add more up to UTILIZATION_MAX.
set ulo [expr {$UTILIZATION - 0.01}]
set uhi [expr {$stage in {floorplan pdn} ? $UTILIZATION + 0.04 : $UTILIZATION_MAX}]
say [expr {$util >= $ulo && $util <= $uhi ? "PASS" : "FAIL"}] "utilization" \
    [format "%.2f%% (cells %.0f + taps %.0f + macros %.0f um2; from %.0f%% to %.0f%%)" [expr {100 * $util}] $cells $taps $macros \
        [expr {100 * $ulo}] [expr {100 * $uhi}]]
if {$stage in {global place final}} {
    say [expr {$unplaced == 0 ? "PASS" : "FAIL"}] "all placed" "$unplaced of [llength [$block getInsts]] instances unplaced"
}

# macros
if {[llength $macro_insts] != [llength [dict keys $MACRO_ROLES]]} {
    say FAIL "macro count" "[llength $macro_insts] macros, MACRO_ROLES has [llength [dict keys $MACRO_ROLES]]"
}
set grid [expr {round($MANUFACTURING_GRID * $dbu)}]
set boxes {}
foreach inst $macro_insts {
    set name [$inst getName]
    set b [$inst getBBox]
    set orient [$inst getOrient]
    set role ""
    foreach {r pattern} $MACRO_ROLES { if {[regexp -- $pattern $name]} { set role $r } }
    set where [format "(%.3f, %.3f) %s" [um [expr {[$b xMin] - $cx0}]] [um [expr {[$b yMin] - $cy0}]] $orient]
    if {$role eq ""} { say FAIL "macro role" "$name matches no role"; continue }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { say FAIL "macro fixed" "$name is [$inst getPlacementStatus]" }
    if {[$b xMin] < $cx0 || [$b yMin] < $cy0 || [$b xMax] > $cx1 || [$b yMax] > $cy1} { say FAIL "macro inside core" "$role $name $where" }
    lassign [$inst getLocation] lx ly
    if {$lx % $grid || $ly % $grid} { say FAIL "macro on grid" "$role $name at $lx $ly dbu" }
    if {$orient ni {R0 R180 MX MY}} { say FAIL "macro not turned" "$role $name is $orient" }
    if {$orient ne [dict get $MACRO_ORIENT $role]} { say FAIL "macro orientation" "$role $name is $orient, MACRO_ORIENT [dict get $MACRO_ORIENT $role]" }
    set top [um [$b yMax]]
    set off [expr {fmod($top - $SRAM_TOP_OFFSET + 1e-6, $SRAM_TOP_PITCH)}]
    if {$off > 0.01 && $off < $SRAM_TOP_PITCH - 0.01} { say FAIL "macro top on grid" [format "%s top %.3f is not %.1f above a multiple of %.1f" $role $top $SRAM_TOP_OFFSET $SRAM_TOP_PITCH] }
    # edges flush or clear
    foreach {edge gap} [list west [um [expr {[$b xMin] - $cx0}]] east [um [expr {$cx1 - [$b xMax]}]] \
                            south [um [expr {[$b yMin] - $cy0}]] north [um [expr {$cy1 - [$b yMax]}]]] {
        if {$gap > 0.001 && $gap < $MACRO_CLEARANCE - 0.001} { say FAIL "macro edge clearance" [format "%s %s edge %.3f um from the core edge" $role $edge $gap] }
        if {$gap <= 0.001} { dict lappend flush $name $edge }
    }
    # pin sides as placed
    set sides {}
    foreach mt [[$inst getMaster] getMTerms] {
        if {[$mt getSigType] in {POWER GROUND}} continue
        set mb [$mt getBBox]
        set mw [[$inst getMaster] getWidth]; set mh [[$inst getMaster] getHeight]
        set s [expr {[$mb yMin] < 2 * $dbu ? "south" : [$mb yMax] > $mh - 2 * $dbu ? "north" : [$mb xMin] < 2 * $dbu ? "west" : "east"}]
        switch $orient {
            MY { set s [string map {west east east west} $s] }
            MX { set s [string map {north south south north} $s] }
            R180 { set s [string map {west east east west north south south north} $s] }
        }
        dict incr sides $s
    }
    dict set pinsides $name $sides
    lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax] $name $role]
    puts [format "     macro %-10s %-36s %s pins %s" $role $name $where $sides]
}
# no pins on a flush edge
set flushes [expr {[info exists flush] ? $flush : {}}]
foreach {name edges} $flushes {
    foreach edge $edges {
        if {[dict exists $pinsides $name $edge]} { say FAIL "macro pin edge" "$name has [dict get $pinsides $name $edge] pins on its $edge edge, flush with the core's" }
    }
}
# macro spacing
set pairs_ok 1
for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 an ar
        lassign [lindex $boxes $j] bx0 by0 bx1 by1 bn br
        set gx [um [expr {max($bx0 - $ax1, $ax0 - $bx1)}]]
        set gy [um [expr {max($by0 - $ay1, $ay0 - $by1)}]]
        set gap [expr {max($gx, $gy)}]
        if {$gap < $MACRO_CLEARANCE - 0.001} {
            say FAIL "macro spacing" [format "%s and %s %.3f um apart (%s)" $ar $br $gap [expr {$gap < 0 ? "overlap" : "under $MACRO_CLEARANCE"}]]
            set pairs_ok 0
        }
    }
}
if {$pairs_ok && [llength $boxes]} { say PASS "macro spacing" "[llength $boxes] macros, every pair at least $MACRO_CLEARANCE um apart" }
set macro_fails $failures

# keep-outs and taps
set halo [expr {round($MACRO_HALO * $dbu)}]
set in_halo 0
set rows {}
set tap_x {}
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || ![$inst isPlaced]} continue
    set b [$inst getBBox]
    foreach mb $boxes {
        lassign $mb x0 y0 x1 y1
        if {[$b xMax] > $x0 - $halo && [$b xMin] < $x1 + $halo && [$b yMax] > $y0 - $halo && [$b yMin] < $y1 + $halo} { incr in_halo; break }
    }
    set cxm [expr {([$b xMin] + [$b xMax]) / 2}]
    if {[$m getType] eq "CORE_WELLTAP"} { dict lappend tap_x [$b yMin] $cxm } else { dict lappend rows [$b yMin] $cxm }
}
# After global placement cells still lie off the rows and can overlap halos, so keep-outs are judged at stage place.
set legal [expr {$stage ne "global"}]
if {$legal} {
    say [expr {$in_halo == 0 ? "PASS" : "FAIL"}] "macro keep-out" "$in_halo cells within $MACRO_HALO um of a macro"
} else {
    say INFO "macro keep-out" "$in_halo cells within $MACRO_HALO um of a macro before legalization (judged at stage place)"
}
# Taps are judged by sign-off's placement check, not here.
say INFO "taps" "$ntaps taps"

# pins
set pin_fail 0; set npins 0
foreach bt [$block getBTerms] {
    set net [$bt getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    incr npins
    set name [$bt getName]
    set pins [$bt getBPins]
    if {![llength $pins] || [$bt getFirstPinPlacementStatus] eq "NONE"} { say FAIL "pins" "$name is not placed"; incr pin_fail; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]; set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x <= [$die xMin] + $dbu ? "W" : $x >= [$die xMax] - $dbu ? "E" : $y <= [$die yMin] + $dbu ? "S" : "N"}]
    if {$layer ni $SIGNAL_LAYERS} { say FAIL "pins" "$name on $layer"; incr pin_fail }
    set rule ""
    foreach r $PIN_RULES { if {[string match [lindex $r 0] $name]} { set rule $r; break } }
    if {$rule eq ""} { say FAIL "pins" "$name has no rule in PIN_RULES"; incr pin_fail; continue }
    lassign $rule pattern want from to
    set along [um [expr {$side in {W E} ? $y - $cy0 : $x - $cx0}]]
    set len [expr {$side in {W E} ? $core_h : $core_w}]
    set from [expr {$from eq "half" ? $len / 2 : $from eq "all" ? $len : $from}]
    set to [expr {$to eq "half" ? $len / 2 : $to eq "all" ? $len : $to}]
    if {$side ni $want || $along < $from - 0.01 || $along > $to + 0.01} {
        say FAIL "pins" [format "%s on %s at %.2f um, the rule %s %s %s" $name $side $along $want $from $to]; incr pin_fail
    }
}
if {!$pin_fail} { say PASS "pins" "$npins signal pins on their sides and ranges, on $SIGNAL_LAYERS" }

# supplies
if {$stage ne "floorplan"} {
    set open 0; set wrong 0
    foreach inst [$block getInsts] {
        foreach it [$inst getITerms] {
            set type [[$it getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$it getNet]
            if {$net eq "NULL"} { incr open; continue }
            if {($type eq "POWER" && [$net getName] ne "VPWR") || ($type eq "GROUND" && [$net getName] ne "VGND")} { incr wrong }
        }
    }
    say [expr {$open + $wrong == 0 ? "PASS" : "FAIL"}] "supply pins" "$open unconnected, $wrong on the wrong net"
    foreach net {VPWR VGND} {
        if {[$block findNet $net] eq "NULL"} { say FAIL "grid $net" "no net"; continue }
        # Before legalization the cells are off their rails, so only the grid is checked.
        set args [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$args} err]} { say FAIL "grid $net" $err } else { say PASS "grid $net" "check_power_grid $args clean" }
        set layers {}
        foreach sw [[$block findNet $net] getSWires] {
            # DRCFILL patches on met2 and met3 belong to via stacks.
            foreach w [$sw getWires] { if {![$w isVia] && [$w getWireShapeType] ne "DRCFILL"} { dict incr layers [[$w getTechLayer] getName] } }
        }
        set extra [lsearch -all -inline -not -regexp [dict keys $layers] {^(met1|met4|met5)$}]
        say [expr {![llength $extra] && [dict exists $layers met1] && [dict exists $layers met4] && [dict exists $layers met5] ? "PASS" : "FAIL"}] \
            "grid layers $net" "[dict keys $layers]"
    }
}

# signal layers against the top layer limit
set limits signoff/plrx.limits.toml
if {![file readable $limits]} { stop "no readable $limits" }
set fh [open $limits]; set text [read $fh]; close $fh
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $text -> top_layer]} { stop "$limits gives no \[routing\] top_layer" }
set tech_layers {}
foreach l [[ord::get_db_tech] getLayers] { if {[$l getType] eq "ROUTING"} { lappend tech_layers [$l getName] } }
set top_index [lsearch $tech_layers $top_layer]
set bad {}
foreach l $SIGNAL_LAYERS { if {[lsearch $tech_layers $l] < 0 || [lsearch $tech_layers $l] > $top_index} { lappend bad $l } }
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
}
# Before routing no signal net may have wires, and after it every one must. The layers of the wires themselves
# are judged by sign-off's routing check.
set routed_ok [expr {$stage eq "final" ? $routed > 0 : $routed == 0}]
say [expr {![llength $bad] && [lindex $SIGNAL_LAYERS end] eq $top_layer && $routed_ok ? "PASS" : "FAIL"}] "routing layers" \
    "signals on $SIGNAL_LAYERS (top $top_layer in $limits; over it: {$bad}); $routed routed signal nets"

# scan chains
# source net through buffers
proc source_net {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

set flops [scan::flops]
set nflops [llength $flops]
if {$stage in {floorplan pdn}} {
    set plain 0
    foreach inst [$block getInsts] {
        set m [[$inst getMaster] getName]
        if {[regexp {__(dfxtp|dfrtp|dfstp|dfrbp|dfsbp|dfxbp|dfbbp|dfrtn|dfbbn)_} $m]} { incr plain }
    }
    say [expr {$plain == 0 && $nflops > 0 ? "PASS" : "FAIL"}] "scan flops" "$nflops scan flops, $plain flops without scan"
} else {
    set chains_file [env_or CHECK_CHAINS [file join [file dirname $odb] scan_chains.tcl]]
    if {![file readable $chains_file]} { stop "no readable chain list $chains_file" }
    if {[catch {source $chains_file} err]} { stop "$chains_file: $err" }
    set seen {}
    set n 0
    set by_clock {}
    foreach i [lsort -integer [array names SCAN_CHAIN]] {
        incr n
        lassign $SCAN_CHAIN($i) clock names
        if {$clock ne [lindex $SCAN_CHAIN_CLOCKS $i]} { say FAIL "scan clocks" "chain $i is $clock, the settings [lindex $SCAN_CHAIN_CLOCKS $i]" }
        dict lappend by_clock $clock [llength $names]
        # walk from scan_in through repair buffers
        set net [[$block findBTerm "$SCAN_IN\[$i\]"] getNet]
        set k 0
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { say FAIL "scan netlist" "chain $i: $name is not in the block"; break }
            if {[source_net [[$inst findITerm SCD] getNet]] ne $net} { say FAIL "scan netlist" "chain $i: $name's SCD is not on the previous stage"; break }
            if {[source_net [[$inst findITerm SCE] getNet]] ne [[$block findBTerm $SCAN_ENABLE] getNet]} { say FAIL "scan netlist" "chain $i: $name's SCE is not on $SCAN_ENABLE"; break }
            set c [scan::clock_of $inst]
            if {$c ne $clock} { say FAIL "scan clocks" "chain $i ($clock) holds $name of clock '$c'"; break }
            if {[dict exists $seen $name]} { say FAIL "scan netlist" "$name is in two chains" }
            dict set seen $name 1
            set net [scan::q_net $inst]
            incr k
        }
        if {[source_net [[$block findBTerm "$SCAN_OUT\[$i\]"] getNet]] ne $net} { say FAIL "scan netlist" "chain $i does not end on $SCAN_OUT\[$i\]" }
        if {[regexp -- $SYNC_STAGE1 [lindex $names end]]} { say FAIL "scan ends" "chain $i ends on a synchronizer's first stage [lindex $names end]" }
    }
    # count, coverage and balance
    say [expr {$n == $SCAN_CHAINS ? "PASS" : "FAIL"}] "scan chain count" "$n chains (the settings: $SCAN_CHAINS)"
    say [expr {[dict size $seen] == $nflops ? "PASS" : "FAIL"}] "scan coverage" "[dict size $seen] of $nflops scan flops in a chain"
    dict for {clock lengths} $by_clock {
        set lo [tcl::mathfunc::min {*}$lengths]; set hi [tcl::mathfunc::max {*}$lengths]
        say [expr {$hi - $lo <= 2 ? "PASS" : "FAIL"}] "scan balance $clock" "lengths $lengths"
    }
}

puts [expr {$failures ? "CHECK FAIL: $failures failed" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
