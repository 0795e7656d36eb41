# plrx synthesis for both kits, run as yosys -c flow/synth.tcl

yosys -import
package require json

# environment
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

# design files
if {![file exists $design_json]} { fail "$design_json is missing" }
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

# kit cells as black boxes
read_liberty -lib $SYNTH_LIB
foreach lib $SYNTH_MACRO_LIBS { read_liberty -lib $lib }

read_slang --top $top {*}$slang_args {*}$files
hierarchy -check -top $top
# drop simulation assertions
chformal -remove

# coarse synthesis per module
# We keep module boundaries until after mapping to avoid merging equal registers of different lanes or units.
# Memories left in the RTL become registers because the block's RAMs are macros.
synth -top $top -booth -run :fine
memory_map
opt -full
techmap
opt -fast

# register names
# Each flip-flop is named after the bit it drives, and the SDCs find the crossing registers by these names.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flip-flop mapping
set dont_use {}
foreach pattern $DONT_USE { lappend dont_use -dont_use $pattern }
dfflibmap -liberty $SYNTH_LIB {*}$dont_use
opt_clean

# delay-oriented mapping with sizing
# ABC's stock script turned the prefix adders back into ripple chains of maj3 cells, and the demapper's products
# missed timing by 2 ns at placement. Our script adds SOP balancing (&if -g) ahead of the mapper, and its {D} is
# replaced by the delay target.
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

# flat netlist for sign-off
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$TIEHI_PORT -locell {*}$TIELO_PORT
insbuf -buf $BUF_CELL A X
opt_clean -purge
check -assert -noinit

# netlist and statistics
tee -o [file join $out synth.stat] stat -liberty $SYNTH_LIB {*}[concat {*}[lmap l $SYNTH_MACRO_LIBS {list -liberty $l}]]
write_verilog -noexpr -noattr -nohex -nodec [file join $out synth.v]
