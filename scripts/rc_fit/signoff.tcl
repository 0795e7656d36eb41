# Sign-off SPEF on the routed design, with the routing stage's libraries and constraints
set fit_db build/plrx/route.odb
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] reports.tcl]

# sign-off parasitics
foreach {corner name} {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} {
    read_spef -corner $corner build/signoff/plrx/parasitics/$name.spef
}
report_parasitic_annotation
fit::reports signoff
exit
