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
# Feeds near the entry see a shorter trunk than those in the east, so each feed whose registers arrive early
# gets clock delay cells in front of it, up to the latest feed's mean arrival at ss.
set CLOCK_DELAY_CELLS {sky130_fd_sc_hd__clkdlybuf4s50_1 0.78 sky130_fd_sc_hd__clkdlybuf4s25_1 0.44 sky130_fd_sc_hd__clkbuf_2 0.22}
# A delay chain starts with a clkbuf_16, so that the branch net ends on its input and not on a delay cell's. The
# delay cells' 0.213 um2 of gate let the rule allow only about 515 um of metal into one with its driver joined, and
# route-13 put 26 and 28 diodes on two branches of 743 and 774 um that ended on delay cells.
set CLOCK_DELAY_RECEIVER {sky130_fd_sc_hd__clkbuf_16 0.15}
set CLOCK_BALANCE_TOLERANCE 0.12
set feed_pattern "^(clock_tap_|.*_gate\.u_gate)"

# mean clock arrival at the registers and SRAMs below each feed
proc feed_arrivals {} {
    global feed_pattern
    set sums {}
    set pins [get_pins [all_registers -clock clk -clock_pins]]
    foreach inst [flow::macros] {
        foreach pin {clk0 clk1} { lappend pins [get_pins "[$inst getName]/$pin"] }
    }
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set net [[sta::sta_to_db_pin $pin] getNet]
        set feed ""
        for {set hops 0} {$hops < 16} {incr hops} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[regexp $feed_pattern [$inst getName]]} { set feed [$inst getName]; break }
            set input [$inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        if {$feed eq ""} continue
        dict incr counts $feed
        dict set sums $feed [expr {[dict exists $sums $feed] ? [dict get $sums $feed] + $arrival : $arrival}]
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

set ::clock_delay_count 0
for {set round 0} {$round < 3} {incr round} {
    set means [feed_arrivals]
    # The target stays at the first round's latest feed, so that delay cells never raise it.
    if {$round == 0} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set inserted 0
    dict for {feed_name mean} $means {
        set deficit [expr {$target - $mean}]
        if {$deficit < $CLOCK_BALANCE_TOLERANCE} continue
        set cells {}
        if {$round == 0} {
            # The first round places only the receivers, whose delay depends on the branch wire before them.
            lassign $CLOCK_DELAY_RECEIVER cell delay
            if {$deficit >= $delay} { lappend cells $cell }
        } else {
            # The second round aims short of the target, since the cells' delays depend on their load.
            if {$round == 1} { set deficit [expr {$deficit * 0.85}] }
            foreach {cell delay} $CLOCK_DELAY_CELLS {
                while {$deficit >= $delay - 0.05} {
                    lappend cells $cell
                    set deficit [expr {$deficit - $delay}]
                }
            }
        }
        if {[llength $cells]} {
            delay_feed $feed_name $cells
            incr inserted [llength $cells]
        }
    }
    puts [format "latency balance round %d: latest feed mean %.3f ns, %d delay cells" $round $target $inserted]
    set_placement_padding -masters $TIE_CELL -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
}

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
flow::write_figures [file join $OUT cts.figures] [checks::slack_figures]
flow::save cts.odb
