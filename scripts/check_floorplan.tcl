# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/queries.tcl

set checkpoint [setting_from_env WRANGEL_CHECK_DB $build_dir/5_global_place.odb]
read_db $checkpoint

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

proc microns {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# ============================================================================
# Utilization
# ============================================================================

# The outline at freeze holds the macros and the routed cells of run 04
# (688,703 um2) at 52%. At placement the tree, repair buffers and decap
# are not yet in, so the placed design lies 2 to 3 points lower (run 06:
# 50.2%); 49% to 53% passes, and the old outline (55.9%) fails.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / [$core area]}]
check utilization [expr {$utilization >= 49.0 && $utilization <= 53.0}] \
    [format "%.2f%% of the core, %.0f%% once routed, within 49%% to 53%% at placement" $utilization [expr {100 * $floorplan(utilization)}]]

# The outline at RTL freeze, to the database unit, and its 1.5:1 shape
set aspect [expr {double([$core dx]) / [$core dy]}]
lassign $floorplan(core_size) frozen_core_x frozen_core_y
lassign $floorplan(die_size)  frozen_die_x  frozen_die_y
set frozen [expr {[$core dx] == round($frozen_core_x * $dbu) && [$core dy] == round($frozen_core_y * $dbu)
                  && [$die dx] == round($frozen_die_x * $dbu) && [$die dy] == round($frozen_die_y * $dbu)}]
check outline [expr {$frozen && abs($aspect - $floorplan(aspect)) < 0.01}] \
    [format "core %s x %s um, %.3f:1, die %s x %s um; at freeze core %.2f x %.2f, die %.2f x %.2f" \
        [microns [$core dx]] [microns [$core dy]] $aspect [microns [$die dx]] [microns [$die dy]] \
        $frozen_core_x $frozen_core_y $frozen_die_x $frozen_die_y]

# ============================================================================
# Macros
# ============================================================================

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set columns    {}
foreach column {column_a column_b} {
    set below ""
    set x     ""
    foreach entry $floorplan($column) {
        lassign $entry pattern orient
        set found [macros_matching $pattern]
        if {[llength $found] != 1} {
            check position 0 "pattern '$pattern' matches [llength $found] macros, not one"
            continue
        }
        set inst [lindex $found 0]
        set name [plain_name $inst]
        set box  [$inst getBBox]
        check orientation [expr {[$inst getOrient] eq $orient && $orient in {R0 MX}}] \
            "$name in [$inst getOrient], planned $orient"

        if {$x eq ""} {
            set x [$box xMin]
            dict set columns $column $x
            check position [expr {[$box yMin] == [$core yMin]}] "$name stands on the core's south edge"
        } else {
            check position [expr {[$box xMin] == $x}] "$name lines up with its column"
            set space [expr {[$box yMin] - [[$below getBBox] yMax]}]
            if {[$below getOrient] eq "MX"} {
                set planned [expr {round($floorplan(channel) * $dbu)}]
                set kind channel
            } else {
                set planned [expr {round($floorplan(back_gap) * $dbu)}]
                set kind gap
            }
            check position [expr {$space >= $planned && $space < $planned + $row_height}] \
                "$name is [microns $space] um above the macro below, a $kind of [microns $planned] um"

            # No site may stand between macros that meet back to back
            if {$kind eq "gap"} {
                set rows 0
                foreach row [$block getRows] {
                    set area [$row getBBox]
                    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] &&
                        [$area yMin] < [$box yMin] && [$area yMax] > [[$below getBBox] yMax]} {
                        incr rows
                    }
                }
                check gap [expr {$rows == 0}] "$rows rows in the gap under $name"
            }
        }
        set below $inst
    }
}

set macro_width [[[lindex [all_macros] 0] getMaster] getWidth]
if {[dict size $columns] == 2} {
    set x_a [dict get $columns column_a]
    set x_b [dict get $columns column_b]
    check position [expr {[$core xMax] - $x_b - $macro_width < $site_width}] "column B stands against the east edge"
    check position [expr {abs($x_b - $macro_width - $x_a - round($floorplan(column_gap) * $dbu)) < $site_width}] \
        "columns stand [microns [expr {$x_b - $x_a - $macro_width}]] um apart"
    set west_zone [expr {$x_a - [$core xMin]}]
    check position [expr {$west_zone >= 700 * $dbu && $west_zone <= 900 * $dbu}] \
        "west zone [microns $west_zone] um wide, planned about 800"
}

