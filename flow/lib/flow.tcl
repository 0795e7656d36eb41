# plrx flow library: small shared procedures for the openroad stages (flow/plrx/*.tcl).
# Every stage is one openroad session: `openroad -no_init -exit flow/plrx/STAGE.tcl`, from the project's root,
# with the environment that the Makefile gives (PLRX_KIT, PLRX_OUT, THREADS, and the stage's inputs).

namespace eval flow {
    variable root [file normalize [file join [file dirname [info script]] .. ..]]
}

# Stop the session with a message that make shows; exit status 1.
proc flow::fail {message} {
    puts stderr "FLOW FAIL: $message"
    exit 1
}

proc flow::env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { flow::fail "environment variable $name is not set (run the stage through make)" }
    return $default
}

# The kit's set-up (build/platform/KIT/platform.tcl, made by flow/platform/make_platform.py), the design's
# settings (flow/plrx/setup.tcl) and a fixed thread count, so that runs repeat exactly.
proc flow::start {} {
    set kit [flow::env PLRX_KIT sky130hd]
    set platform [file join build platform $kit platform.tcl]
    if {![file exists $platform]} { flow::fail "$platform is missing: run 'make platform'" }
    uplevel #0 [list source $platform]
    uplevel #0 [list source [file join $flow::root flow plrx setup.tcl]]
    set ::THREADS [flow::env THREADS 8]
    if {$::THREADS > 8} { flow::fail "THREADS=$::THREADS: openroad runs use at most 8 threads" }
    set_thread_count $::THREADS
    set ::OUT [flow::env PLRX_OUT]
    file mkdir $::OUT
}

proc flow::read_lefs {} {
    read_lef $::TECH_LEF
    read_lef $::SC_LEF
    foreach lef $::MACRO_LEFS { read_lef $lef }
}

# Liberty for every corner of the kit (macros' views included); the first corner is the slow one.
proc flow::read_libs {{corners {}}} {
    if {$corners eq ""} { set corners [concat $::SLOW [lsearch -all -inline -not $::CORNERS $::SLOW]] }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::LIBS($corner) { read_liberty -corner $corner $lib }
    }
    set ::FLOW_CORNERS $corners
}

# Per-layer RC at each corner (from the kit's RC rules, see make_platform.py); signal wires are estimated on
# met2 and met3, clock wires on met3 and met4, where the trunk runs.
proc flow::set_rc {} {
    foreach corner $::FLOW_CORNERS {
        if {![info exists ::RC_TCL($corner)]} continue
        set ::corner $corner
        uplevel #0 [list source $::RC_TCL($corner)]
        set_wire_rc -corner $corner -signal -layers {met2 met3}
        set_wire_rc -corner $corner -clock -layers {met3 met4}
    }
}

proc flow::apply_dont_use {} {
    foreach pattern $::DONT_USE {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { ::set_dont_use $cells }
    }
}

# The sign-off SDC (mode func) and the flow's own additions (constraints/flow_placement.tcl). Every warning that
# read_sdc gives about a name that matches nothing is counted by flow::sdc_warnings from the log (see ci-flow).
proc flow::read_constraints {} {
    set ::plrx_flow 1
    read_sdc $::SDC_FUNC
    uplevel #0 [list source $::SDC_FLOW]
}

proc flow::block {} { return [ord::get_db_block] }

proc flow::dbu {} { return [[ord::get_db_tech] getDbUnitsPerMicron] }
proc flow::to_dbu {um} { return [expr {round($um * [flow::dbu])}] }
proc flow::to_um {dbu} { return [expr {double($dbu) / [flow::dbu]}] }

# Round a length in um to a multiple of step (um), downwards, upwards or to the nearest.
proc flow::snap {um step {how nearest}} {
    set n [expr {$um / $step}]
    switch $how {
        down { set n [expr {floor($n + 1e-9)}] }
        up { set n [expr {ceil($n - 1e-9)}] }
        default { set n [expr {round($n)}] }
    }
    return [expr {$n * $step}]
}

# The macros of the block, found by master (a LEF CLASS BLOCK listed in SRAM_MASTERS).
proc flow::macros {} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] in $::SRAM_MASTERS} { lappend found $inst }
    }
    return $found
}

# The role of each macro, from its instance name and the patterns in setup.tcl (MACRO_ROLES): {role inst ...}.
# Every macro must take exactly one role and every role exactly one macro.
proc flow::macro_roles {} {
    set roles {}
    foreach inst [flow::macros] {
        set name [$inst getName]
        set hits {}
        foreach {role pattern} $::MACRO_ROLES {
            if {[regexp -- $pattern $name]} { lappend hits $role }
        }
        if {[llength $hits] != 1} { flow::fail "macro $name matches roles {$hits} of MACRO_ROLES" }
        if {[dict exists $roles [lindex $hits 0]]} { flow::fail "two macros take role [lindex $hits 0]" }
        dict set roles [lindex $hits 0] $inst
    }
    foreach {role pattern} $::MACRO_ROLES {
        if {![dict exists $roles $role]} { flow::fail "no macro matches role $role ($pattern)" }
    }
    return $roles
}

# Standard-cell area in um2 (no macros), optionally only the masters of one LEF class (CORE WELLTAP for taps).
proc flow::cell_area {{class ""}} {
    set dbu2 [expr {double([flow::dbu]) * [flow::dbu]}]
    set area 0.0
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {$class ne "" && [$master getType] ne $class} continue
        if {$class eq "" && [$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu2}]
    }
    return $area
}

proc flow::macro_area {} {
    set dbu2 [expr {double([flow::dbu]) * [flow::dbu]}]
    set area 0.0
    foreach inst [flow::macros] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu2}]
    }
    return $area
}

proc flow::core_area {} {
    set core [[flow::block] getCoreArea]
    return [expr {[flow::to_um [$core dx]] * [flow::to_um [$core dy]]}]
}

# Write a small key = value report (numbers for the lead's runs/ record) and echo it to the log.
proc flow::write_figures {file figures} {
    set fh [open $file w]
    foreach {key value} $figures {
        puts $fh "$key = $value"
        puts "FIGURE $key = $value"
    }
    close $fh
}

proc flow::save {name} {
    set path [file join $::OUT $name]
    write_db $path
    puts "wrote $path"
}
