# Slew and capacitance violators and worst slacks at one corner: CHECK_ODB, CHECK_CORNER, CHECK_SPEF, optional CHECK_NETS
source [file join [file dirname [info script]] .. flow lib flow.tcl]
source [file join [file dirname [info script]] .. flow lib checks.tcl]
flow::start
set odb [flow::env CHECK_ODB]
set corner [flow::env CHECK_CORNER]
set spef [flow::env CHECK_SPEF]
if {![file readable $odb]} { flow::fail "cannot check: no database $odb" }
if {![file readable $spef]} { flow::fail "cannot check: no parasitics $spef" }
read_db $odb
flow::read_libs $corner
flow::set_rc
set ::clock_tree_built 1
read_sdc $SDC_FUNC
read_spef $spef

set counts [checks::design_rule_counts $corner]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach value [list $setup $hold] {
    if {![string is double -strict $value]} { flow::fail "cannot check: no worst slack at $corner ($value)" }
}
puts [format "%s: slew %d cap %d setup_wns %.3f hold_wns %.3f" $corner [dict get $counts slew] [dict get $counts cap] \
    $setup $hold]

# worst pin slew on named nets, a pin standing for its net
foreach name [flow::env CHECK_NETS none] {
    if {$name eq "none"} break
    if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $name]]]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
        puts "$corner: net $name not found"
        continue
    }
    set worst {0 ""}
    set over 0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
        if {$slew > 0.5} { incr over }
    }
    puts [format "%s: net %s (%s), %d pins, %d over 0.5 ns, worst %.3f ns at %s" $corner [get_full_name $net] $name \
        [llength [get_pins -quiet -of_objects $net]] $over {*}$worst]
}
