# ----------------------------------------------------------------------------
# check_layout.tcl
# Final layout against the back-end targets
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/queries.tcl
source flow/back_end_procs.tcl
source flow/sram_diodes.tcl

set check_db   [setting_from_env WRANGEL_CHECK_DB $checkpoint(final)]
set corner     [setting_from_env WRANGEL_CORNER slow]
set_thread_count $threads
read_db $check_db

# A file of deliberate faults, applied before the checks, shows that they
# can fail
set faults [setting_from_env WRANGEL_CHECK_FAULTS ""]
if {$faults ne ""} {
    puts "Applying the faults in $faults"
    source $faults
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0

proc check {item ok text} {
    if {$ok} {
        puts "pass $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

proc physical_only {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [$master getType] eq "CORE_ANTENNACELL"}]
}

# ============================================================================
# Utilization
# ============================================================================

# Cells and macros over the core, fill, decap and diodes aside
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {100.0 * $used / [$core area]}]
check utilization [expr {$utilization <= $layout_check(max_utilization)}] \
    [format "%.2f%% of the core, at most %.0f%%" $utilization $layout_check(max_utilization)]

# ============================================================================
# Decap in every row
# ============================================================================

set row_spans {}
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set span [list [$box yMin] [$box xMin] [$box xMax]]
    lappend row_spans $span
    dict lappend rows_at [$box yMin] $span
}
set logic [dict create]
set decap_width [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" && [$master getName] ni $decap(cells)} {
        continue
    }
    set box [$inst getBBox]
    set key ""
    if {[dict exists $rows_at [$box yMin]]} {
        foreach span [dict get $rows_at [$box yMin]] {
            lassign $span y x0 x1
            if {[$box xMin] >= $x0 && [$box xMin] < $x1} {
                set key $span
                break
            }
        }
    }
    if {$key eq ""} {
        continue
    }
    if {[$master getName] in $decap(cells)} {
        dict incr decap_width $key [$box getDX]
    } else {
        dict incr logic $key [$box getDX]
    }
}
set short {}
set least 1.0
foreach span $row_spans {
    if {![dict exists $logic $span]} {
        continue
    }
    set share [expr {[dict exists $decap_width $span] ? double([dict get $decap_width $span]) / [dict get $logic $span] : 0.0}]
    set least [expr {min($least, $share)}]
    if {$share < $layout_check(min_decap_share)} {
        lappend short [list $share [format "y %.2f x %.2f (%.1f%%)" \
            [expr {double([lindex $span 0]) / $dbu}] [expr {double([lindex $span 1]) / $dbu}] [expr {100 * $share}]]]
    }
}
set short [lmap row [lsort -real -index 0 $short] {lindex $row 1}]
check decap [expr {[llength $short] == 0}] \
    [format "least decap share %.1f%% of a row's cell width, at least %.0f%%, %d rows short %s" \
        [expr {100 * $least}] [expr {100 * $layout_check(min_decap_share)}] [llength $short] [join [lrange $short 0 3] ", "]]

# ============================================================================
# Spare groups
# ============================================================================