# Rows keep the halo clear around every macro
lassign $floorplan(macro_halo) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set crowded 0
foreach inst [all_macros] {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo_x && [$area xMax] > [$box xMin] - $halo_x &&
            [$area yMin] < [$box yMax] + $halo_y && [$area yMax] > [$box yMin] - $halo_y} {
            incr crowded
        }
    }
}
check keepout [expr {$crowded == 0}] "$crowded rows inside a macro's halo"

# ============================================================================
# Pins
# ============================================================================

set order [pin_order $pins(order_file)]
set rules {
    west  {^(desc|fetch|sample|raster)_}
    north {^ahb_h(sel|addr|trans|write|size|wdata|ready|rdata|resp)}
    south {^(core_clk|core_rst_n|ahb_hclk|ahb_hresetn|test_rst_n|tap_|test_mode|scan_)}
}
dict for {edge ports} $order {
    set wrong [lmap port $ports {expr {[regexp [dict get $rules $edge] $port] ? [continue] : $port}}]
    check pin [expr {[llength $wrong] == 0}] "$pins(order_file) puts [llength $ports] ports on the $edge edge, [llength $wrong] of them planned elsewhere [lrange $wrong 0 3]"
}

set x_a [expr {[dict exists $columns column_a] ? [dict get $columns column_a] : [$core xMax]}]
dict for {edge ports} $order {
    set misplaced {}
    set along {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend misplaced $port
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        switch $edge {
            west  { set ok [expr {[$box xMin] == [$die xMin]}]; lappend along [$box yMin] }
            north { set ok [expr {[$box yMax] == [$die yMax]}]; lappend along [$box xMin] }
            south { set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] < $x_a}]; lappend along [$box xMin] }
        }
        if {!$ok} {
            lappend misplaced $port
        }
    }
    check pin [expr {[llength $misplaced] == 0}] "[llength $misplaced] of [llength $ports] $edge pins off their edge [lrange $misplaced 0 3]"
    check pin [expr {$along eq [lsort -integer $along]}] "$edge pins follow $pins(order_file)"
}

# ============================================================================
# Scan
# ============================================================================

set tap_registers [tap_flops $scan(tap_clock)]
set scan_masters  [dict values $scan(map)]
set plain   {}
set flops   0
set enables 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    incr flops
    if {$inst in $tap_registers} {
        continue
    }
    if {[[$inst getMaster] getName] ni $scan_masters} {
        lappend plain [plain_name $inst]
    } elseif {[[$inst findITerm SCE] getNet] ne $scan_enable} {
        incr enables
    }
}
check scan [expr {[llength $plain] == 0}] \
    "[llength $plain] plain flops outside the TAP, of $flops flops and [llength $tap_registers] in the TAP [lrange $plain 0 3]"
check scan [expr {$enables == 0}] "$enables scan flops whose enable is not scan_en"

# ============================================================================
# Routing layers
# ============================================================================

set tech   [ord::get_db_tech]
set top    [[$tech findLayer [lindex $floorplan(signal_layers) end]] getRoutingLevel]
check layers [expr {$floorplan(signal_layers) eq {Metal1 Metal5} && $floorplan(supply_layers) eq {Metal5 TopMetal1}}] \
    "settings give signals $floorplan(signal_layers) and the grid $floorplan(supply_layers)"

set high {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend high [$bterm getName]
            }
        }
    }
}
check layers [expr {[llength $high] == 0}] "[llength $high] signal pins above [lindex $floorplan(signal_layers) end] [lrange $high 0 3]"

set strap_layers {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set strap_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set strap_layers [dict keys $strap_layers]
set allowed [concat Metal1 $floorplan(supply_layers)]
set stray [lmap layer $strap_layers {expr {$layer in $allowed ? [continue] : $layer}}]
check layers [expr {[llength $stray] == 0 && [llength $strap_layers]}] \
    "supply straps on [lsort $strap_layers], followpins aside only $floorplan(supply_layers) allowed"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: $failures failures on $checkpoint"
    exit 1
}
puts "check_floorplan: all passed on $checkpoint"
