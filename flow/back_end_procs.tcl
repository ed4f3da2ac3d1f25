# ----------------------------------------------------------------------------
# back_end_procs.tcl
# Netlist edits shared by the back-end stages
# ----------------------------------------------------------------------------

# ============================================================================
# Parasitics
# ============================================================================

# set_wire_rc without -corner leaves every scene at zero wire capacitance in
# this OpenROAD, so the kit's values are applied to each scene by name.
proc wire_rc_every_scene {} {
    foreach scene [sta::scenes] {
        foreach line [kit_rc_lines set_wire_rc] {
            eval $line -corner $scene
        }
    }
}

# The kit's estimates, with the wire capacitance scaled to what extraction
# of a routed database read
proc kit_rc_lines {command} {
    set lines {}
    foreach line [split [exec cat $::platform/setRC.tcl] \n] {
        if {![regexp "^\\s*$command\\s" $line]} {
            continue
        }
        if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
            set line $head[expr {$value * $::route(estimate_cap_scale)}]$tail
        }
        lappend lines $line
    }
    return $lines
}

# ============================================================================
# Database queries
# ============================================================================

proc pin_of {inst name} {
    return [$inst findITerm $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Bus bits may carry escaped brackets in the database
proc find_port {name} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string map {\\ ""} [$bterm getName]] eq $name} {
            return $bterm
        }
    }
    error "No port $name"
}

proc port_centre {name} {
    set box [[find_port $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# ============================================================================
# Database edits
# ============================================================================

# New cells are centred on the point given and legalized later
proc new_cell {master_name name x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "No cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# ============================================================================
# Modes and corners
# ============================================================================

# One mode a session, at the slow and fast corners. The port budgets of the
# SDC measure the clock tree as the file is read, so the parasitics come
# first: from placement, or from a SPEF given.
proc load_mode {mode {spef ""}} {
    uplevel #0 source flow/corners.tcl
    wire_rc_every_scene
    foreach line [kit_rc_lines set_layer_rc] {
        eval $line
    }
    set ::clock_tree_built 1
    if {$spef eq ""} {
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
    read_sdc $::sdc($mode)
    set ::mode $mode
}

# Worst slack and total negative slack of every scene, one line each
proc report_scenes {file} {
    set out [open $file w]
    puts $out [format "%-12s %10s %12s %10s %12s" Scene "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
    foreach scene [sta::scenes] {
        set setup [sta::worst_slack_scene $scene max]
        set hold  [sta::worst_slack_scene $scene min]
        set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
        set hold_tns  [sta::total_negative_slack_scene_cmd $scene min]
        puts $out [format "%-12s %10.3f %12.3f %10.3f %12.3f" ${::mode}_$scene \
            [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] \
            [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
    }
    close $out
    puts [exec cat $file]
}

# global_connect skips dont_touch cells, which the spares are
proc connect_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

# ============================================================================
# Clock arrivals
# ============================================================================

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return ""
    }
    return $value
}

# Timer objects once each, in the order of their names. Their handles
# carry addresses, whose order changes from one session to the next: a
# plain lsort -unique made the tree stage differ between runs of the same
# inputs (the SRAM taps start from the first register of this list).
proc unique_by_name {objects} {
    set named [lsort -unique -index 0 [lmap object $objects {list [get_full_name $object] $object}]]
    return [lmap entry $named {lindex $entry 1}]
}

# Registers on the functional pins of the macro, on both sides. The BIST
# registers stand elsewhere and do not count.
proc macro_flops {inst} {
    set name [$inst getName]
    set inputs  [get_pins -quiet $name/A_* -filter "direction == input"]
    set inputs  [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */A_BIST*]
    set outputs [get_pins -quiet $name/A_DOUT*]
    set cells [concat \
        [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells] \
        [get_fanout -from $outputs -endpoints_only -only_cells]]
    set clock_pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                lappend clock_pins $pin
            }
        }
    }
    return [unique_by_name $clock_pins]
}

# ============================================================================
# Names
# ============================================================================

# Ports whose name another net carries: a netlist writer names a net after
# the port it is on, so such a net reads as the port (run 04: a shared tie
# net named scan_out[0])
proc misnamed_port_nets {block} {
    set misnamed {}
    foreach bterm [$block getBTerms] {
        set net [$block findNet [$bterm getName]]
        if {$net ne "NULL" && [$bterm getNet] ne $net} {
            lappend misnamed [$bterm getName]
        }
    }
    return $misnamed
}
