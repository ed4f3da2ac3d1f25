# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks, macros and scan flops
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/queries.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
source flow/corners.tcl
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Netlist clean-up
# ============================================================================

# ABC's buffers go. Placement repair buffers again on real wire lengths.
set synthesized [llength [$block getInsts]]
remove_buffers
set removed     [expr {$synthesized - [llength [$block getInsts]]}]

set logic_cells 0
set tie_cells   0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [list [lindex $synth(tie_high) 0] [lindex $synth(tie_low) 0]]} {
        incr tie_cells
    } elseif {![[$inst getMaster] isBlock]} {
        incr logic_cells
    }
}

# ============================================================================
# Scan replacement
# ============================================================================

# This runs ahead of the grid because scan_replace crashes on this kit once
# the grid exists. The TAP registers are held by dont_touch so they stay
# plain flops.
set tap_registers [tap_flops $scan(tap_clock)]
foreach inst $tap_registers {
    $inst setDoNotTouch 1
}
scan_replace
foreach inst $tap_registers {
    $inst setDoNotTouch 0
}
puts "Scan replacement left [llength $tap_registers] TAP registers as plain flops"

# Every scan enable joins scan_en. Each scan input loops back from its own Q
# until the chains are stitched, so that no scan pin is left floating.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set input  [$inst findITerm SCD]
    if {![is_flop $inst] || $enable eq "NULL"} {
        continue
    }
    $enable connect $scan_enable
    $input connect [[$inst findITerm Q] getNet]
}

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set measured_area $cell_area
if {$floorplan(cell_area_um2) ni {measured frozen}} {
    set cell_area $floorplan(cell_area_um2)
}

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set core_site [$lib findSite $site]
    }
}
set site_width  [expr {double([$core_site getWidth]) / $dbu}]
set row_height  [expr {double([$core_site getHeight]) / $dbu}]

