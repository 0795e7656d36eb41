# Reports shared by the estimate and sign-off sessions, written to the current folder
namespace eval fit {
    variable acs_end {u_viterbi.g_acs[4].u_acs.metric[10]_reg/D}
    variable signoff_slews build/signoff/plrx/timing/func/ss_100C_1v60/max_slew.rpt
}

# sign-off's slew violators at ss, limit 0.5 ns
proc fit::signoff_violators {} {
    set pins {}
    set fh [open $fit::signoff_slews]
    foreach line [split [read $fh] \n] {
        if {[regexp {^(\S+)\s+0\.500000\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
    }
    close $fh
    return [dict keys $pins]
}

proc fit::reports {tag} {
    # violators as the routing stage counts them
    puts "FIT $tag violators [checks::design_rule_counts ss]"
    report_check_types -max_slew -max_capacitance -violators -corner ss > violators_$tag.rpt
    puts "FIT $tag worst_setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"

    # ACS path and worst path at ss
    set options {-path_delay max -corner ss -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4}
    report_checks {*}$options -to [sta::find_pin $fit::acs_end] > acs_$tag.rpt
    foreach edge {rise fall} {
        report_checks {*}$options -${edge}_to [sta::find_pin $fit::acs_end] > acs_${edge}_$tag.rpt
    }
    report_checks {*}$options > worst_$tag.rpt

    # slews at every connected pin, with sign-off's violators marked
    set violators {}
    foreach name [fit::signoff_violators] { dict set violators $name 1 }
    set fh [open slews_$tag.csv w]
    puts $fh "pin,net,direction,violator,slew_ns"
    foreach pin [get_pins *] {
        set net [$pin net]
        if {$net eq "NULL" || [get_property $pin direction] ni {input output}} continue
        set name [get_full_name $pin]
        puts $fh [join [list $name [get_full_name $net] [get_property $pin direction] \
            [dict exists $violators $name] [get_property $pin slew_max]] ,]
    }
    close $fh
}
