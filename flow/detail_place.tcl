# ----------------------------------------------------------------------------
# detail_place.tcl
# Tie cells, repair and legal placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/queries.tcl
set_thread_count $threads

read_db $build_dir/5_global_place.odb
source flow/corners.tcl
read_sdc $sdc(func)
source $platform/setRC.tcl
set_dont_use $synth(dont_use)

# The clock tree taps the SRAM clocks early, which the sign-off SDC leaves
# to the propagated tree. With ideal clocks the lead is set here, so that
# placed timing is judged as the tree will build it.
set_clock_latency -$place(macro_clock_lead) [macro_clock_pins]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# ============================================================================
# Tie cells
# ============================================================================

# Pins near each other, in groups of at most limit pins and span dbu of
# half perimeter. The longer side of the spread is halved, at a multiple
# of limit while the pins are more than limit, until every group fits.
proc tie_groups {loads limit span} {
    set count [llength $loads]
    if {$count <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $limit && $width + $height <= $span} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    if {$count > $limit} {
        set cut [expr {$limit * int(ceil($count / (2.0 * $limit)))}]
    } else {
        set cut [expr {$count / 2}]
    }
    return [concat [tie_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
                   [tie_groups [lrange $sorted $cut end] $limit $span]]
}

# Synthesis leaves one tie cell for each constant, mostly on the RESET_B
# pins of flops without a reset. Its pins are shared out among new tie
# cells, each at the centre of its group.
set tie_report {}
foreach tie [list $synth(tie_high) $synth(tie_low)] {
    lassign $tie master_name port
    set master [[ord::get_db] findMaster $master_name]
    set kind   [expr {$tie eq $synth(tie_high) ? "tie_high" : "tie_low"}]
    set loads  {}
    set before 0
    set kept   0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        incr before
        set net [[$inst findITerm $port] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [concat [centre [$iterm getInst]] $iterm]
                    $iterm disconnect
                }
            }
        }
        # Each constant port gets a tie cell and a net of its own. Ports that
        # share one net read as outputs driven against each other, and the
        # synthesized net carries the name of one of those ports.
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                $bterm disconnect
                set port_inst [odb::dbInst_create $block $master ${kind}_port_$kept]
                set port_net  [odb::dbNet_create $block ${kind}_port_net_$kept]
                [$port_inst findITerm $port] connect $port_net
                $bterm connect $port_net
                $port_inst setLocation {*}[$inst getLocation]
                $port_inst setPlacementStatus PLACED
                incr kept
            }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }

    set index  0
    set spread 0
    foreach group [tie_groups $loads $place(tie_fanout) [expr {round($place(tie_span) * $dbu)}]] {
        if {[llength $group] == 0} {
            continue
        }
        set xs [lmap load $group {lindex $load 0}]
        set ys [lmap load $group {lindex $load 1}]
        lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] x0 x1
        lassign [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] y0 y1
        set spread [expr {max($spread, $x1 - $x0 + $y1 - $y0)}]

        set inst [odb::dbInst_create $block $master ${kind}_$index]
        set net  [odb::dbNet_create $block ${kind}_net_$index]
        [$inst findITerm $port] connect $net
        foreach load $group {
            [lindex $load 2] connect $net
        }
        $inst setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {($y0 + $y1 - [$master getHeight]) / 2}]
        $inst setPlacementStatus PLACED
        incr index
    }
    lappend tie_report [format "%-14s %6d before  %6d after (%d kept for ports)  %6d pins  widest group %s um" \
        $master_name $before [expr {$index + $kept}] $kept [llength $loads] [microns $spread]]
}
foreach line $tie_report {
    puts $line
}

# ============================================================================
# Repair
# ============================================================================

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Buffering by repair_timing strung chains of rebuffer cells on the bank
# read-modify-write paths and then failed on them, so setup is repaired
# here by sizing and pin swaps only. Hold is repaired after the clock tree.
repair_timing -setup -sequence [join $place(repair_moves) ,] \
    -setup_margin $place(setup_margin) -max_passes $place(repair_passes)

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

