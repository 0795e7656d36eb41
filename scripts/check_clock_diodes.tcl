# Antenna diodes on clock nets in one database: CHECK_ODB
source [file join [file dirname [info script]] .. flow lib flow.tcl]
source [file join [file dirname [info script]] .. flow lib checks.tcl]
flow::start
set odb [flow::env CHECK_ODB]
if {![file readable $odb]} { flow::fail "cannot check: no database $odb" }
if {[catch {read_db $odb} err]} { flow::fail "cannot check: $odb does not read ($err)" }
checks::clock_diodes [file join $OUT reports clock_diodes.txt] [file tail $odb]
