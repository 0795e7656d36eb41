# plrx front-end clock tree, core clock latency balance, then timing repair with propagated clocks
source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib checks.tcl]
flow::start
set reports [file join $OUT reports]
file mkdir $reports

read_db [flow::env PLRX_IN [file join $OUT trunk.odb]]
flow::read_libs
flow::apply_dont_use
flow::set_rc
flow::read_constraints
set block [flow::block]
set_placement_padding -masters $TIE_CELL -left 1 -right 1

# Double width and spacing on the trunk and branches
if {[catch {create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}} err]} {
    flow::fail "create_ndr: $err"
}
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|branch)_} [$net getName]]} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# The core clock's tree is complete from trunk.tcl, down to its leaf buffers, so the tree builder builds only the
# front-end clock's tree.
set tree_nets [[[$block findBTerm fe_clk] getNet] getName]

clock_tree_synthesis -clk_nets $tree_nets -root_buf $CLKBUF_TRUNK \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 -balance_levels -dont_use_dummy_load
set_placement_padding -masters $TIE_CELL -left 1 -right 1
detailed_placement

# Propagated clocks from here on: the SDC again, with its port budgets at the mean arrival
set ::clock_tree_built 1
read_sdc $SDC_FUNC
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Latency balance
# Feeds near the entry see a shorter trunk than those in the east, so a feed whose registers arrive early gets clock
# delay cells in front of it. The balance is two-sided. Every round measures each feed at ss and each delay cell's
# delay as placed, and rebuilds the chain of a feed outside the window, adding or upsizing cells below it and
# downsizing or removing them above it. The window's bottom lies CLOCK_WINDOW_BOTTOM under the latest feed's mean,
# and the latest register of a delayed feed stays CLOCK_WINDOW_TOP under the latest register of all, so that no
# delayed register sets the insertion (*plrx design plan*, section Clocks).
set CLOCK_WINDOW_TOP 0.06
set CLOCK_WINDOW_BOTTOM 0.19
set CLOCK_BALANCE_ROUNDS 8
# delay cells of one footprint, longest first, with their mean delays at ss as placed in signoff-12's tree stage
# (derate in; clkdlybuf4s18_1 from the Liberty at 6 fF)
set CLOCK_DELAY_CELLS {sky130_fd_sc_hd__clkdlybuf4s50_1 0.85 sky130_fd_sc_hd__clkdlybuf4s25_1 0.51
    sky130_fd_sc_hd__clkdlybuf4s18_1 0.43}
set CLOCK_DELAY_SHORT {sky130_fd_sc_hd__clkbuf_2 0.19}
# Every delay chain starts with a clkbuf_16, so that the branch net ends on its input and not on a delay cell's. The
# delay cells' 0.213 um2 of gate let the rule allow only about 515 um of metal into one with its driver joined, and
# 53 um without. route-13 put 26 and 28 diodes on two branches of 743 and 774 um that ended on delay cells, and
# route-19, whose branches ended on delay cells within 300 um, 27 diodes on 18 clock nets. The receiver took 0.26 ns
# as placed in signoff-12.
set CLOCK_DELAY_RECEIVER {sky130_fd_sc_hd__clkbuf_16 0.26}
set feed_pattern "^(clock_tap_|.*_gate\.u_gate)"

# clock pins of clk: registers and SRAMs
proc clock_pins {} {
    set pins [get_pins [all_registers -clock clk -clock_pins]]
    foreach inst [flow::macros] {
        foreach pin {clk0 clk1} { lappend pins [get_pins "[$inst getName]/$pin"] }
    }
    set unique {}
    foreach pin $pins { dict set unique [get_full_name $pin] $pin }
    return [dict values $unique]
}

# feed above a clock pin, and whether a delay cell lies on its path
proc feed_of {pin} {
    global feed_pattern
    set net [[sta::sta_to_db_pin $pin] getNet]
    set feed ""
    for {set hops 0} {$hops < 24} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[regexp $feed_pattern [$inst getName]]} { set feed [$inst getName]; break }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $feed
}

