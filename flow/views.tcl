# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views from the final database
# ----------------------------------------------------------------------------

# WRANGEL_VIEW picks one view a session: lef, netlist, sdc, spef or liberty.
# SPEF and Liberty take WRANGEL_CORNER (slow or fast) and load that corner
# alone, so that no view mixes corners. SDC takes WRANGEL_MODE.

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

set view   $::env(WRANGEL_VIEW)
set corner [setting_from_env WRANGEL_CORNER slow]
set mode   [setting_from_env WRANGEL_MODE func]
file mkdir $views_dir

read_db $checkpoint(final)

proc load_corner {corner} {
    define_corners $corner
    foreach lib [set ::${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}

# The kit ships one set of extraction rules, so both corners carry the
# nominal RC
proc extract {corner} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::route(rcx_rules)
    set spef $::views_dir/${::design}_$corner.spef
    write_spef $spef
    read_spef $spef
}

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    }
    netlist {
        # A net named after a port but not connected to it reads as that
        # port in the netlist (run 04: a shared tie net named scan_out[0]),
        # so the view is refused
        set misnamed [misnamed_port_nets [ord::get_db_block]]
        if {[llength $misnamed]} {
            error "nets carry the names of ports they are not on: [join $misnamed {, }]"
        }
        write_verilog -remove_cells $fill(physical_cells) $views_dir/$design.v
    }
    sdc {
        load_corner slow
        extract slow
        set ::clock_tree_built 1
        read_sdc $sdc($mode)
        write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
    }
    spef {
        load_corner $corner
        extract $corner
    }
    liberty {
        # write_timing_model counts an input's driving cell into every arc,
        # clock ports included, so the view is written without them
        load_corner $corner
        extract $corner
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {}
        set ::clock_tree_built 1
        read_sdc $sdc(func)
        write_timing_model -scene $corner -library_name ${design}_$corner \
            -cell_name $design $views_dir/${design}_$corner.lib
    }
    default {
        error "Unknown view $view"
    }
}
