# ----------------------------------------------------------------------------
# final.tcl
# Filler cells and the final database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
source flow/settings_post.tcl
source flow/settings_fix.tcl
set_thread_count $threads

# The closing ECO's shift session (eco_fix.tcl)
read_db $checkpoint(fix)

# Plain fill only. Decap cells at this stage break the kit's M1.b spacing,
# so they went in before routing.
filler_placement $fill(cells)
connect_supplies
check_placement -verbose

# ============================================================================
# Overlapping grid vias
# ============================================================================

# Where two supply shapes of one net on one layer overlap under a strap
# of the layer above, the grid puts a via array on each, and the two
# cut arrays overlap off each other's grid (run 74: 17-cut and 23-cut
# TopVia1 arrays beside the west SRAM column, 0.105 um apart, which
# the kit's deck failed as TV1.a and TV1.b). Of two overlapping arrays
# on one cut layer and net, the one with fewer cuts goes; the shapes
# that it joined still overlap each other and the other array.
proc via_cut_box {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        return ""
    }
    set params [$via getViaParams]
    set rows [$params getNumCutRows]
    set cols [$params getNumCutCols]
    set width  [expr {$cols * [$params getXCutSize] + ($cols - 1) * [$params getXCutSpacing]}]
    set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
    lassign [$box getViaXY] x y
    set x0 [expr {$x - $width / 2}]
    set y0 [expr {$y - $height / 2}]
    return [list [[$params getCutLayer] getName] [expr {$rows * $cols}] \
        $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

set removed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set cuts {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set cut [via_cut_box $box]
                if {$cut ne ""} {
                    lappend cuts [list $box {*}$cut]
                }
            }
        }
    }
    # Buckets of 50 um by the lower edge, each via also in the bucket of
    # its upper edge
    set buckets [dict create]
    foreach entry $cuts {
        lassign $entry box layer count x0 y0 x1 y1
        foreach key [lsort -unique [list [expr {$y0 / 50000}] [expr {$y1 / 50000}]]] {
            dict lappend buckets $layer,$key $entry
        }
    }
    set gone [dict create]
    dict for {key entries} $buckets {
        set sorted [lsort -integer -index 3 $entries]
        for {set i 0} {$i < [llength $sorted]} {incr i} {
            lassign [lindex $sorted $i] a - count_a ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
                lassign [lindex $sorted $j] b - count_b bx0 by0 bx1 by1
                if {$bx0 >= $ax1} {
                    break
                }
                if {$by0 >= $ay1 || $ay0 >= $by1} {
                    continue
                }
                set loser [expr {$count_a < $count_b ? $a : $b}]
                dict set gone $loser 1
            }
        }
    }
    foreach box [dict keys $gone] {
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts "Overlapping grid vias removed: $removed"

write_db  $checkpoint(final)
write_def $checkpoint(def)
