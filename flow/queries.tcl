# ----------------------------------------------------------------------------
# queries.tcl
# Database queries shared by the stages and checks
# ----------------------------------------------------------------------------

# Instance name as written in the RTL, without the netlist's escapes
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Macros of the kit's SRAM masters whose name matches a pattern
proc macros_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::macro_masters && [regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc all_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc is_flop {inst} {
    return [regexp $::scan(flop_pattern) [[$inst getMaster] getName]]
}

# Registers on the test clock's own tree, reached from its port through
# buffers and inverters only, never through a clock mux. These are the TAP
# and its registers.
proc tap_flops {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set found {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    # In the order of their names: the handles carry addresses
    set named [lsort -unique -index 0 [lmap inst $found {list [$inst getName] $inst}]]
    return [lmap entry $named {lindex $entry 1}]
}

# Ports by edge from the pin order file, buses expanded bit by bit
proc pin_order {path} {
    set order [dict create west {} north {} south {}]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign $line edge port
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                dict lappend order $edge "$bus\[$bit\]"
            }
        } else {
            dict lappend order $edge $port
        }
    }
    close $file
    return $order
}

# Clock pins of the SRAMs, as the timer's pins
proc macro_clock_pins {} {
    set pins {}
    foreach master $::macro_masters {
        set cells [get_cells -quiet -filter "ref_name == $master"]
        foreach name $::place(macro_clock_pins) {
            lappend pins {*}[get_pins -quiet -of_objects $cells -filter "name == $name"]
        }
    }
    if {[llength $pins] != [llength $::place(macro_clock_pins)] * [llength [all_macros]]} {
        error "Found [llength $pins] SRAM clock pins, not [llength $::place(macro_clock_pins)] for each of [llength [all_macros]] macros"
    }
    return $pins
}
