# ----------------------------------------------------------------------------
# views.tcl
# Hand-off views from the final database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

# One view a session. A timing view loads its corner alone, so that no
# view mixes corners.
set view        $::env(WRANGEL_VIEW)
set corner      [setting_from_env WRANGEL_CORNER slow]
set mode        [setting_from_env WRANGEL_MODE func]
set view_db     [setting_from_env WRANGEL_VIEW_DB $checkpoint(final)]
set parasitics  [setting_from_env WRANGEL_VIEW_PARASITICS extracted]
set targets {
    lef            view_lef
    netlist        view_netlist
    netlist_supply view_netlist_supply
    sdc            view_sdc_$mode
    spef           view_spef_$corner
    liberty        view_liberty_$corner
}
if {![dict exists $targets $view]} {
    error "Unknown view $view"
}
set make_target [subst [dict get $targets $view]]

if {$corner ni {slow typ fast}} {
    error "Unknown corner $corner, not slow, typ or fast"
}
if {$parasitics ni {extracted placement}} {
    error "WRANGEL_VIEW_PARASITICS is extracted or placement, not $parasitics"
}
file mkdir $views_dir
read_db $view_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Corners and parasitics
# ============================================================================

proc load_corner {corner} {
    define_corners $corner
    foreach lib [set ::${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}

# The kit ships one set of extraction rules, so the SPEF of every corner
# carries the nominal RC. Sign-off times the slow corner with maximum and
# the fast one with minimum RC, which these views do not carry.

# Placement estimates serve only to try the timing views before a routed
# database exists. They go to the timer directly, write no SPEF and carry
# no corner factor, and the header of each view says so.
proc load_parasitics {corner} {
    if {$::parasitics eq "placement"} {
        if {$::view eq "spef"} {
            error "the SPEF view is extracted from a routed database, never estimated"
        }
        wire_rc_every_scene
        foreach line [kit_rc_lines set_layer_rc] {
            eval $line
        }
        estimate_parasitics -placement
        return
    }

    # Other views extract for themselves into a file of their own, since
    # make runs them beside the SPEF view
    set spef $::views_dir/${::design}_$corner.spef
    if {$::view ne "spef"} {
        set spef $::views_dir/${::view}_[pid].spef
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::route(rcx_rules)
    write_spef $spef.raw
    if {![file exists $spef.raw]} {
        error "extraction of $::view_db wrote no SPEF; a view needs a routed database"
    }
    set file [open $spef.raw]
    set text [read $file]
    close $file
    file delete $spef.raw
    if {[string first "*D_NET" $text] < 0} {
        error "extraction of $::view_db found no routed net; a view needs a routed database"
    }
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    read_spef $spef
    if {$::view ne "spef"} {
        file delete $spef
    }
}

# ============================================================================
# Header
# ============================================================================

# The header names the generator and holds no date or path, so that a
# committed view compares equal with a rebuilt one
proc add_header {path open close about} {
    set lines [list \
        "$::design: $about" \
        "Written by flow/views.tcl (make $::make_target) from [file tail $::view_db]"]
    if {$::parasitics eq "placement" && $::view eq "liberty"} {
        lappend lines "Parasitics estimated from placement, not for hand-off"
    }
    set file [open $path]
    set body [read $file]
    close $file
    set file [open $path w]
    foreach line $lines {
        puts $file "$open $line$close"
    }
    puts -nonewline $file $body
    close $file
}

# ============================================================================
# Liberty clean-up
# ============================================================================

# write_timing_model orders a pin's timing groups differently from run to
# run, which a rebuilt view must not do, so they are sorted. It also writes
# the supply ports as inputs, which become pg_pins on a voltage map.
proc tidy_liberty {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file

    set out     {}
    set blocks  {}
    set block   {}
    set depth   0
    set skip    0
    foreach line $lines {
        if {$skip} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                set skip 0
            }
            continue
        }
        if {[llength $block] || [regexp {^\s*timing\(\) \{$} $line]} {
            lappend block $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                lappend blocks [join $block \n]
                set block {}
            }
            continue
        }
        if {[llength $blocks]} {
            lappend out {*}[lsort $blocks]
            set blocks {}
        }
        if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{$} $line -> indent net]} {
            set type [expr {$net eq "VDD" ? "primary_power" : "primary_ground"}]
            lappend out "${indent}pg_pin(\"$net\") \{" "$indent  voltage_name : $net;" \
                "$indent  pg_type : $type;" "$indent\}"
            set depth 1
            set skip 1
            continue
        }
        lappend out $line
        if {[regexp {^(\s*)nom_voltage\s*:\s*([\d.]+);} $line -> indent volts]} {
            lappend out "${indent}voltage_map (VDD, $volts);" "${indent}voltage_map (VSS, 0.0);"
        }
    }
    if {[llength $block] || $skip} {
        error "$path ends inside a group"
    }

    set file [open $path w]
    puts $file [join $out \n]
    close $file
}