# Each group is taken at the centre of its cells
set groups [dict create]
set group_masters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
        lassign [centre $inst] x y
        dict lappend groups $group [list $x $y]
        dict lappend group_masters $group [[$inst getMaster] getName]
    }
}
set points {}
set complete 0
dict for {group cells} $groups {
    set masters [dict get $group_masters $group]
    if {[llength [lsearch -all -inline -not -glob $masters sg13g2_tie*]] == [llength $spare(group)] / 2} {
        incr complete
    }
    set sum_x 0
    set sum_y 0
    foreach cell $cells {
        incr sum_x [lindex $cell 0]
        incr sum_y [lindex $cell 1]
    }
    lappend points [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
check spare_groups [expr {$complete == [dict size $groups] && $complete > 0}] \
    "$complete complete spare groups of [dict size $groups]"

proc nearest_group {x y} {
    set nearest 1e18
    foreach point $::points {
        set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    return $nearest
}

# Site centres along every row, first each 10 um and then site by site
# around any sample within half a step of the worst. The distance changes
# no faster than the position, so the finer pass finds the true worst site.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {10 * $dbu}]
set samples {}
foreach span $row_spans {
    lassign $span y x0 x1
    set y [expr {$y + $site_height / 2}]
    for {set x [expr {$x0 + $site_width / 2}]} {$x < $x1} {incr x $step} {
        lappend samples [list $x $y [nearest_group $x $y] $x0 $x1]
    }
    set x [expr {$x1 - $site_width / 2}]
    lappend samples [list $x $y [nearest_group $x $y] $x0 $x1]
}
set coarse [tcl::mathfunc::max 0.0 {*}[lmap sample $samples {lindex $sample 2}]]
set farthest 0.0
set where ""
foreach sample $samples {
    lassign $sample centre_x y distance x0 x1
    if {$distance < $coarse - $step / 2} {
        continue
    }
    set first [expr {$x0 + $site_width / 2 + max(0, ($centre_x - $step / 2 - $x0) / $site_width) * $site_width}]
    set last  [expr {min($x1 - $site_width / 2, $centre_x + $step / 2)}]
    for {set x $first} {$x <= $last} {incr x $site_width} {
        set distance [nearest_group $x $y]
        if {$distance > $farthest} {
            set farthest $distance
            set where [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
set farthest [expr {$farthest / $dbu}]
check spare_distance [expr {$farthest <= $spare(reach)}] \
    [format "greatest distance from a site to a spare group %.1f um at %s, at most %.0f um" \
        $farthest $where $spare(reach)]

# ============================================================================
# Pins
# ============================================================================

set order [pin_order $pins(order_file)]
set listed [concat {*}[dict values $order]]
set signals 0
set unlisted {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    if {[plain_name $bterm] ni $listed} {
        lappend unlisted [plain_name $bterm]
    }
}
check pin_list [expr {[llength $unlisted] == 0}] \
    "[llength $unlisted] of $signals signal ports missing from $pins(order_file) [lrange $unlisted 0 3]"

dict for {edge ports} $order {
    set off {}
    set along {}
    foreach port $ports {
        set box [[find_port $port] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $edge {
            west  { set ok [expr {[$box xMin] == [$die xMin]}]; lappend along $y }
            north { set ok [expr {[$box yMax] == [$die yMax]}]; lappend along $x }
            south { set ok [expr {[$box yMin] == [$die yMin]}]; lappend along $x }
        }
        if {!$ok} {
            lappend off $port
        }
    }
    check pin_side [expr {[llength $off] == 0}] \
        "[llength $off] of [llength $ports] $edge pins off their edge [lrange $off 0 3]"
    set misplaced {}
    for {set index 1} {$index < [llength $along]} {incr index} {
        if {[lindex $along $index] <= [lindex $along $index-1]} {
            lappend misplaced [lindex $ports $index]
        }
    }
    check pin_order [expr {[llength $misplaced] == 0}] \
        "$edge pins in the order of $pins(order_file), [llength $misplaced] out of order [lrange $misplaced 0 3]"
}

# ============================================================================
# Clock skew and insertion delay
# ============================================================================

# One corner a session, with the tree's own latencies. Skew is taken over
# the flops of each clock. The SRAM lead is the mean arrival of the flops
# at an SRAM's pins less the arrival at its clock pin.
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $route(rcx_rules)
    set spef $build_dir/check_layout_$corner[expr {$faults eq "" ? "" : "_faults"}].spef
    write_spef $spef
    read_spef $spef
} else {
    wire_rc_every_scene
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc(func)

# A register behind an inverted clock sees the falling clock edge first at
# its pin, so its falling arrival is the earlier one. Its latency counts
# from that edge. A fixed threshold at half the period cannot be used,
# because the core tree is deeper than half its period at the slow corner.
set latencies [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[sta::sta_to_db_master [get_lib_cells -of_objects $cell]] isBlock]} {
        continue
    }
    set rise [arrival $pin]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq ""} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        set value $rise
        if {$fall ni {"" INF -INF} && $fall < $rise} {
            set value [expr {$rise - [get_property $clock period] / 2.0}]
        }
        dict lappend latencies [get_name $clock] [list $value [string map {\\ ""} [get_full_name $cell]]]
    }
}
foreach clock [lsort [dict keys $latencies]] {
    set flops [lsort -real -index 0 [dict get $latencies $clock]]
    lassign [lindex $flops 0] low earliest
    lassign [lindex $flops end] high latest
    set values [lmap flop $flops {lindex $flop 0}]
    set mean [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
    set limit [dict get $layout_check(max_skew_ns) $clock]
    check clock_skew [expr {$high - $low <= $limit}] \
        [format "%s at %s: %d flops, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, at most %.2f, earliest %s, latest %s" \
            $clock $corner [llength $values] $low $high $mean [expr {$high - $low}] $limit $earliest $latest]
}

set leads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set flops [macro_flops $inst]
    set values [lmap pin $flops {arrival $pin}]
    set values [lsearch -all -inline -not -exact $values ""]
    set clock [arrival [get_pins [$inst getName]/A_CLK]]
    if {![llength $values] || $clock eq ""} {
        check macro_lead 0 "[plain_name $inst]: no clocked flop or clock at its pins"
        continue
    }
    set mean [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
    lappend leads [list [plain_name $inst] [expr {$mean - $clock}]]
}
if {$corner eq "slow"} {
    foreach lead $leads {
        lassign $lead name value
        lassign $layout_check(macro_lead_ns) low high
        check macro_lead [expr {$value >= $low && $value <= $high}] \
            [format "%s clock %.3f ns ahead of its flops at %s, %.2f to %.2f" $name $value $corner $low $high]
    }
} else {
    foreach lead $leads {
        lassign $lead name value
        puts [format "note macro_lead: %s clock %.3f ns ahead of its flops at %s" $name $value $corner]
    }
}

# ============================================================================
# SRAM antenna diodes
# ============================================================================

set diode_targets [sram_diode_targets]
set diode_missing [lmap target [unprotected_sram_pins $diode_targets] {
    set iterm [lindex $target 0]
    string cat [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}]
check sram_diodes [expr {[llength $diode_missing] == 0 && [llength $diode_targets] > 0}] \
    [format "%d of %d SRAM inputs and gates driven by SRAMs without a diode within %.1f um %s" \
        [llength $diode_missing] [llength $diode_targets] $route(sram_diode_reach) [join [lrange $diode_missing 0 3] ", "]]

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_layout: $failures failed"
    exit 1
}
puts "check_layout: all passed"
