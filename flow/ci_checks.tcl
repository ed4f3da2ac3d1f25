# ----------------------------------------------------------------------------
# ci_checks.tcl
# Constraint, macro and supply checks on the placed design
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/queries.tcl
set_thread_count $threads

set mode       [setting_from_env WRANGEL_MODE func]
set checkpoint [setting_from_env WRANGEL_CHECK_DB $build_dir/5_global_place.odb]
read_db $checkpoint
source flow/corners.tcl
source $platform/setRC.tcl

set block    [ord::get_db_block]
set failures {}

# ============================================================================
# Constraints
# ============================================================================

# A name that matches nothing is only a warning to the timer, so the
# messages of reading the SDC are searched for it
tee -quiet -variable messages [list read_sdc $sdc($mode)]
puts $messages
foreach line [split $messages \n] {
    if {[regexp {STA-\d+\].*(not found|no valid objects|match)} $line]} {
        lappend failures "unmatched name in $sdc($mode): $line"
    }
}

tee -quiet -variable messages {check_setup -verbose}
puts $messages
if {[string trim $messages] ne ""} {
    lappend failures "check_setup in $mode: [lindex [split [string trim $messages] \n] 0]"
}

# ============================================================================
# Macros
# ============================================================================

set core     [$block getCoreArea]
set grid_dbu [[ord::get_db_tech] getManufacturingGrid]
set macros   [all_macros]
foreach inst $macros {
    set name [plain_name $inst]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is in [$inst getOrient], not R0 or MX"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {$x % $grid_dbu || $y % $grid_dbu} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend failures "macros [plain_name [lindex $macros $i]] and [plain_name [lindex $macros $j]] overlap"
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr open_pins
            if {$open_pins <= 10} {
                lappend failures "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_pins > 10} {
    lappend failures "[expr {$open_pins - 10}] more supply pins are unconnected"
}
# Cells are not yet legal after global placement, so the grid is checked
# as at the floorplan and the cells by their pins above
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "CI checks failed in $mode mode on $checkpoint"
    exit 1
}
puts "CI checks passed in $mode mode on $checkpoint"