set core_area   [expr {($macro_area + $cell_area) / $floorplan(utilization)}]
set core_height [expr {sqrt($core_area / $floorplan(aspect))}]
set core_width  [expr {$core_height * $floorplan(aspect)}]
# A core width in steps of five sites (2.4 um), with side margins of 12 um,
# puts the feed taps at tenths of the die width on the manufacturing grid
set width_step  [expr {5 * $site_width}]
set core_width  [expr {round($core_width / $width_step) * $width_step}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# The outline at freeze replaces the derived one; the derivation is still
# printed, to show how far the netlist has moved from it
set derived_core [format "%.2f x %.2f" $core_width $core_height]
if {$floorplan(cell_area_um2) eq "frozen"} {
    lassign $floorplan(core_size) core_width core_height
    set core_area [expr {$core_width * $core_height}]
}

lassign $floorplan(die_margin) margin_x margin_y
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set derivation [list \
    [format "Cells synthesized   %12d (%d buffers removed)" $synthesized $removed] \
    [format "Logic cells         %12d (without buffers, %d tie cells and the macros)" $logic_cells $tie_cells] \
    [format "Macro area          %12.0f um2 (%d macros)" $macro_area [llength [all_macros]]] \
    [format "Cell area measured  %12.0f um2 (after scan replacement)" $measured_area] \
    [format "Cell area used      %12.0f um2" $cell_area] \
    [format "Core area           %12.0f um2 (target utilization %.2f)" $core_area $floorplan(utilization)] \
    [format "Core                %8.2f x %.2f um (%.1f:1, rows of %.2f um)" $core_width $core_height $floorplan(aspect) $row_height] \
    [format "Die                 %8.2f x %.2f um" $die_width $die_height] \
    [format "Outline             %s (derived core %s um)" $floorplan(cell_area_um2) $derived_core] \
    [format "Utilization         %12.2f%% of the core by the measured cells" \
        [expr {100.0 * ($macro_area + $measured_area) / ($core_width * $core_height)}]]]
if {$floorplan(cell_area_um2) eq "frozen"
    && (abs($die_width - [lindex $floorplan(die_size) 0]) > 0.001
        || abs($die_height - [lindex $floorplan(die_size) 1]) > 0.001)} {
    error "the frozen core and margins give a die of $die_width x $die_height um, not $floorplan(die_size)"
}
foreach line $derivation {
    puts $line
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site

# ============================================================================
# Tracks
# ============================================================================

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $floorplan(track_x) -y_offset 0 -y_pitch $floorplan(track_y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ============================================================================
# Macros
# ============================================================================

set core     [$block getCoreArea]
set core_x0  [$core xMin]
set core_y0  [$core yMin]
set core_x1  [$core xMax]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu  [expr {round($row_height * $dbu)}]
set macro_width  [[[lindex [all_macros] 0] getMaster] getWidth]

# Column B stands against the east edge, column A one column gap west of it
set x_b [expr {$core_x0 + (($core_x1 - $macro_width - $core_x0) / $site_dbu) * $site_dbu}]
set x_a [expr {$core_x0 + (($x_b - round($floorplan(column_gap) * $dbu) - $macro_width - $core_x0) / $site_dbu) * $site_dbu}]

set back_gaps {}
set placement_report {}
foreach {column x} [list $floorplan(column_a) $x_a $floorplan(column_b) $x_b] {
    set top       $core_y0
    set below     ""
    foreach entry $column {
        lassign $entry pattern orient
        set found [macros_matching $pattern]
        if {[llength $found] != 1} {
            error "Macro pattern '$pattern' matches [llength $found] instances, not one"
        }
        set inst [lindex $found 0]

        # Pin edges that face each other get a channel, backs a gap
        set y $core_y0
        if {$below eq "MX" && $orient eq "R0"} {
            set y [expr {$top + round($floorplan(channel) * $dbu)}]
        } elseif {$below eq "R0" && $orient eq "MX"} {
            set y [expr {$top + round($floorplan(back_gap) * $dbu)}]
        } elseif {$below ne ""} {
            error "Macro '[plain_name $inst]' in $orient above one in $below faces neither a channel nor a back"
        }
        set y [expr {$core_y0 + (($y - $core_y0 + $row_dbu - 1) / $row_dbu) * $row_dbu}]
        if {$below eq "R0"} {
            lappend back_gaps [list $x $top [expr {$x + $macro_width}] $y]
        }

        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set top   [[$inst getBBox] yMax]
        set below $orient
        if {$top > [$core yMax]} {
            error "Macro [plain_name $inst] reaches [expr {double($top - $core_y0) / $dbu}] um, above the core's [format %.2f $core_height] um"
        }
        lappend placement_report [format "%-36s %-3s x %8.2f  y %8.2f to %8.2f" \
            [plain_name $inst] $orient [expr {double($x - $core_x0) / $dbu}] \
            [expr {double($y - $core_y0) / $dbu}] [expr {double($top - $core_y0) / $dbu}]]
    }
}
foreach line $placement_report {
    puts $line
}

# ============================================================================
# Rows
# ============================================================================

lassign $floorplan(macro_halo) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $floorplan(row_min_width)

# Back-to-back gaps keep no site at all. A spare group there would lie too
# far from the rows it serves.
foreach gap $back_gaps {
    lassign $gap gap_x0 gap_y0 gap_x1 gap_y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $gap_y0 || [$box yMin] >= $gap_y1 || [$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} {
            continue
        }
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set west   [expr {($gap_x0 - [$box xMin]) / $site_dbu}]
        set east_x [expr {[$box xMin] + (($gap_x1 - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        set east   [expr {([$box xMax] - $east_x) / $site_dbu}]
        set y      [$box yMin]
        set min_sites [expr {int(ceil($floorplan(row_min_width) / $site_width))}]
        odb::dbRow_destroy $row
        if {$west >= $min_sites} {
            odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west $site_dbu
        }
        if {$east >= $min_sites} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $site_dbu
        }
    }
}

# ============================================================================
# Reports
# ============================================================================

set report [open $report_dir/floorplan.txt w]
puts $report [join $derivation \n]
puts $report ""
puts $report [join $placement_report \n]
close $report

write_db $build_dir/2_floorplan.odb
