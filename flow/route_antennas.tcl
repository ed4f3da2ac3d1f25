# ----------------------------------------------------------------------------
# route_antennas.tcl
# Detailed routing with diode and buffer antenna repair
# ----------------------------------------------------------------------------

# Diode rounds first. A net still in violation after this many rounds is
# split by buffers along the way from its driver to the failing gate
# (run 72: bank 5's increment_q nets ran 476 um of Metal2 down the column
# gap to a scan flop, a ratio of 407 against 200, and the diodes that
# repair_antennas added were not joined to that Metal2 run in five rounds)
set route(antenna_split_round)  2
set route(antenna_split_cell)   sg13g2_buf_2
set route(antenna_split_ratio)  150.0
set route(antenna_split_pieces) 4

# Failing gate pins of a check_antennas report, with the worst ratio that
# each breaks
proc antenna_failures {report_file} {
    set failures [dict create]
    set pin ""
    set ratio 0.0
    set file [open $report_file r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*Net:} $line]} {
            set pin ""
        } elseif {[regexp {ratio:\s+([0-9.]+)} $line -> value] && ![string match *Required* $line]} {
            set ratio $value
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                close $file
                error "Antenna report $report_file: a violation with no pin before it"
            }
            if {![dict exists $failures $pin] || [dict get $failures $pin] < $ratio} {
                dict set failures $pin $ratio
            }
        }
    }
    close $file
    return $failures
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers in a row from the failing gate towards the driver, evenly
# spaced, so that no piece carries more than the split ratio. The nets
# that change lose their wires for the incremental route.
proc split_antenna_nets {report_file} {
    global route
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $route(antenna_split_cell)]
    set failures [antenna_failures $report_file]
    if {[dict size $failures] == 0} {
        error "Antenna report $report_file names no failing pin"
    }
    set_routing_layers -signal $route(min_layer)-$route(max_layer) \
        -clock $route(clock_min_layer)-$route(max_layer)
    foreach {layer adjustment} $route(adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set count 0
    set index 0
    dict for {name ratio} $failures {
        set cut [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            error "Antenna report $report_file: no instance for $name"
        }
        set sink [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        if {$sink eq "NULL" || [$sink getNet] eq "NULL"} {
            error "Antenna report $report_file: no connected pin $name"
        }
        set net [$sink getNet]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "Antenna split: net [$net getName] of $name has no driving cell"
        }
        set pieces [expr {min($route(antenna_split_pieces), int(ceil($ratio / $route(antenna_split_ratio))))}]
        lassign [inst_centre $inst] sink_x sink_y
        lassign [inst_centre $driver] driver_x driver_y
        set load $sink
        for {set piece 1} {$piece < $pieces} {incr piece} {
            set fraction [expr {double($piece) / $pieces}]
            set x [expr {round($sink_x + ($driver_x - $sink_x) * $fraction)}]
            set y [expr {round($sink_y + ($driver_y - $sink_y) * $fraction)}]
            # Names of earlier rounds are taken
            while {[$block findInst antenna_split_$index] ne "NULL" || [$block findNet antenna_split_net_$index] ne "NULL"} {
                incr index
            }
            set buffer [odb::dbInst_create $block $master antenna_split_$index]
            set piece_net [odb::dbNet_create $block antenna_split_net_$index]
            $piece_net setSigType SIGNAL
            $load disconnect
            $load connect $piece_net
            [$buffer findITerm X] connect $piece_net
            [$buffer findITerm A] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set load [$buffer findITerm A]
            incr count
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts [format "Antenna split: %s on %s, ratio %.1f, %d buffers" $name [$net getName] $ratio [expr {$pieces - 1}]]
    }
    detailed_placement
    connect_supplies
    global_route -end_incremental
    set_routing_layers -signal Metal1-$route(max_layer)
    return $count
}

proc route_with_antenna_repair {} {
    global route report_dir
    set_routing_layers -signal Metal1-$route(max_layer)
    detailed_route \
        -droute_end_iter $route(droute_passes) \
        -output_drc $report_dir/route_drc.rpt \
        -verbose 1
    for {set round 0} {1} {incr round} {
        set report $report_dir/antenna_$round.rpt
        set violations [check_antennas -report_file $report]
        puts "Antenna round $round: $violations nets in violation"
        if {$violations == 0} {
            break
        }
        # The routed database is kept for a look at the nets left
        if {$round == $route(antenna_rounds)} {
            set kept [file join [file dirname $report_dir] antenna_failed.odb]
            write_db $kept
            error "$violations nets still break an antenna rule after $round rounds, database in $kept"
        }
        # Clock and other non-signal nets keep the diode repair
        set split 0
        if {$round >= $route(antenna_split_round)} {
            if {[catch {split_antenna_nets $report} split]} {
                set kept [file join [file dirname $report_dir] antenna_failed.odb]
                write_db $kept
                error "Antenna round $round: $split, database in $kept"
            }
            puts "Antenna round $round: $split split buffers"
        }
        if {$split == 0} {
            repair_antennas $route(antenna_cell) -iterations $route(antenna_iterations) \
                -ratio_margin $route(antenna_margin)
            connect_supplies
        }
        detailed_route \
            -droute_end_iter $route(droute_passes) \
            -output_drc $report_dir/route_drc.rpt \
            -verbose 1
    }
}
