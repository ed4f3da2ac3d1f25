# ----------------------------------------------------------------------------
# pins.tcl
# Port pins by edge and the clock roots beside them
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/queries.tcl
set_thread_count $threads

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Pin order
# ============================================================================

set order [pin_order $pins(order_file)]

# Every port once, and nothing else
set listed [concat {*}[dict values $order]]
set ports  [lmap bterm [$block getBTerms] {$bterm getName}]
foreach port $ports {
    if {[llength [lsearch -exact -all $listed $port]] != 1} {
        error "Port $port is listed [llength [lsearch -exact -all $listed $port]] times in $pins(order_file)"
    }
}
foreach port $listed {
    if {$port ni $ports} {
        error "$pins(order_file) lists $port, which is no port of $design"
    }
}

# ============================================================================
# Pins
# ============================================================================

# Each pin is snapped to its track, which the placer reports for every pin
suppress_message PPL 70

set die        [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

foreach edge {west north south} {
    set names [dict get $order $edge]
    set layer [dict get $pins(layer) $edge]
    lassign $pins(${edge}_span) start end
    if {$edge eq "west"} {
        set length $die_height
        set pitch  $floorplan(track_y)
        set size   [list $pins(depth) $pins(width)]
    } else {
        set length $die_width
        set pitch  $floorplan(track_x)
        set size   [list $pins(width) $pins(depth)]
    }
    set step [expr {($end - $start) * $length / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$start * $length + ($index + 0.5) * $step}]
        set along [expr {round($along / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ============================================================================
# Clock roots
# ============================================================================

# Each clock mux stands in the first row, above its own clock pin
set core       [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {pattern port} $pins(clock_roots) {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $pins(clock_mux) && [regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "Clock root pattern '$pattern' matches [llength $found] instances of $pins(clock_mux), not one"
    }
    set inst  [lindex $found 0]
    set pin   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x     [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set x     [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y     [$core yMin]
    set orient R0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
            set orient [$row getOrient]
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "Clock root %-24s at %.2f %.2f beside %s" [plain_name $inst] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $port]
}

write_db $build_dir/3_pins.odb