# The slow corner sets every setup path, so the summary's worst figures are
# the slow corner's
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count $place(report_paths) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $report_dir/place_setup.rpt
report_checks -scenes slow -path_delay max -group_path_count $place(report_paths) \
    -format end > $report_dir/place_summary.rpt
report_worst_slack -max -digits 3 >> $report_dir/place_summary.rpt
report_tns -max -digits 3 >> $report_dir/place_summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/place_summary.rpt
report_tns -min -digits 3 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_summary.rpt
tee -quiet -file $report_dir/place_cells.rpt {report_cell_usage -verbose}

# Cells of a path from its start to its end, both left out
proc path_cells {path_end} {
    set start [get_property $path_end startpoint]
    set start_cell ""
    if {![$start is_top_level_port]} {
        set start_cell [sta::sta_to_db_inst [$start instance]]
    }
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[$pin is_top_level_port]} {
            break
        }
        set cell [sta::sta_to_db_inst [$pin instance]]
        if {$cell eq $start_cell} {
            break
        }
        if {$cell ni $cells} {
            lappend cells $cell
        }
    }
    return [lreverse $cells]
}

# Worst paths of every group together, each with its logic levels
set worst [lrange [find_timing_paths -path_delay max -sort_by_slack \
    -group_path_count $place(report_paths) -endpoint_path_count 1] 0 [expr {$place(report_paths) - 1}]]
set report [open $report_dir/place_worst_paths.rpt w]
puts $report [format "%-8s %-9s %6s %6s  %s" Slack Group Levels Buffers "Start -> end"]
foreach path_end $worst {
    set cells   [path_cells $path_end]
    set buffers [llength [lsearch -all -regexp [lmap cell $cells {[$cell getMaster] getName}] {^sg13g2_buf_}]]
    puts $report [format "%8.3f %-9s %6d %6d  %s -> %s" [get_property $path_end slack] \
        [get_name [get_property $path_end endpoint_clock]] [llength $cells] $buffers \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report

# A bank's A_DOUT runs through the saturating add into its own A_DIN in
# one cycle, so every cell on the way must stand at the bank's pin edge
set report [open $report_dir/place_bank_rmw.rpt w]
puts $report [format "%-30s %-3s %6s %6s %9s %9s %9s" Bank Orient Paths Cells "Slack ns" "Mean um" "Max um"]
foreach inst [macros_matching {^g_bank\[}] {
    set name    [plain_name $inst]
    set pattern [string map {\[ \\\[ \] \\\]} $name]
    set box     [$inst getBBox]
    set paths   [find_timing_paths -path_delay max -from [get_pins $pattern/A_CLK] \
        -to [get_pins $pattern/A_DIN*] -group_path_count 64 -endpoint_path_count 1]
    set cells {}
    foreach path_end $paths {
        foreach cell [path_cells $path_end] {
            dict set cells $cell 1
        }
    }
    set distances {}
    foreach cell [dict keys $cells] {
        set cell_box [$cell getBBox]
        if {[$inst getOrient] eq "R0"} {
            set away [expr {[$box yMin] - [$cell_box yMax]}]
        } else {
            set away [expr {[$cell_box yMin] - [$box yMax]}]
        }
        set aside [expr {max(0, [$box xMin] - [$cell_box xMax], [$cell_box xMin] - [$box xMax])}]
        lappend distances [expr {max($away, 0) + $aside}]
    }
    set slack [tcl::mathfunc::min {*}[lmap path_end $paths {get_property $path_end slack}]]
    set mean  [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0}]
    set most  [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
    puts $report [format "%-30s %-3s %6d %6d %9.3f %9s %9s" $name [$inst getOrient] [llength $paths] \
        [dict size $cells] $slack [microns $mean] [microns $most]]
}
close $report

set report [open $report_dir/place_ties.rpt w]
puts $report [join $tie_report \n]
close $report

write_db $build_dir/6_placed.odb