# ============================================================================
# Abstract checks
# ============================================================================

# Reads the LEF back and returns what it lacks against the database
proc lef_misses {path} {
    set block $::block
    set dbu   $::dbu
    set misses {}

    # Layers and use of each pin, and the obstructed layers
    set layers [dict create]
    set uses   [dict create]
    set size   ""
    set section ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        set words [string map {\\ ""} [regexp -all -inline {\S+} $line]]
        switch -glob -- [lindex $words 0] {
            SIZE  { set size [list [lindex $words 1] [lindex $words 3]] }
            PIN   { set section [lindex $words 1]; dict set layers $section {} }
            OBS   { set section OBS; dict set layers OBS {} }
            USE   { if {$section ne ""} { dict set uses $section [string trimright [lindex $words 1] ";"] } }
            LAYER { if {$section ne ""} { dict lappend layers $section [lindex $words 1] } }
            END   { if {[lindex $words 1] eq $section || ($section eq "OBS" && [llength $words] == 1)} { set section "" } }
        }
    }
    close $file

    set die [$block getDieArea]
    set expected [format "%.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    if {$size eq ""} {
        lappend misses "no SIZE"
    } elseif {[format "%.3f %.3f" {*}$size] ne $expected} {
        lappend misses "SIZE $size against the die's $expected"
    }

    foreach bterm [$block getBTerms] {
        set name [plain_name $bterm]
        if {![dict exists $layers $name]} {
            lappend misses "no pin $name"
            continue
        }
        set written [dict get $layers $name]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $written} {
                    lappend misses "pin $name lacks its $layer shape"
                }
            }
        }
        set type [$bterm getSigType]
        if {$type in {POWER GROUND}} {
            if {![dict exists $uses $name] || [dict get $uses $name] ne $type} {
                lappend misses "pin $name not marked USE $type"
            }
            if {"TopMetal1" ni $written} {
                lappend misses "supply pin $name has no TopMetal1 shape"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[$block findBTerm $net] eq "NULL"} {
            lappend misses "the database has no $net port on the grid"
        }
    }

    if {![dict exists $layers OBS]} {
        lappend misses "no OBS"
    } else {
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            if {$layer ni [dict get $layers OBS]} {
                lappend misses "no $layer obstruction"
            }
        }
    }
    return $misses
}

# ============================================================================
# Views
# ============================================================================

switch $view {
    lef {
        set lef $views_dir/$design.lef
        write_abstract_lef -bloat_occupied_layers $lef
        set misses [lef_misses $lef]
        if {[llength $misses]} {
            file rename -force $lef $lef.incomplete
            error "the abstract is incomplete: [join $misses {; }] (kept as $lef.incomplete)"
        }
        add_header $lef "#" "" "abstract of the block"
    }
    netlist - netlist_supply {
        # A net named after a port but not connected to it reads as that
        # port in the netlist (run 04: a shared tie net named scan_out[0]),
        # so the view is refused
        set misnamed [misnamed_port_nets $block]
        if {[llength $misnamed]} {
            error "nets carry the names of ports they are not on: [join $misnamed {, }]"
        }
        if {$view eq "netlist"} {
            write_verilog -remove_cells $fill(physical_cells) $views_dir/$design.v
        } else {
            set loose {}
            foreach inst [$block getInsts] {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                        lappend loose [plain_name $inst]/[[$iterm getMTerm] getName]
                    }
                }
            }
            if {[llength $loose]} {
                error "[llength $loose] supply pins on no net: [join [lrange $loose 0 4] {, }]"
            }
            write_verilog -include_pwr_gnd -remove_cells $fill(physical_cells) $views_dir/${design}_supply.v
        }
    }
    sdc {
        load_corner slow
        load_parasitics slow
        set ::clock_tree_built 1
        read_sdc $sdc($mode)
        write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
    }
    spef {
        load_corner $corner
        load_parasitics $corner
    }
    liberty {
        # write_timing_model counts an input's driving cell into every arc,
        # clock ports included, so the view is written without them
        load_corner $corner
        load_parasitics $corner
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {}
        set ::clock_tree_built 1
        read_sdc $sdc(func)
        set lib $views_dir/${design}_$corner.lib
        write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $lib
        tidy_liberty $lib
        add_header $lib "/*" " */" "timing model of mode func at the $corner corner"
    }
}
