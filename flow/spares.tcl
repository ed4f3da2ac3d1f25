# ----------------------------------------------------------------------------
# spares.tcl
# Spare gate groups on a grid over the core
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

read_db $checkpoint(scan)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch [expr {round($spare(pitch) * $dbu)}]

# ============================================================================
# Free row segments
# ============================================================================

# Rows that the floorplan cut around macros are what a group may stand on
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc nearest_site {x y} {
    set best ""
    set best_distance 1e18
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        set inset [expr {min(20 * $::dbu, ($x1 - $x0) / 2)}]
        set px [expr {min(max($x, $x0 + $inset), $x1 - $inset)}]
        set py [expr {($y0 + $y1) / 2}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

# ============================================================================
# Group locations
# ============================================================================

# A regular grid, each point moved onto the nearest row. Sites that are
# then still too far, such as those beside a macro, get a group of their own.
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines   [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x  [expr {double([$core dx]) / $columns}]
set step_y  [expr {double([$core dy]) / $lines}]
set points {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set x [expr {round([$core xMin] + ($i + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
        lappend points [nearest_site $x $y]
    }
}

# Sites are sampled every 20 um along each row, so the reach is cut by
# half a sample step and half a row.
set sample [expr {round(20.0 * $dbu)}]
set reach  [expr {($spare(reach) - 10.0 - 2.0) * $dbu}]
foreach row $rows {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {$x <= $x1} {incr x $sample} {
        set covered 0
        foreach point $points {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend points [nearest_site $x $y]
        }
    }
}

# ============================================================================
# Groups
# ============================================================================

# Spare clock inputs stay tied except on the flops, which join the core
# clock so that they are timed like any register and get a tree branch.
set core_clock [[pin_of [$block findInst $scan(core_root).u_cell] X] getNet]
set group_index 0
foreach point $points {
    lassign $point x y
    set prefix spare_${group_index}
    set tie_index 0
    set tie_loads $fanout_limit
    set high [new_cell sg13g2_tiehi ${prefix}_tie_high $x $y]
    set high_net [new_net ${prefix}_high]
    [pin_of $high L_HI] connect $high_net
    $high setDoNotTouch 1

    foreach {role master} $spare(group) {
        set inst [new_cell $master ${prefix}_$role $x $y]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK" && [string match flop* $role]} {
                $iterm connect $core_clock
                continue
            }
            if {$pin eq "RESET_B"} {
                $iterm connect $high_net
                continue
            }
            if {$tie_loads >= $fanout_limit} {
                set low [new_cell sg13g2_tielo ${prefix}_tie_low_$tie_index $x $y]
                set low_net [new_net ${prefix}_low_$tie_index]
                [pin_of $low L_LO] connect $low_net
                $low setDoNotTouch 1
                set tie_loads 0
                incr tie_index
            }
            $iterm connect $low_net
            incr tie_loads
        }
        if {![string match flop* $role]} {
            $inst setDoNotTouch 1
        }
    }
    incr group_index
}
puts "Spare groups: $group_index at a pitch of $spare(pitch) um"

# ============================================================================
# Legalize and save
# ============================================================================

detailed_placement
connect_supplies
check_placement -verbose
write_db $checkpoint(spares)
