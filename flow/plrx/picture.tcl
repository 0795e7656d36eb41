# plrx picture of the final layout, for the README and the run records
source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start
read_db [flow::env PLRX_IN [file join $OUT final.odb]]
set block [flow::block]

# Hiding objects needs the GUI's display controls, so we delete the grid and the fill from this session instead.
# Nothing is saved.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}
if {[catch {save_image -width 1400 [file join $OUT final.png]} err]} { flow::fail "no picture: $err" }
