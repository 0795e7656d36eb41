# Memory and clock map tables and clock tree drawing from one database: MAP_ODB, MAP_RUN, MAP_CLOCK_CHECK
source [file join [file dirname [info script]] .. flow lib flow.tcl]
source [file join [file dirname [info script]] .. flow lib checks.tcl]
flow::start
set odb [flow::env MAP_ODB]
set run [flow::env MAP_RUN]
set clock_check [flow::env MAP_CLOCK_CHECK]
set docs [flow::env MAP_DOCS doc/generated]
set drawing [flow::env MAP_DRAWING [file join $OUT clock_tree.mvg]]

if {![file readable $odb]} { flow::fail "no database $odb" }
if {![file readable $clock_check]} { flow::fail "no clock check output $clock_check (make map writes it)" }
if {[file mtime $clock_check] < [file mtime $odb]} { flow::fail "$clock_check is older than $odb" }

# Clock check figures
# FAIL lines do not name their corner, so they belong to the figures line above them.
set CHECK_CORNERS {ss tt ff}
set checks {}
set corner ""
set fh [open $clock_check]
foreach line [split [read $fh] \n] {
    if {[regexp {^(\w+): \d+ clock pins, insertion ([-\d.]+) ns at \S+, earliest [-\d.]+ ns at \S+, skew ([-\d.]+) ns$} \
            $line -> corner insertion skew]} {
        dict set checks $corner [dict create insertion $insertion skew $skew failures {}]
    } elseif {[regexp {^PASS clock insertion and skew at (\w+)$} $line -> passed]} {
        if {$passed ne $corner} { flow::fail "$clock_check: PASS for $passed follows the figures of '$corner'" }
        dict set checks $corner result PASS
    } elseif {[regexp {^FAIL (\w+) ([-\d.]+) ns over ([-\d.]+) ns$} $line -> what value limit]} {
        if {$corner eq ""} { flow::fail "$clock_check: FAIL line before any figures" }
        dict with checks $corner { lappend failures "$what over $limit ns" }
    }
}
close $fh
foreach corner $CHECK_CORNERS {
    if {![dict exists $checks $corner]} { flow::fail "$clock_check has no insertion and skew at $corner" }
    set failures [dict get $checks $corner failures]
    if {[llength $failures]} {
        dict set checks $corner result "FAIL ([join $failures {, }])"
    } elseif {![dict exists $checks $corner result]} {
        flow::fail "$clock_check has figures but no PASS or FAIL at $corner"
    }
}

read_db $odb
set block [flow::block]
set core [$block getCoreArea]
set die [$block getDieArea]
set gate_pattern "^[regsub {_\d+$} $CLOCK_GATE_CELL {}]_\\d+$"

# core frame in um
proc um_x {dbu} { return [flow::to_um [expr {$dbu - [$::core xMin]}]] }
proc um_y {dbu} { return [flow::to_um [expr {$dbu - [$::core yMin]}]] }
proc lower_left {inst} {
    set box [$inst getBBox]
    return [format "%.1f, %.1f" [um_x [$box xMin]] [um_y [$box yMin]]]
}
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# names as written in the document
proc plain {name} { return [string map {\\ {}} $name] }
proc cell {master} { return [regsub {^sky130_fd_sc_hd__} $master {}] }
proc literal {text} { return "``$text``" }

# loads of a net, without antenna diodes
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend found $iterm
    }
    return $found
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# clock input of a buffer or clock gate
proc input_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} { return $clock }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

# Clock cells and sinks below a net. Registers and SRAM pins end the walk, clock gates and buffers continue it.
proc walk {net {depth 1}} {
    set result [dict create registers 0 macro_pins 0 cells {}]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr result macro_pins
            continue
        }
        set output [output_of $inst]
        if {$output eq "" || ([$master isSequential] && ![regexp $::gate_pattern [$master getName]])} {
            dict incr result registers
            continue
        }
        dict lappend result cells [list $inst $depth]
        set below [walk [$output getNet] [expr {$depth + 1}]]
        dict incr result registers [dict get $below registers]
        dict incr result macro_pins [dict get $below macro_pins]
        dict set result cells [concat [dict get $result cells] [dict get $below cells]]
    }
    return $result
}

