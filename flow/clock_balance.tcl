# ----------------------------------------------------------------------------
# clock_balance.tcl
# Early clock leaves delayed to their clock's target
# ----------------------------------------------------------------------------

proc register_clock_pins {} {
    return [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name == CLK"]
}

# Leaf nets by clock: dict clock -> dict net name -> list of pins
proc leaf_nets {} {
    set leaves [dict create]
    foreach pin [register_clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        set clock [get_property [lindex $clocks 0] full_name]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        dict lappend leaves $clock [$net getName] $pin
    }
    return $leaves
}

proc leaf_means {pins_by_net} {
    set means {}
    dict for {name pins} $pins_by_net {
        set sum 0.0
        set counted 0
        foreach pin $pins {
            set value [arrival $pin]
            if {$value ne ""} {
                set sum [expr {$sum + $value}]
                incr counted
            }
        }
        if {$counted} {
            lappend means [list $name [expr {$sum / $counted}] $counted]
        }
    }
    return $means
}

# The clock gate above a leaf net, through tree buffers, or ""
proc gate_above {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {gcp_} $master]} {
            return $cell
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return ""
        }
        set net [[pin_of $cell A] getNet]
    }
    return ""
}

# The value below which the given share of registers lies
proc weighted_percentile {means share} {
    set total 0
    foreach entry $means {
        incr total [lindex $entry 2]
    }
    set seen 0
    foreach entry [lsort -real -index 1 $means] {
        incr seen [lindex $entry 2]
        if {$seen >= $share * $total} {
            return [lindex $entry 1]
        }
    }
    return [lindex [lsort -real -index 1 $means] end 1]
}

# One round over every clock: early leaves get buffers of the balance
# step ahead of their driver, or ahead of their clock gate when all the
# gate's leaves are early, so that its enable check moves with its
# registers. The target of each clock is a percentile of its leaves,
# weighted by registers, taken in the first round of a session: one taken
# again in every round climbs as the early leaves arrive.
set balance_index 0
set balance_log {}

proc balance_leaves {round prefix} {
    global cts balance_target balance_index balance_log
    set block [ord::get_db_block]
    set inserted 0
    dict for {clock pins_by_net} [leaf_nets] {
        set means [leaf_means $pins_by_net]
        if {![info exists balance_target($clock)]} {
            set balance_target($clock) [weighted_percentile $means $cts(balance_percentile)]
        }
        set target $balance_target($clock)

        set gate_leaves [dict create]
        set deficits [dict create]
        foreach entry $means {
            lassign $entry name mean count
            dict set deficits $name [expr {$target - $cts(balance_tolerance_ns) - $mean}]
            set gate [gate_above [$block findNet $name]]
            if {$gate ne ""} {
                dict lappend gate_leaves [$gate getName] $name
            }
        }
        set done [dict create]
        dict for {gate names} $gate_leaves {
            set common [tcl::mathfunc::min {*}[lmap name $names {dict get $deficits $name}]]
            if {$common <= 0} {
                continue
            }
            set count [expr {max(1, int(0.67 * ($common + $cts(balance_tolerance_ns)) / $cts(balance_step_ns)))}]
            for {set k 0} {$k < $count} {incr k} {
                insert_buffer -buffer_cell $cts(balance_buffer) -load_pins [get_pins $gate/CLK] \
                    -buffer_name ${prefix}_$balance_index -net_name ${prefix}_net_$balance_index
                incr balance_index
                incr inserted
            }
            foreach name $names {
                dict set done $name 1
            }
        }

        set early 0
        foreach entry $means {
            lassign $entry name mean count
            set deficit [dict get $deficits $name]
            if {$deficit <= 0} {
                continue
            }
            incr early
            if {[dict exists $done $name]} {
                continue
            }
            set driver [driver_of [$block findNet $name]]
            if {$driver eq ""} {
                continue
            }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set input A
            } elseif {[regexp {gcp_} $master]} {
                set input CLK
            } else {
                continue
            }
            # Two thirds of the deficit a round, so that no leaf overshoots
            set count [expr {max(1, int(0.67 * ($deficit + $cts(balance_tolerance_ns)) / $cts(balance_step_ns)))}]
            for {set k 0} {$k < $count} {incr k} {
                insert_buffer -buffer_cell $cts(balance_buffer) \
                    -load_pins [get_pins [$cell getName]/$input] \
                    -buffer_name ${prefix}_$balance_index -net_name ${prefix}_net_$balance_index
                incr balance_index
                incr inserted
            }
        }
        lappend balance_log [format "round %d %-10s target %.3f ns, %d of %d leaves early" \
            $round $clock $target $early [llength $means]]
    }
    return $inserted
}

