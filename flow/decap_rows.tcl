# ----------------------------------------------------------------------------
# decap_rows.tcl
# Decap cells topped up in every row
# ----------------------------------------------------------------------------

# Sourced on an open block by decap.tcl, eco_route.tcl and eco_fix.tcl.
# Decap already in a row counts towards its share, and new cells are named
# ${decap_prefix}_N. With decap_force 0 a row without room for its share
# is only reported, since forcing one legalizes the whole placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
if {![info exists decap_prefix]} {
    set decap_prefix decap
}
if {![info exists decap_force]} {
    set decap_force 1
}

# ============================================================================
# Occupied spans by row
# ============================================================================

set site_width 0
set row_height 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

set spans [dict create]
set logic_spans [dict create]
set decap_spans [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    if {[$master getName] in $decap(cells)} {
        dict lappend decap_spans [$box yMin] [list [$box xMin] [$box xMax]]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        dict lappend logic_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Hard placement blockages (the channel mouths) count as occupied
set blocked [dict create]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach row $rows {
        lassign $row y
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            dict lappend spans $y [list [$box xMin] [$box xMax]]
            dict lappend blocked $y [list [$box xMin] [$box xMax]]
        }
    }
}

# Rows cut by macros share their y, so cells are counted by x as well
proc span_width {spans y x0 x1} {
    set width 0
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            lassign $span a b
            if {$a >= $x0 && $a < $x1} {
                incr width [expr {$b - $a}]
            }
        }
    }
    return $width
}

# ============================================================================
# Insertion
# ============================================================================

set masters {}
foreach name $decap(cells) {
    lappend masters [$db findMaster $name]
}
set smallest [lindex $masters end]

# Each row gets its share spread along its length. A decap goes into the
# next gap once the row falls behind a share that grows with x. A second
# pass without that limit takes any gap left.
proc fill_row {y x0 x1 orient need placed spread} {
    global spans masters site_width block added decap_prefix
    set occupied {}
    if {[dict exists $spans $y]} {
        foreach span [lsort -integer -index 0 [dict get $spans $y]] {
            lassign $span a b
            if {$b > $x0 && $a < $x1} {
                lappend occupied $span
            }
        }
    }
    lappend occupied [list $x1 $x1]

    set cursor $x0
    foreach span $occupied {
        lassign $span a b
        set gap_end [expr {min($a, $x1)}]
        while {$placed < $need} {
            set start [expr {$x0 + (($cursor - $x0 + $site_width - 1) / $site_width) * $site_width}]
            set share [expr {$need * double($gap_end - $x0) / ($x1 - $x0)}]
            if {$spread && $placed >= $share} {
                break
            }
            set fitted ""
            foreach master $masters {
                if {$start + [$master getWidth] <= $gap_end} {
                    set fitted $master
                    break
                }
            }
            if {$fitted eq ""} {
                break
            }
            set inst [odb::dbInst_create $block $fitted ${decap_prefix}_$added]
            $inst setOrient $orient
            $inst setLocation $start $y
            $inst setPlacementStatus PLACED
            set cursor [expr {$start + [$fitted getWidth]}]
            dict lappend spans $y [list $start $cursor]
            incr placed [$fitted getWidth]
            incr added
        }
        set cursor [expr {max($cursor, $b)}]
    }
    return $placed
}

# A row without room for its share gets the rest at even steps over its
# cells, held FIRM so that legalization moves the logic aside instead.
proc force_row {y x0 x1 orient need placed} {
    global masters site_width block added decap_prefix blocked
    set master [lindex $masters end]
    set count [expr {int(ceil(double($need - $placed) / [$master getWidth]))}]
    set step [expr {($x1 - $x0) / ($count + 1)}]
    set forced {}
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + (($i * $step) / $site_width) * $site_width}]
        if {[dict exists $blocked $y]} {
            foreach span [dict get $blocked $y] {
                lassign $span a b
                if {$x + [$master getWidth] > $a && $x < $b} {
                    set x [expr {$x0 + (($b - $x0 + $site_width - 1) / $site_width) * $site_width}]
                }
            }
        }
        if {$x + [$master getWidth] > $x1} {
            continue
        }
        set inst [odb::dbInst_create $block $master ${decap_prefix}_$added]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend forced $inst
        incr added
    }
    return $forced
}

set added 0
set forced {}
foreach row $rows {
    lassign $row y x0 x1 orient
    set need [expr {[span_width $logic_spans $y $x0 $x1] * $decap(share)}]
    if {$need <= 0} {
        continue
    }
    set placed [span_width $decap_spans $y $x0 $x1]
    if {$placed >= $need} {
        continue
    }
    set placed [fill_row $y $x0 $x1 $orient $need $placed 1]
    set placed [fill_row $y $x0 $x1 $orient $need $placed 0]
    if {$placed < $need && $decap_force} {
        lappend forced {*}[force_row $y $x0 $x1 $orient $need $placed]
    } elseif {$placed < $need} {
        puts [format "Decap short in the row at y %.2f um from x %.2f um: %.1f%% of its share" \
            [expr {double($y) / $dbu}] [expr {double($x0) / $dbu}] [expr {100.0 * $placed / $need}]]
    }
}
if {[llength $forced]} {
    detailed_placement
    foreach inst $forced {
        $inst setPlacementStatus PLACED
    }
}
puts "Decap cells added: $added, [llength $forced] of them in rows that were full"

# Later legalizations (repair at global route, antenna diodes, the ECO)
# must not move a decap out of its row: in run 04 two rows fell to 3.8%
# and 4.8% after antenna repair. The share is set above the 5% check for
# the cells that those stages add to a row.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap(cells)} {
        $inst setPlacementStatus FIRM
    }
}

