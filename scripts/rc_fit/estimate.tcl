# The routing stage's estimate at its last global route, written as SPEF per corner
# FIT_DB: database to load; FIT_ROUTE: stored (the guides kept in the db) or new (a global route now)
# FIT_TAG: name of the outputs; FIT_RC, if set: a file of set_layer_rc commands read after the flow's
set fit_db $env(FIT_DB)
source [file join [file dirname [info script]] stage.tcl]
if {[info exists env(FIT_RC)]} { source $env(FIT_RC) }
source [file join [file dirname [info script]] reports.tcl]
set tag $env(FIT_TAG)

# global route
if {$env(FIT_ROUTE) eq "new"} {
    global_route -congestion_report_file congestion_$tag.rpt -allow_congestion -verbose
}

# estimate
estimate_parasitics -global_routing -spef_file estimate_$tag.spef

# global-route length per layer, in dbu on routing layers and as a count on cut layers
set tech [ord::get_db_tech]
set fh [open route_layers_$tag.csv w]
puts $fh "net,[join [lmap layer [$tech getLayers] { $layer getName }] ,]"
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $fh "[$net getName],[join [grt::route_layer_lengths $net] ,]"
}
close $fh
fit::reports $tag
exit
