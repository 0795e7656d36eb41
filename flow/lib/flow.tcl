# Shared procedures for the openroad stages

namespace eval flow {
    variable root [file normalize [file join [file dirname [info script]] .. ..]]
}

# stop the session
proc flow::fail {message} {
    puts stderr "FLOW FAIL: $message"
    exit 1
}

# environment
proc flow::env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { flow::fail "environment variable $name is not set (run the stage through make)" }
    return $default
}

# kit, settings and threads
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

# LEFs
proc flow::read_lefs {} {
    read_lef $::TECH_LEF
    read_lef $::SC_LEF
    foreach lef $::MACRO_LEFS { read_lef $lef }
}

# Liberty per corner, slow first
proc flow::read_libs {{corners {}}} {
    if {$corners eq ""} { set corners [concat $::SLOW [lsearch -all -inline -not $::CORNERS $::SLOW]] }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::LIBS($corner) { read_liberty -corner $corner $lib }
    }
    set ::FLOW_CORNERS $corners
}

# wire RC per corner
# Clock wires are estimated with the uncorrected mean of met3 and met4, where the clock trunk runs.
proc flow::set_rc {} {
    foreach corner $::FLOW_CORNERS {
        if {![info exists ::RC_TCL($corner)]} continue
        set ::corner $corner
        uplevel #0 [list source $::RC_TCL($corner)]
        set_wire_rc -corner $corner -signal -layers {met2 met3}
        lassign $::CLOCK_WIRE_RC resistance capacitance
        set_wire_rc -corner $corner -clock -resistance $resistance -capacitance $capacitance
    }
}

# dont-use cells
proc flow::apply_dont_use {} {
    set patterns $::DONT_USE
    if {[info exists ::REPAIR_DONT_USE]} { lappend patterns {*}$::REPAIR_DONT_USE }
    foreach pattern $patterns {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { ::set_dont_use $cells }
    }
}

# sign-off SDC and flow additions
proc flow::read_constraints {} {
    set ::plrx_flow 1
    read_sdc $::SDC_FUNC
    uplevel #0 [list source $::SDC_FLOW]
}

# database access and units
proc flow::block {} { return [ord::get_db_block] }

proc flow::dbu {} { return [[ord::get_db_tech] getDbUnitsPerMicron] }
proc flow::to_dbu {um} { return [expr {round($um * [flow::dbu])}] }
proc flow::to_um {dbu} { return [expr {double($dbu) / [flow::dbu]}] }

# snap a length to a step
proc flow::snap {um step {how nearest}} {
    set n [expr {$um / $step}]
    switch $how {
        down { set n [expr {floor($n + 1e-9)}] }
        up { set n [expr {ceil($n - 1e-9)}] }
        default { set n [expr {round($n)}] }
    }
    return [expr {$n * $step}]
}

# SRAM macro instances
proc flow::macros {} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] in $::SRAM_MASTERS} { lappend found $inst }
    }
    return $found
}

# macro roles by instance name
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

# Standard-cell area in um2 without taps, or of one LEF class such as CORE_WELLTAP.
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

# areas in um2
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

# figures file, echoed to the log
proc flow::write_figures {file figures} {
    set fh [open $file w]
    foreach {key value} $figures {
        puts $fh "$key = $value"
        puts "FIGURE $key = $value"
    }
    close $fh
}

# database output
proc flow::save {name} {
    set path [file join $::OUT $name]
    write_db $path
    puts "wrote $path"
}