# ============================================================================
# TAP tree
# ============================================================================

proc mean_arrival {pins} {
    set sum 0.0
    set counted 0
    foreach pin $pins {
        set value [arrival $pin]
        if {$value ne ""} {
            set sum [expr {$sum + $value}]
            incr counted
        }
    }
    return [expr {$counted ? $sum / $counted : ""}]
}

# Registers of a clock that a port reaches or that reach a port, as the
# port budget counts them, the TAP's own aside
proc port_register_pins {clock} {
    set cells [concat \
        [get_fanout -from [all_inputs] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set pins {}
    foreach pin [get_pins -quiet -of_objects [unique_by_name $cells] -filter "name == CLK"] {
        if {[string match u_tap_controller.* [get_full_name $pin]]} {
            continue
        }
        foreach pin_clock [get_property $pin clocks] {
            if {[get_property $pin_clock name] eq $clock} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}

# The input pins of a net's loads (cts.tcl has its own net_loads, a count)
proc input_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Whether a clock net reaches a clock mux through its buffers, inverters
# and clock gates
proc reaches_clock_mux {net depth} {
    if {$depth > 80} {
        return 0
    }
    foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        if {[string match *clk_mux* [$inst getName]]} {
            return 1
        }
        foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"
                && ![[$inst getMaster] isSequential]
                && [reaches_clock_mux [$out getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Groups of load pins, one group a net, whose branches reach no clock mux:
# below a load that does, its own branches are searched
proc tap_only_loads {net depth} {
    set sets {}
    set here {}
    foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        if {[string match *clk_mux* [$inst getName]]} {
            continue
        }
        set out ""
        foreach candidate [$inst getITerms] {
            if {[$candidate getIoType] eq "OUTPUT" && [$candidate getNet] ne "NULL"} {
                set out [$candidate getNet]
            }
        }
        if {$out ne "" && ![[$inst getMaster] isSequential] && $depth < 80
            && [reaches_clock_mux $out [expr {$depth + 1}]]} {
            lappend sets {*}[tap_only_loads $out [expr {$depth + 1}]]
        } else {
            lappend here [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $here]} {
        lappend sets $here
    }
    return $sets
}

# Buffers ahead of the TAP's tree, on every load of the test clock port
# but the clock muxes, until the TAP's registers reach the mean of the
# port registers less the lag. Returns the buffers added.
proc balance_tap_tree {target_pins prefix} {
    global cts
    set tap_pins [get_pins -quiet -of_objects [get_cells -quiet u_tap_controller.*] -filter "name == CLK"]
    # The delay goes on the branches of tap_tck's tree that reach no
    # clock mux. The tree's root, the port's buffer and earlier delay
    # cells also feed the muxes, and a delay there moves the chain
    # registers with the TAP (run 14: the TAP 2.96 ns ahead in sign-off
    # after 19 delay cells ahead of the tree's root).
    set load_sets [tap_only_loads [[find_port $cts(tap_port)] getNet] 0]
    if {![llength $load_sets]} {
        error "balance_tap_tree: no branch of $cts(tap_port) that reaches the TAP without a clock mux"
    }
    set target [mean_arrival $target_pins]
    set added 0
    for {set round 0} {$round < 8} {incr round} {
        set tap_mean [mean_arrival $tap_pins]
        if {$tap_mean eq "" || $target eq ""} {
            break
        }
        set deficit [expr {$target - $cts(tap_lag_ns) - $tap_mean}]
        if {$deficit <= $cts(balance_tolerance_ns)} {
            break
        }
        # Delay cells for the bulk, buffers of the balance step for the rest
        if {$deficit > 3 * $cts(tap_delay_cell_ns)} {
            set cell $cts(delay_cell)
            set count [expr {int(0.67 * $deficit / $cts(tap_delay_cell_ns))}]
        } else {
            set cell $cts(balance_buffer)
            set count [expr {max(1, int(0.67 * $deficit / $cts(balance_step_ns)))}]
        }
        for {set k 0} {$k < $count} {incr k} {
            set load_sets [lmap loads $load_sets {
                insert_buffer -buffer_cell $cell -load_pins $loads \
                    -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
                incr added
                set loads
            }]
        }
        # On placement the new nets are estimated; on an extraction (the
        # ECO) the new nets carry their pins' load alone, since a new
        # estimate would replace the extraction
        if {![info exists ::tap_keep_parasitics] || !$::tap_keep_parasitics} {
            estimate_parasitics -placement
        }
    }
    puts [format "TAP registers at %s ns, port registers at %s ns, %d cells added" $tap_mean $target $added]
    return $added
}
