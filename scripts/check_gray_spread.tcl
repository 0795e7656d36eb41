# Gray pointer arrival spread at the FIFO synchronizers at one corner: CHECK_ODB, CHECK_CORNER, optional CHECK_SPEF
# and CHECK_SPREAD_LIMIT (ns, overrides each pointer's bound)
source [file join [file dirname [info script]] .. flow lib flow.tcl]
flow::start
set odb [flow::env CHECK_ODB]
set corner [flow::env CHECK_CORNER]

if {![file readable $odb]} { flow::fail "cannot check: no database $odb" }
read_db $odb
flow::read_libs $corner
flow::set_rc
set ::clock_tree_built 1
read_sdc $SDC_FUNC
set spef [flow::env CHECK_SPEF none]
if {$spef ne "none"} {
    if {![file readable $spef]} { flow::fail "cannot check: no parasitics $spef" }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# pointer, synchronizer and the SDC's bound for paths from the pointer (ns)
# The bits of one pointer must all settle within the bound after their common launch edge, so that the
# synchronizer never samples a code more than one step from the last.
set POINTERS {
    write_gray u_write_gray_sync 12.5
    read_gray  u_read_gray_sync  10.0
}
set failures 0
foreach {pointer sync bound} $POINTERS {
    if {[info exists ::env(CHECK_SPREAD_LIMIT)]} { set bound $::env(CHECK_SPREAD_LIMIT) }
    set latest ""
    set earliest ""
    for {set bit 0} {$bit < 7} {incr bit} {
        set launch [get_pins -quiet "u_bin_fifo.${pointer}\\\[$bit\\\]_reg/CLK"]
        set capture [get_pins -quiet "u_bin_fifo.$sync.stage1_reg\\\[$bit\\\]_reg/D"]
        if {[llength $launch] != 1 || [llength $capture] != 1} { flow::fail "cannot check: bit $bit of $pointer not found" }
        set values {}
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            set value [get_property $capture $property]
            if {![string is double -strict $value]} { flow::fail "cannot check: no $property at bit $bit of $pointer" }
            lappend values $value
        }
        set clock [get_property $launch arrival_max_rise]
        set late [expr {max([lindex $values 0], [lindex $values 1]) - $clock}]
        set early [expr {min([lindex $values 2], [lindex $values 3]) - [get_property $launch arrival_min_rise]}]
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $bit] }
        if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $bit] }
    }
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set verdict [expr {$spread <= $bound && [lindex $latest 0] <= $bound ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s %s at %s: latest %.3f ns (bit %d), earliest %.3f ns (bit %d), spread %.3f ns, bound %.2f ns" \
        $verdict $pointer $corner [lindex $latest 0] [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $spread $bound]
}
if {$failures} { exit 1 }
