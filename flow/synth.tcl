# plrx synthesis (yosys -c flow/synth.tcl), for both kits from the same RTL.
#
# Environment: PLRX_KIT (sky130hd or ihp-sg13g2), PLRX_DESIGN_JSON (designs/plrx.json), PLRX_OUT (the folder for
# synth.v, synth.stat and synth.figures), PLRX_ABC_DELAY_PS (ABC's delay target).
#
# The file list is the design JSON's "files" (the lead keeps them: designs/plrx.json with the sky130 wrappers in
# rtl/sky130/, designs/plrx_ihp.json with the IHP ones in rtl/ihp/).
#
# How: hierarchical coarse synthesis (module boundaries stay until mapping, so equal registers of different lanes
# or units are not merged), the default Yosys adder and carry lookahead (no ripple full-adder map), register names
# kept (splitnets; rename -wire before dfflibmap), delay-oriented ABC against the slow corner with a delay target,
# then flattened without any further merging. This Yosys's abc pass has no thread option (yosys-abc runs one
# module at a time), so the run repeats exactly as it is.

yosys -import
package require json

proc env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { puts stderr "SYNTH FAIL: environment variable $name is not set (run through make)"; exit 1 }
    return $default
}
proc fail {message} { puts stderr "SYNTH FAIL: $message"; exit 1 }

set kit [env PLRX_KIT sky130hd]
set out [env PLRX_OUT]
set design_json [env PLRX_DESIGN_JSON designs/plrx.json]
set delay_ps [env PLRX_ABC_DELAY_PS 7000]
file mkdir $out
source [file join build platform $kit platform.tcl]

if {![file exists $design_json]} { fail "$design_json is missing (the lead writes it)" }
set fh [open $design_json]
set design [json::json2dict [read $fh]]
close $fh
set top [dict get $design top]
set files {}
foreach f [dict get $design files] {
    if {![file exists $f]} { fail "RTL file $f (from $design_json) is missing" }
    lappend files $f
}
set slang_args {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach d [dict get $design inc] { lappend slang_args -I $d }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    foreach d [dict get $design defines] { lappend slang_args -D $d }
}

# Kit cells that the RTL instantiates (clock gates, SRAMs) are known from Liberty as black boxes.
read_liberty -lib $SYNTH_LIB
foreach lib $SYNTH_MACRO_LIBS { read_liberty -lib $lib }

read_slang --top $top {*}$slang_args {*}$files
hierarchy -check -top $top
# The wrappers' simulation assertions are no hardware.
chformal -remove

# Coarse synthesis per module; memories become registers (the block's RAMs are macros).
synth -top $top -booth -run :fine
memory_map
opt -full
techmap
opt -fast

# Register names: one net per bit, and each flip-flop named after the bit it drives.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

set dont_use {}
foreach pattern $DONT_USE { lappend dont_use -dont_use $pattern }
dfflibmap -liberty $SYNTH_LIB {*}$dont_use
opt_clean

# Delay-oriented mapping with sizing. ABC's stock script turned the prefix adders back into ripple chains of
# maj3 cells (the demapper's products missed by 2 ns at placement), so flow/abc.script adds SOP balancing
# (&if -g) ahead of the mapper. Its {D} is the delay target.
set script [file join $out abc.script]
set fh [open flow/abc.script]
set text [string map [list "{D}" $delay_ps] [read $fh]]
close $fh
set fh [open $script w]
puts -nonewline $fh $text
close $fh
set constr [file join $out abc.constr]
set fh [open $constr w]
puts $fh "set_driving_cell $BUF_CELL"
puts $fh "set_load [expr {$kit eq "sky130hd" ? 0.005 : 0.006}]"
close $fh
set liberty_args [list -liberty $SYNTH_LIB]
foreach lib $SYNTH_MACRO_LIBS { lappend liberty_args -liberty $lib }
abc {*}$liberty_args {*}$dont_use -script $script -constr $constr
opt_clean

# One flat netlist, as signoff reads it; no merging after this point.
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$TIEHI_PORT -locell {*}$TIELO_PORT
insbuf -buf $BUF_CELL A X
opt_clean -purge
check -assert -noinit
tee -o [file join $out synth.stat] stat -liberty $SYNTH_LIB {*}[concat {*}[lmap l $SYNTH_MACRO_LIBS {list -liberty $l}]]
write_verilog -noexpr -noattr -nohex -nodec [file join $out synth.v]
