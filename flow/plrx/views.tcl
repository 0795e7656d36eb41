# plrx hand-off views from the final database, one kind of view a session
source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start
set view [flow::env PLRX_VIEW]
if {[info exists ::env(PLRX_SDC_FUNC)] && $::env(PLRX_SDC_FUNC) ne ""} {
    flow::fail "PLRX_SDC_FUNC is set: views are written only from the block's own constraints"
}

read_db [flow::env PLRX_IN]

switch $view {
    abstract {
        # Abstract
        # Every layer that holds a shape is blocked over the whole block. Only the signal pins and the met5 strap
        # ends of VPWR and VGND are left to connect to.
        write_abstract_lef -bloat_occupied_layers [file join $OUT plrx.lef]

        # Netlists
        # Fill and tap cells stay in the netlist with power pins only, where LVS needs them.
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
            }
        }
        write_verilog -remove_cells $physical [file join $OUT plrx.v]
        write_verilog -include_pwr_gnd [file join $OUT plrx_pg.v]
    }

    spef {
        set corner [flow::env PLRX_VIEW_CORNER]
        set rules {ss max tt nom ff min}
        if {![dict exists $rules $corner]} { flow::fail "no extraction rules for corner $corner" }

        # Via resistance
        # The flow's tech LEF gives the cut layers no resistance, so we set the values of the kit's nominal tech
        # LEF (sky130_fd_sc_hd__nom.tlef) at every corner, as sign-off's extraction does.
        foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }

        # Extraction
        set rules_file [file join [flow::env PDK_ROOT] sky130A libs.tech openlane \
            rules.openrcx.sky130A.[dict get $rules $corner].calibre]
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules_file
        write_spef [file join $OUT plrx_$corner.spef]
    }

    lib {
        # Mode func, one corner a session
        # With several corners loaded, write_timing_model gives the fast model the slow corner's clock-to-output,
        # which hides hold misses at the chip level. Each session therefore loads exactly one corner.
        # The SRAM has a typical Liberty view only, so the SRAM arcs in the ss and ff models rest on that view.
        # write_timing_model leaves out the SDC's derates, the SRAM's 10% among them, so the chip level must add
        # its own margin.
        set corner [flow::env PLRX_VIEW_CORNER]
        flow::read_libs $corner
        read_spef [file join $OUT plrx_$corner.spef]
        set ::clock_tree_built 1
        read_sdc $SDC_FUNC

        write_timing_model -library_name plrx_$corner -cell_name plrx [file join $OUT plrx_$corner.lib]
    }

    sdc {
        # Constraints as the timer reads them
        # The port budgets refer to the register nearest the mean clock arrival at every corner, so all three
        # corners are loaded with their parasitics. write_sdc then gives the chosen reference pins by name, which
        # makes the file stand alone.
        set mode [flow::env PLRX_VIEW_MODE]
        set sources [dict create func $SDC_FUNC shift $SDC_SHIFT]
        if {![dict exists $sources $mode]} { flow::fail "no SDC for mode $mode" }
        flow::read_libs
        foreach corner $FLOW_CORNERS {
            read_spef -corner $corner [file join $OUT plrx_$corner.spef]
        }
        set ::clock_tree_built 1
        read_sdc [dict get $sources $mode]

        write_sdc -no_timestamp [file join $OUT plrx_$mode.sdc]
    }

    default { flow::fail "unknown view $view (abstract, spef, lib or sdc)" }
}