# delay cells in front of a feed, nearest first
proc feed_chain {feed_name} {
    set feed [[ord::get_db_block] findInst $feed_name]
    set input [expr {[$feed findITerm CLK] ne "NULL" ? [$feed findITerm CLK] : [$feed findITerm A]}]
    set chain {}
    set net [$input getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

proc pin_arrival {inst pin} { get_property [get_pins [$inst getName]/$pin] arrival_max_rise }

# mean clock arrival at the registers and SRAMs below each feed
proc feed_arrivals {} {
    set sums {}
    set counts {}
    foreach pin [clock_pins] {
        set feed [feed_of $pin]
        if {$feed eq ""} continue
        dict incr counts $feed
        set sum [expr {[dict exists $sums $feed] ? [dict get $sums $feed] : 0.0}]
        dict set sums $feed [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set means {}
    dict for {feed sum} $sums { dict set means $feed [expr {$sum / [dict get $counts $feed]}] }
    return $means
}

# delay cells in front of a feed's clock input
proc delay_feed {feed_name cells} {
    set block [ord::get_db_block]
    set feed [$block findInst $feed_name]
    set input [expr {[$feed findITerm CLK] ne "NULL" ? [$feed findITerm CLK] : [$feed findITerm A]}]
    set box [$feed getBBox]
    foreach cell $cells {
        set index [incr ::clock_delay_count]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay_$index]
        set net [odb::dbNet_create $block clock_delay_${index}_out]
        $net setSigType CLOCK
        [$inst findITerm A] connect [$input getNet]
        [$inst findITerm X] connect $net
        [$inst findITerm VPWR] connect [$block findNet VPWR]
        [$inst findITerm VGND] connect [$block findNet VGND]
        $input disconnect
        $input connect $net
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
    }
}

# a delay cell out of its chain, its loads on its input net
proc remove_delay {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# The delay cells whose listed delays, times RATIO, come nearest to a total without passing a cap: up to four, the
# fewest cells within 30 ps
proc nearest_chain {total cap ratio} {
    global CLOCK_DELAY_CELLS CLOCK_DELAY_SHORT
    set kinds [concat $CLOCK_DELAY_CELLS $CLOCK_DELAY_SHORT]
    set best [list [expr {abs($total)}] {}]
    foreach {long d1} $kinds { foreach {middle d2} $kinds { foreach {short d3} $kinds { foreach {last d4} $kinds {
        set options [list [list $long] $d1 [list $long $middle] [expr {$d1 + $d2}] \
            [list $long $middle $short] [expr {$d1 + $d2 + $d3}] [list $long $middle $short $last] [expr {$d1 + $d2 + $d3 + $d4}]]
        foreach {cells sum} $options {
            set sum [expr {$sum * $ratio}]
            if {$sum > $cap} continue
            set miss [expr {abs($total - $sum)}]
            if {$miss < [lindex $best 0] - 0.03 || ($miss < [lindex $best 0] + 0.03 && [llength $cells] < [llength [lindex $best 1]])} {
                set best [list $miss [lsort $cells]]
            }
        }
    }}}}
    return [lindex $best 1]
}

# A chain of delay cells rebuilt to a list of masters: cells swapped in place where they can be, then removed or added
proc rebuild_chain {feed_name chain masters} {
    set masters [lsort $masters]
    set kept {}
    foreach inst $chain {
        set master [[$inst getMaster] getName]
        set position [lsearch $masters $master]
        if {$position >= 0} {
            set masters [lreplace $masters $position $position]
        } else {
            lappend kept $inst
        }
    }
    foreach inst $kept {
        if {[llength $masters]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
            set masters [lrange $masters 1 end]
        } else {
            remove_delay $inst
        }
    }
    if {[llength $masters]} { delay_feed $feed_name $masters }
}

# latest register below each feed
proc feed_latest {} {
    set latest {}
    foreach pin [clock_pins] {
        set feed [feed_of $pin]
        if {$feed eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $latest $feed] || $arrival > [dict get $latest $feed]} { dict set latest $feed $arrival }
    }
    return $latest
}

set ::clock_delay_count 0
set balance_log [open [file join $reports cts_balance.txt] w]
puts $balance_log "latency balance at ss, placement parasitics: feed means against the window below the latest undelayed feed"
set nominal [dict create {*}[concat $CLOCK_DELAY_CELLS $CLOCK_DELAY_SHORT]]
lassign $CLOCK_DELAY_RECEIVER receiver_cell receiver_delay
set half [expr {($CLOCK_WINDOW_BOTTOM - $CLOCK_WINDOW_TOP) / 2.0}]
for {set round 0} {$round < $CLOCK_BALANCE_ROUNDS} {incr round} {
    set means [feed_arrivals]
    set latest [feed_latest]
    # The references are the first round's, when no feed is delayed, so that delay cells never raise them.
    if {$round == 0} {
        set reference [tcl::mathfunc::max {*}[dict values $means]]
        set latest_reference [tcl::mathfunc::max {*}[dict values $latest]]
    }
    set bottom [expr {$reference - $CLOCK_WINDOW_BOTTOM}]
    set centre [expr {$bottom + $half}]
    set ceiling [expr {$latest_reference - $CLOCK_WINDOW_TOP}]
    set changes 0
    set below 0
    set above 0
    dict for {feed_name mean} $means {
        set chain [feed_chain $feed_name]
        set receiver [lsearch -inline -glob [lmap inst $chain {[$inst getMaster] getName}] *clkbuf_16]
        set cells [lmap inst $chain { if {[string match *clkbuf_16 [[$inst getMaster] getName]]} continue; set inst }]
        set high [expr {[llength $chain] && [dict get $latest $feed_name] > $ceiling}]
        set low [expr {$mean < $bottom}]
        incr below $low
        incr above $high
        if {!$low && !$high} continue
        # The last round only takes delay off, since legalization moves cells a little after every round, and a
        # cell added in it would not be measured again.
        if {$round == $CLOCK_BALANCE_ROUNDS - 1 && !$high} continue
        # Each change aims at the window's centre, and never leaves the feed's latest register over the ceiling.
        set change [expr {$centre - $mean}]
        set room [expr {$ceiling - [dict get $latest $feed_name]}]
        # A chain's receiver goes in alone, in the first round, since its delay depends on the branch wire before it.
        # It goes in wherever it leaves the feed's latest register under the ceiling, even past the window's centre,
        # because a feed less than a receiver below the centre can only be delayed that way. With the receiver held
        # to the centre, 42 feeds stayed below the window in the first trial of the rebuilt trunk, and the earliest
        # register read 0.429 ns before the latest (tr1).
        if {$receiver eq ""} {
            if {$receiver_delay <= $room} {
                delay_feed $feed_name [list $receiver_cell]
                incr changes
            }
            continue
        }
        if {$round == 0} continue
        set placed 0.0
        set listed 0.0
        foreach inst $cells {
            set placed [expr {$placed + [pin_arrival $inst X] - [pin_arrival $inst A]}]
            set listed [expr {$listed + [dict get $nominal [[$inst getMaster] getName]]}]
        }
        # Placed cells run slower or faster than listed with their loads, so the new chain is chosen at that ratio.
        set ratio [expr {$listed > 0 ? $placed / $listed : 1.0}]
        set masters [nearest_chain [expr {$placed + $change}] [expr {$placed + $room}] $ratio]
        set sum 0.0
        foreach master $masters { set sum [expr {$sum + [dict get $nominal $master] * $ratio}] }
        if {!$high && abs($placed + $change - $sum) >= abs($change) - 0.01} continue
        if {[lsort [lmap inst $cells {[$inst getMaster] getName}]] eq $masters} continue
        rebuild_chain $feed_name $cells $masters
        incr changes
    }
    set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]]
    set line [format "round %d: latest feed mean %.3f ns, window bottom %.3f ns, ceiling %.3f ns for the latest\
        register of a delayed feed, %d feeds below and %d above, %d chains changed, %d delay cells in place" $round \
        $reference $bottom $ceiling $below $above $changes $count]
    puts "latency balance $line"
    puts $balance_log $line
    set_placement_padding -masters $TIE_CELL -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
    if {$round > 0 && !$changes} break
}

# Feeds against the window after the last round
set means [feed_arrivals]
set latest [feed_latest]
set outside 0
dict for {feed_name mean} $means {
    set chain [feed_chain $feed_name]
    set state [expr {$mean < $bottom ? "below" : ([dict get $latest $feed_name] > $ceiling && [llength $chain] ? "above" : "")}]
    if {$state ne ""} { incr outside }
    puts $balance_log [format "%-56s %6.3f %6.3f %2d %s %s" $feed_name $mean [dict get $latest $feed_name] [llength $chain] \
        [join [lmap inst $chain { regsub {sky130_fd_sc_hd__} [[$inst getMaster] getName] "" }] ,] $state]
}
close $balance_log
set delay_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]]
puts "latency balance: $delay_cells delay cells, $outside feeds outside the window"