# first cell above an input pin whose name matches
proc feeder {iterm pattern} {
    for {set hops 0} {$hops < 32} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[regexp $pattern [$inst getName]]} { return $inst }
        set iterm [input_of $inst]
        if {$iterm eq ""} break
    }
    return ""
}

# a port's edge and its position along it, core frame
proc port_place {name} {
    global block core die
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { flow::fail "no port $name" }
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
    set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$edge in {south north}} { return [format "%s edge, x %.1f" $edge [um_x $x]] }
    return [format "%s edge, y %.1f" $edge [um_y $y]]
}

# span of instances' lower-left corners
proc span {insts} {
    set xs [lmap inst $insts { um_x [[$inst getBBox] xMin] }]
    set ys [lmap inst $insts { um_y [[$inst getBBox] yMin] }]
    return [format "x %.0f to %.0f, y %.0f to %.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# one value, or the range of several
proc range {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [expr {$low == $high ? $low : "$low to $high"}]
}

# masters and their counts
proc masters {insts} {
    set counts {}
    foreach inst $insts { dict incr counts [cell [[$inst getMaster] getName]] }
    return [join [lmap {master count} $counts { format "%d %s" $count $master }] ", "]
}

# SRAMs by role, with the cells at their clock pins
set ROLE_NAMES {
    COPY0 {copy bank 0} COPY1 {copy bank 1} COPY2 {copy bank 2} COPY3 {copy bank 3}
    SURV_LOW {survivors low} SURV_HIGH {survivors high} BIN_MEMORY {previous bins}
}
set IHP_MACROS {COPY RM_IHPSG13_1P_256x32_c2_bm_bist SURV RM_IHPSG13_2P_256x32_c2_bm_bist BIN RM_IHPSG13_2P_256x32_c2_bm_bist}
set memory_rows {}
set roles [flow::macro_roles]
foreach {role pattern} $MACRO_ROLES {
    set inst [dict get $roles $role]
    set row [list [literal [$inst getName]] [dict get $ROLE_NAMES $role] [[$inst getMaster] getName] \
        [dict get $IHP_MACROS [regsub {^([A-Z]+).*} $role {\1}]] [lower_left $inst] [$inst getOrient]]
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { flow::fail "[$inst getName]/$pin is not connected" }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { flow::fail "[$inst getName]/$pin has no driver" }
        lassign [centre [$iterm getBBox]] x0 y0
        lassign [centre [$driver getBBox]] x1 y1
        set distance [flow::to_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        lappend row [format "%s (%s), %.1f um" [literal [[$driver getInst] getName]] \
            [cell [[[$driver getInst] getMaster] getName]] $distance]
    }
    lappend memory_rows $row
}

# Instances by name and by master
set trunk {}
set branches {}
set taps {}
set gates {}
set leaves {}
set delays {}
set fe_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch -regexp -- $name {
        {^clock_trunk_} { lappend trunk $inst }
        {^clock_branch_} { lappend branches $inst }
        {^clock_tap_} { lappend taps $inst }
        {^clock_leaf_} { lappend leaves $inst }
        {^clock_delay_} { lappend delays $inst }
        {^clkbuf_.*_fe_clk$} { lappend fe_buffers $inst }
    }
    if {[regexp $gate_pattern [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach {kind found} [list "trunk repeaters" $trunk "branch buffers" $branches taps $taps "clock gates" $gates \
        "leaf buffers" $leaves "tree builder buffers of fe_clk" $fe_buffers] {
    if {![llength $found]} { flow::fail "$odb has no $kind" }
}

# Trunk, from the entry pin
set clk_net [[$block findBTerm clk] getNet]
set trunk_rows [list [list "pin ``clk``" entry [port_place clk] "" "" "" ""]]
set express 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $trunk] {
    set input [input_of $inst]
    set from [expr {[$input getNet] eq $clk_net ? "pin ``clk``" : [literal [[[[$input getNet] getFirstOutput] getInst] getName]]}]
    set below {}
    set repeaters {}
    foreach iterm [loads [[output_of $inst] getNet]] {
        set load [$iterm getInst]
        if {[regexp {^clock_branch_} [$load getName]]} { lappend below $load }
        if {[regexp {^clock_trunk_} [$load getName]]} { lappend repeaters [literal [$load getName]] }
    }
    if {![llength $below]} {
        set kind express
        incr express
        lappend trunk_rows [list [literal [$inst getName]] $kind [lower_left $inst] $from "drives [join $repeaters {, }]" "" ""]
        continue
    }
    set registers 0
    foreach branch $below {
        set walked [walk [[output_of $branch] getNet]]
        incr registers [expr {[dict get $walked registers] + [dict get $walked macro_pins]}]
    }
    lappend trunk_rows [list [literal [$inst getName]] trunk [lower_left $inst] $from [llength $below] [span $below] $registers]
}

# Taps by group
set tap_groups {}
foreach inst $taps {
    if {![regexp {^clock_tap_([a-z]+)_} [$inst getName] -> group]} { flow::fail "tap [$inst getName] has no group" }
    dict lappend tap_groups $group $inst
}
set tap_rows {}
dict for {group insts} $tap_groups {
    set registers 0
    set macro_pins 0
    set repeaters {}
    foreach inst $insts {
        set walked [walk [[output_of $inst] getNet]]
        incr registers [dict get $walked registers]
        incr macro_pins [dict get $walked macro_pins]
        set repeater [feeder [input_of $inst] {^clock_trunk_}]
        if {$repeater eq ""} { flow::fail "no trunk repeater above [$inst getName]" }
        lappend repeaters [regsub {^clock_trunk_} [$repeater getName] {}]
    }
    set sinks [expr {$macro_pins ? "$macro_pins SRAM clock pins" : "$registers registers"}]
    lappend tap_rows [list [literal clock_tap_${group}_*] [llength $insts] [span $insts] [join [lsort -unique $repeaters] ", "] $sinks]
}

# Clock gates of the RTL, with their clones, grouped by generate loop
set families {}
foreach inst $gates {
    set rtl [plain [regsub {_clone\d+$} [$inst getName] {}]]
    set walked [walk [[output_of $inst] getNet]]
    set key [regsub -all {\[\d+\]} $rtl {[*]}]
    dict lappend families $key $rtl
    dict incr copies_of $rtl
    dict incr registers_of $rtl [dict get $walked registers]
    set repeater [feeder [input_of $inst] {^clock_trunk_}]
    if {$repeater eq ""} { flow::fail "no trunk repeater above [$inst getName]" }
    dict lappend repeaters_of $key [regsub {^clock_trunk_} [$repeater getName] {}]
}
set gate_rows {}
set rtl_gates 0
foreach key [lsort [dict keys $families]] {
    set members [lsort -unique [dict get $families $key]]
    incr rtl_gates [llength $members]
    set shown $key
    if {[regexp -all {\[\*\]} $key] == 1} {
        set at [string first {[} $key]
        set indices [lsort -integer -unique [lmap member $members { regexp -inline {\d+} [string range $member $at end] }]]
        set shown [string map [list {[*]} "\[[lindex $indices 0]:[lindex $indices end]\]"] $key]
    }
    lappend gate_rows [list [literal $shown] [llength $members] [range [lmap member $members { dict get $copies_of $member }]] \
        [range [lmap member $members { dict get $registers_of $member }]] [join [lsort -unique [dict get $repeaters_of $key]] ", "]]
}
set clones [expr {[llength $gates] - $rtl_gates}]

# Whole trees
set clk_tree [walk $clk_net]
set named {^(clock_(trunk|branch|tap|leaf|delay)_|.*_clone\d+$)}
set clk_other [lmap entry [dict get $clk_tree cells] {
    set inst [lindex $entry 0]
    if {[regexp $named [$inst getName]] || $inst in $gates} continue
    set inst
}]
set fe_net [[$block findBTerm fe_clk] getNet]
set fe_tree [walk $fe_net]
set fe_levels {}
set fe_other {}
foreach entry [dict get $fe_tree cells] {
    lassign $entry inst depth
    if {$inst ni $fe_buffers} { lappend fe_other $inst; continue }
    dict lappend fe_levels [regsub {^(clkbuf_(\d+|leaf))_\d+(__f)?_fe_clk$} [$inst getName] {\1_*\3_fe_clk}] [list $inst $depth]
}
set count_rows [list \
    [list clk "entry" [port_place clk] ""] \
    [list clk "trunk repeaters, ``clock_trunk_*``" "[llength $trunk] ($express express)" [masters $trunk]] \
    [list clk "branch buffers, ``clock_branch_*``" [llength $branches] [masters $branches]] \
    [list clk "taps, ``clock_tap_*``" [llength $taps] [masters $taps]] \
    [list clk "clock gates" "$rtl_gates of the RTL, $clones clones" [masters $gates]] \
    [list clk "leaf buffers, ``clock_leaf_*``" [llength $leaves] [masters $leaves]] \
    [list clk "latency balance, ``clock_delay_*``" [llength $delays] [masters $delays]] \
    [list clk "other cells on the tree" [llength $clk_other] [expr {[llength $clk_other] ? [masters $clk_other] : ""}]] \
    [list clk "registers, SRAM clock pins" "[dict get $clk_tree registers], [dict get $clk_tree macro_pins]" ""] \
    [list fe_clk "entry" [port_place fe_clk] ""]]
foreach level [lsort -command {apply {{a b} {
        upvar #0 fe_levels levels
        expr {[lindex [dict get $levels $a] 0 1] - [lindex [dict get $levels $b] 0 1]}
    }}} [dict keys $fe_levels]] {
    set insts [lmap entry [dict get $fe_levels $level] { lindex $entry 0 }]
    set depths [lmap entry [dict get $fe_levels $level] { lindex $entry 1 }]
    lappend count_rows [list fe_clk "tree builder, [literal $level], level [range $depths]" [llength $insts] [masters $insts]]
}
lappend count_rows [list fe_clk "other cells on the tree" [llength $fe_other] [expr {[llength $fe_other] ? [masters $fe_other] : ""}]]
lappend count_rows [list fe_clk "registers" [dict get $fe_tree registers] ""]

# Insertion and skew
set check_rows [lmap corner $CHECK_CORNERS {
    dict with checks $corner { list $corner $insertion $skew $result }
}]

# Antenna diodes on clock nets
# The piece that needs a diode is found by taking the diode off its net and checking the net's antennas again. This
# session never writes the database, and the diode goes back on before the next one is taken off.
proc pieces_over {net} {
    utl::redirectStringBegin
    set failed [catch {check_antennas -net [$net getName] -verbose}]
    set text [utl::redirectStringEnd]
    if {$failed} { return "not known" }
    set found {}
    set pin ""
    set layer ""
    set ratio ""
    foreach line [split $text \n] {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {Partial area ratio:\s+([\d.]+)} $line -> ratio]} continue
        if {[regexp {Required ratio:\s+([\d.]+) \((\w+) area\) \(VIOLATED\)} $line -> required kind]} {
            lappend found [format "%s, %s area ratio %.0f against %.0f, at %s" $layer [string tolower $kind] \
                $ratio $required [literal [plain $pin]]]
        }
    }
    if {![llength $found]} { return "none over the rule without it" }
    return [join [lsort -unique $found] "; "]
}

set clock_diodes [lsort -index 0 [lsort -dictionary -index 1 [checks::clock_diode_list]]]
set diode_rows {}
foreach entry $clock_diodes {
    lassign $entry name diode
    set net [$block findNet $name]
    set inst [$block findInst $diode]
    set iterm ""
    foreach candidate [$inst getITerms] {
        if {[$candidate getNet] eq $net} { set iterm $candidate }
    }
    if {$iterm eq ""} { flow::fail "$diode is not on $name" }
    $iterm disconnect
    set piece [pieces_over $net]
    $iterm connect $net
    lappend diode_rows [list [literal $diode] [literal [plain $name]] [lower_left $inst] $piece]
}
set diode_counts [checks::clock_diode_counts $clock_diodes]

# reStructuredText tables
proc table {fh title header rows} {
    puts $fh ".. list-table:: $title"
    puts $fh "   :header-rows: 1"
    puts $fh ""
    foreach row [concat [list $header] $rows] {
        set bullet "   * -"
        foreach item $row {
            puts $fh [string trimright "$bullet $item"]
            set bullet "     -"
        }
    }
    puts $fh ""
}

proc generated {path} {
    set fh [open $path w]
    puts $fh ".. Generated by scripts/memory_clock_map.tcl from $::odb (run $::run) by make map. Do not edit."
    puts $fh ""
    return $fh
}

file mkdir $docs
set fh [generated [file join $docs memory_map.rst]]
puts $fh ".. |map run| replace:: $run"
puts $fh ""
table $fh "SRAMs in run $run (lower-left corner in the core frame)" \
    {instance role "sky130 macro" "IHP macro replaced" "lower-left (um)" orientation "clk0 driven by" "clk1 driven by"} $memory_rows
close $fh

set fh [generated [file join $docs clock_map.rst]]
table $fh "Trunk of clk in run $run" \
    {cell kind "lower-left (um)" "input from" "branch buffers" "branch buffers at (um)" "registers and SRAM pins below"} $trunk_rows
table $fh "Taps of clk in run $run, by group" {taps count "at (um)" "trunk repeaters above" "below"} $tap_rows
table $fh "Clock gates of the RTL in run $run" \
    {"RTL clock gate" gates "copies of each" "registers below each" "trunk repeaters above"} $gate_rows
table $fh "Clock cells in run $run" {clock part count cells} $count_rows
close $fh

set fh [generated [file join $docs clock_check.rst]]
table $fh "Core clock insertion and skew in run $run" {corner "insertion (ns)" "skew (ns)" result} $check_rows
close $fh
set fh [generated [file join $docs clock_diodes.rst]]
if {[llength $diode_rows]} {
    puts $fh "In run $run, [llength $diode_rows] antenna diodes sit on [llength $diode_counts] clock nets, and the\
        most on one net is [lindex $diode_counts 0 1]."
    puts $fh ""
    table $fh "Antenna diodes on clock nets in run $run" \
        {diode "clock net" "lower-left (um)" "piece over the rule without the diode"} $diode_rows
} else {
    puts $fh "In run $run, no antenna diode sits on a clock net."
    puts $fh ""
}
close $fh
puts "wrote [file join $docs memory_map.rst], [file join $docs clock_map.rst], [file join $docs clock_check.rst]\
    and [file join $docs clock_diodes.rst]"

# Drawing of the clock tree over the floorplan, in ImageMagick's vector format
set WIDTH 900
set scale [expr {double($WIDTH) / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]
proc px {x} { return [format %.1f [expr {($x - [$::die xMin]) * $::scale}]] }
proc py {y} { return [format %.1f [expr {([$::die yMax] - $y) * $::scale}]] }

# routed wires of a net as lines
proc wires {fh net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { flow::fail "net [$net getName] is not routed" }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            lassign [centre $box] x y
            if {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin]} {
                puts $fh "line [px [$box xMin]],[py $y] [px [$box xMax]],[py $y]"
            } else {
                puts $fh "line [px $x],[py [$box yMin]] [px $x],[py [$box yMax]]"
            }
        }
    }
}

proc dots {fh insts radius} {
    foreach inst $insts {
        lassign [centre [$inst getBBox]] x y
        puts $fh "circle [px $x],[py $y] [expr {[px $x] + $radius}],[py $y]"
    }
}

set fh [open $drawing w]
puts $fh "viewbox 0 0 $WIDTH $height"
puts $fh "fill white rectangle 0 0 $WIDTH $height"
puts $fh "fill none stroke #999999 stroke-width 1 rectangle [px [$core xMin]],[py [$core yMax]] [px [$core xMax]],[py [$core yMin]]"
puts $fh "push graphic-context"
puts $fh "fill #e8e8f0 stroke #555566 stroke-width 1"
foreach inst [flow::macros] {
    set box [$inst getBBox]
    puts $fh "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]"
}
puts $fh "pop graphic-context"
puts $fh "push graphic-context"
puts $fh "fill #555566 stroke none font-family 'DejaVu Sans' font-size 13 text-anchor middle"
foreach {role inst} $roles {
    lassign [centre [$inst getBBox]] x y
    puts $fh "text [px $x],[py $y] '[dict get $ROLE_NAMES $role]'"
}
puts $fh "pop graphic-context"

# fe_clk tree to its leaf buffers, feeds below the branches, branches, then the trunk on top
set fe_leaves [lmap inst $fe_buffers { expr {[regexp {^clkbuf_leaf_} [$inst getName]] ? $inst : [continue]} }]
set fe_upper [lmap inst $fe_buffers { expr {$inst in $fe_leaves ? [continue] : $inst} }]
foreach {nets colour width} [list \
        [concat [list $fe_net] [lmap inst $fe_upper { [output_of $inst] getNet }]] #e08a00 1.2 \
        [lmap inst [concat $taps $gates] { [output_of $inst] getNet }] #2e9e4f 0.6 \
        [lmap inst $branches { [output_of $inst] getNet }] #2060c0 1.2 \
        [concat [list $clk_net] [lmap inst $trunk { [output_of $inst] getNet }]] #d02020 2.5] {
    puts $fh "push graphic-context"
    puts $fh "fill none stroke $colour stroke-width $width stroke-linecap round"
    foreach net $nets { wires $fh $net }
    puts $fh "pop graphic-context"
}
puts $fh "push graphic-context"
puts $fh "stroke none fill #e08a00"
dots $fh $fe_buffers 1.5
puts $fh "fill #2e9e4f"
dots $fh [concat $taps $gates] 1.5
puts $fh "fill #2060c0"
dots $fh $branches 2
puts $fh "fill #d02020"
dots $fh $trunk 3.5
puts $fh "pop graphic-context"

# Repeater labels, one for repeaters that sit closer than a line of text
set labels {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $trunk] {
    lassign [centre [$inst getBBox]] x y
    set x [px $x]
    set y [py $y]
    set letter [regsub {^clock_trunk_} [$inst getName] {}]
    set index [lsearch -exact [lmap label $labels {
        lassign $label lx ly
        expr {abs($lx - $x) + abs($ly - $y) < 14}
    }] 1]
    if {$index >= 0} {
        lset labels $index 2 "[lindex $labels $index 2], $letter"
    } else {
        lappend labels [list $x $y $letter]
    }
}
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] x y
lappend labels [list [expr {[px $x] - 2}] [expr {[py $y] - 8}] clk #d02020]
lassign [centre [[lindex [[$block findBTerm fe_clk] getBPins] 0] getBBox]] x y
lappend labels [list [expr {[px $x] - 2}] [expr {[py $y] + 22}] fe_clk #e08a00]
# Each label goes on a white outline of itself, to stay legible over the wires.
puts $fh "push graphic-context"
puts $fh "font-family 'DejaVu Sans' font-weight bold font-size 14"
foreach label $labels {
    lassign $label x y text colour
    if {$colour eq ""} { set colour #d02020 }
    puts $fh "stroke white stroke-width 4 fill white text [expr {$x + 9}],[expr {$y - 6}] '$text'"
    puts $fh "stroke none fill $colour text [expr {$x + 9}],[expr {$y - 6}] '$text'"
}
puts $fh "pop graphic-context"
close $fh
puts "wrote $drawing"
