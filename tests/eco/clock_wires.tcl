# Clock wire record of a routed database, held and released, then one clock net altered: CHECK_ODB, CHECK_NET
source [file join [file dirname [info script]] .. .. flow lib flow.tcl]
source [file join [file dirname [info script]] .. .. flow lib held_wires.tcl]
flow::start
set odb [flow::env CHECK_ODB]
if {![file readable $odb]} { flow::fail "cannot check: no database $odb" }
read_db $odb
set block [flow::block]
file mkdir [file join $OUT reports]

# clock nets by sig type and from the ports
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set nets $net 1 }
}
foreach port {clk fe_clk} { dict set nets [[$block findBTerm $port] getNet] 1 }
set records [held_wires::record_nets [dict keys $nets]]
puts "wires of [dict size $records] clock nets recorded"

# held and released, which must leave every wire as it was
set held [held_wires::hold $records]
held_wires::release $held
if {[held_wires::compare $records [file join $OUT reports clock_wires_released.txt] "clock nets released"]} {
    flow::fail "holding and releasing changed clock wires"
}

# One clock net is routed again by hand: its wire is encoded anew from the record without its first wire segment.
set name [flow::env CHECK_NET]
set net [$block findNet $name]
if {$net eq "NULL" || ![dict exists $records $name]} { flow::fail "no recorded clock net $name" }
set tech [ord::get_db_tech]
set segments [lindex [dict get $records $name] 0]
set dropped [lsearch -index 0 $segments wire]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
foreach segment [lreplace $segments $dropped $dropped] {
    switch [lindex $segment 0] {
        wire {
            lassign $segment - layer x0 y0 x1 y1
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x0 $y0
            $encoder addPoint $x1 $y1
        }
        via {
            lassign $segment - via x y
            set via [$tech findVia $via]
            $encoder newPath [$via getBottomLayer] ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $via
        }
    }
}
$encoder end
puts "$name: wire segment [lindex $segments $dropped] dropped"

set report [file join $OUT reports clock_wires_altered.txt]
set differing [held_wires::compare $records $report "clock nets"]
if {$differing} { flow::fail "$differing clock nets differ from the record (see $report)" }