# Each clone of a clock gate loads its enable and scan_en once more, so both need buffers before timing repair.
# Under its case analysis scan_en is a constant, which repair would skip.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters $TIE_CELL -left 1 -right 1
detailed_placement
if {[catch {check_placement -verbose} err]} { flow::fail "check_placement: $err" }
global_connect

estimate_parasitics -placement
report_clock_latency -clock clk > [file join $reports cts_latency_clk.txt]
report_clock_latency -clock fe_clk > [file join $reports cts_latency_fe_clk.txt]
checks::timing_summary [file join $reports cts_timing.txt] 10
report_power -corner tt > [file join $reports cts_power.txt]

# Latest delayed and undelayed register at ss
set latest {delayed {} undelayed {}}
set delayed_feeds {}
foreach pin [clock_pins] {
    set feed [feed_of $pin]
    if {$feed eq ""} continue
    if {![dict exists $delayed_feeds $feed]} { dict set delayed_feeds $feed [expr {[llength [feed_chain $feed]] > 0}] }
    set kind [expr {[dict get $delayed_feeds $feed] ? "delayed" : "undelayed"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![llength [dict get $latest $kind]] || $arrival > [lindex [dict get $latest $kind] 0]} {
        dict set latest $kind [list $arrival [get_full_name $pin] $feed]
    }
}
set fh [open [file join $reports cts_balance.txt] a]
foreach kind {delayed undelayed} {
    if {![llength [dict get $latest $kind]]} { flow::fail "no $kind register of clk found" }
    set line [format "latest %s register at ss: %.3f ns at %s below %s" $kind {*}[dict get $latest $kind]]
    puts $line
    puts $fh $line
}
close $fh
flow::write_figures [file join $OUT cts.figures] [concat [checks::slack_figures] [list clock_delay_cells $delay_cells \
    latest_delayed_ns [format %.3f [lindex [dict get $latest delayed] 0]] \
    latest_undelayed_ns [format %.3f [lindex [dict get $latest undelayed] 0]]]]
flow::save cts.odb
if {[lindex [dict get $latest delayed] 0] > [lindex [dict get $latest undelayed] 0]} {
    flow::fail "a delayed register is the latest at ss: [lindex [dict get $latest delayed] 1]"
}

