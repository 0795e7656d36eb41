# Core clock insertion and skew at one corner: CHECK_ODB, CHECK_CORNER (ss, tt or ff), optional CHECK_SPEF
source [file join [file dirname [info script]] .. flow lib flow.tcl]
flow::start
set odb [flow::env CHECK_ODB]
set corner [flow::env CHECK_CORNER]
# The tree stage checks its placement estimate against the limits less the margins that the final extraction has
# added in earlier runs (*plrx design plan*, section Timing budget).
set insertion_limit [expr {3.5 - [flow::env CHECK_INSERTION_MARGIN 0.0]}]
set skew_limit [expr {0.6 - [flow::env CHECK_SKEW_MARGIN 0.0]}]
# The tree stage also bounds the slew at the clock pins, at tt only, where sign-off limits it.
set pin_slew_limit [flow::env CHECK_PIN_SLEW_LIMIT none]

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

# Every register and SRAM clock pin of clk
set pins [get_pins -quiet [all_registers -clock clk -clock_pins]]
set macro_pins {}
foreach inst [flow::macros] {
    foreach pin {clk0 clk1} { lappend macro_pins [get_pins -quiet "[$inst getName]/$pin"] }
}
# The timer counts the SRAMs among the registers, so their clock pins are taken once.
set unique {}
foreach pin [concat $pins {*}$macro_pins] { dict set unique [get_full_name $pin] $pin }
set pins [dict values $unique]
if {[llength $pins] < 1000} { flow::fail "cannot check: only [llength $pins] clock pins found" }

set latest ""
set earliest ""
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { flow::fail "cannot check: no arrival at [get_full_name $pin]" }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
}
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "%s: %d clock pins, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" $corner [llength $pins] \
    $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] $skew]
set failures 0
if {$insertion > $insertion_limit} { puts [format "FAIL insertion %.3f ns over %.3f ns" $insertion $insertion_limit]; incr failures }
if {$skew > $skew_limit} { puts [format "FAIL skew %.3f ns over %.3f ns" $skew $skew_limit]; incr failures }
if {$pin_slew_limit ne "none"} {
    set slowest ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} { flow::fail "cannot check: no slew at [get_full_name $pin]" }
        if {$slowest eq "" || $slew > [lindex $slowest 0]} { set slowest [list $slew [get_full_name $pin]] }
    }
    set over [llength [lmap pin $pins { if {[get_property $pin slew_max] <= $pin_slew_limit} continue; set pin }]]
    puts [format "%s: clock pin slew %.4f ns at %s, %d pins over %.4f ns" $corner {*}$slowest $over $pin_slew_limit]
    if {$over} { puts "FAIL clock_pin_slew [format %.4f [lindex $slowest 0]] ns over $pin_slew_limit ns"; incr failures }
}
if {$failures} { exit 1 }
puts "PASS clock insertion and skew at $corner"
