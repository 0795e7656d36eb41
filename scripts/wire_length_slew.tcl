# Slew at the far end of a met2/met3 wire against its length, for the repair's wire length limit (*plrx design plan*,
# section Routing). The wire is a 40-segment ladder with half of its length on each layer, at the slow corner's RC.
# Run as: sta -no_init -exit scripts/wire_length_slew.tcl   (with build/platform from make platform)
set lib /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
if {![file readable $lib]} { puts "FAIL: no library $lib"; exit 1 }
read_liberty $lib

# ohm and fF per um at ss, the flow's rc_ss.tcl figures for met2 and met3, times the factor by which extraction
# exceeded the global-route estimate on the nets that failed (1.35, record *Repair after detailed routing*)
set scale [expr {[info exists ::env(WIRE_SCALE)] ? $::env(WIRE_SCALE) : 1.35}]
set ohm_per_um [expr {$scale * (0.8928571 + 0.1566667) / 2.0}]
set ff_per_um [expr {$scale * (0.1166360 + 0.1569565) / 2.0}]
set segments 40
set dir [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] plrx_wire_length]
file mkdir $dir

set results {}
puts "wire RC at $scale times the ss estimate"
foreach driver {buf_4 buf_8 buf_16} {
    foreach length {300 400 500 600 700 800 1000} {
        set v [open $dir/wire.v w]
        puts $v "module wire_test (in, out);\ninput in;\noutput out;\nwire a, b;"
        puts $v "sky130_fd_sc_hd__buf_4 source (.A(in), .X(a));"
        puts $v "sky130_fd_sc_hd__$driver driver (.A(a), .X(b));"
        puts $v "sky130_fd_sc_hd__buf_4 load (.A(b), .X(out));\nendmodule"
        close $v
        set s [open $dir/wire.spef w]
        puts $s "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"wire_test\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
        puts $s "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
        set total [expr {$length * $ff_per_um}]
        puts $s "*D_NET b $total\n*CONN\n*I driver:X O\n*I load:A I\n*CAP"
        set seg_c [expr {$total / $segments}]
        for {set i 1} {$i <= $segments} {incr i} { puts $s "$i b:$i $seg_c" }
        puts $s "*RES"
        set seg_r [expr {$length * $ohm_per_um / $segments}]
        puts $s "1 driver:X b:1 0.001"
        for {set i 1} {$i < $segments} {incr i} { puts $s "[expr {$i + 1}] b:$i b:[expr {$i + 1}] $seg_r" }
        puts $s "$segments b:$segments load:A $seg_r\n*END\n"
        close $s
        read_verilog $dir/wire.v
        link_design wire_test
        read_spef $dir/wire.spef
        set_input_transition 0.3 [get_ports in]
        set slew [get_property [get_pins load/A] slew_max_rise]
        lappend results [list $driver $length $slew]
        puts [format "%-7s %5d um  %7.1f fF  slew at the load %.3f ns" $driver $length $total $slew]
    }
}
