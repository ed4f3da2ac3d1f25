# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees with the SRAM clocks tapped early
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

read_db $checkpoint(spares)
source flow/corners.tcl
wire_rc_every_scene
read_sdc $sdc(func)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $report_dir

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder ignores set_clock_latency, so the SRAM clock pins leave
# the tree here and are hung on an earlier point of it afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_iterms {}
    foreach name $cts(macro_clock_pins) {
        set iterm [pin_of $inst $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend clock_iterms $iterm
            set net [$iterm getNet]
            $iterm disconnect
        }
    }
    if {[llength $clock_iterms]} {
        lappend macro_clocks [list $inst $net $clock_iterms]
    }
}
puts "SRAM clock pins held back: [llength $macro_clocks] macros"

# ============================================================================
# Tree
# ============================================================================

clock_tree_synthesis \
    -root_buf $cts(root_buffer) \
    -buf_list $cts(buffers) \
    -sink_clustering_enable \
    -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers $cts(buffer_distance) \
    -balance_levels \
    -apply_ndr none \
    -delay_buffer_derate 0 \
    -dont_use_dummy_load
repair_clock_nets

# Clock gates count as macros to the tree builder, which then delays the
# register tree to their own latency and leaves out the gated branch below
# them. In run 03 that put the free-running registers 0.6 to 1.0 ns after
# the gated ones, so no delay buffers are inserted for that balance.

# ============================================================================
# Fanout of tree buffers
# ============================================================================

# The builder's top level of a gated branch can drive 16 buffers. Loads
# beyond the limit are regrouped by position under buffers of their own.
set split_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set groups [expr {int(ceil([llength $sorted] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set group_pins {}
        foreach iterm [lrange $sorted $first [expr {$first + $size - 1}]] {
            lappend group_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        insert_buffer -buffer_cell $cts(root_buffer) -load_pins $group_pins \
            -buffer_name clkbuf_split_$split_index -net_name clknet_split_$split_index
        incr split_index
    }
}
puts "Tree buffers added for fanout: $split_index"

# ============================================================================
# Leaf balance
# ============================================================================

# The builder balances a gated branch against the free-running tree only
# on average: run 05 had merge-entry branches 0.8 ns ahead of the
# registers that launch into them. Each leaf net (the net at the clock
# pins of registers) whose mean arrival is ahead of its clock's target
# gets buffers ahead of its driver, so that the driver keeps its load and
# its slew. The target is a high percentile of the leaves of that clock,
# weighted by registers, so that the tree's latency grows little.
set_propagated_clock [all_clocks]

source flow/clock_balance.tcl

# ============================================================================
# Slew at the clock pins
# ============================================================================

# Sign-off holds clock pins to 150 ps at the typical corner (run 04: 284.68
# ps on a bank port register behind a clock gate). A leaf whose slew at
# the slow corner passes the flow's bound gets the strongest buffer as its
# driver, or one after a clock gate, which the kit has only in size 1.
set slew_fixed 0
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set worst [dict create]
    set clock_pins [register_clock_pins]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend clock_pins {*}[get_pins -quiet [$inst getName]/A_CLK]
        }
    }
    foreach pin $clock_pins {
        set value [get_property $pin slew_max]
        if {$value eq "" || $value eq "INF"} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $worst $name] || [dict get $worst $name] < $value} {
            dict set worst $name $value
        }
    }
    set changed 0
    dict for {name value} $worst {
        if {$value <= $cts(leaf_slew_ns)} {
            continue
        }
        set net [$block findNet $name]
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_buf_[124]$} $master]} {
            replace_cell [$cell getName] $cts(root_buffer)
        } elseif {[regexp {gcp_|^sg13g2_dlygate} $master]} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            insert_buffer -buffer_cell $cts(root_buffer) -load_pins $loads \
                -buffer_name clkslew_$slew_fixed -net_name clknet_slew_$slew_fixed
        } else {
            puts [format "Clock slew: %s at %.3f ns, driven by %s, left" $name $value $master]
            continue
        }
        incr slew_fixed
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
puts "Clock slew: $slew_fixed leaves given a stronger driver"

# A run may try another target share (WRANGEL_BALANCE_PERCENTILE)
set cts(balance_percentile) [setting_from_env WRANGEL_BALANCE_PERCENTILE $cts(balance_percentile)]
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    estimate_parasitics -placement
    if {[balance_leaves $round clkbal] == 0} {
        break
    }
}
foreach line $balance_log {
    puts "Leaf balance: $line"
}
puts "Leaf balance: $balance_index buffers"

# ============================================================================
# Early SRAM taps
# ============================================================================

estimate_parasitics -placement

# Tree nets from a register up to the root, leaf first, with the arrival at
# the pins each one drives. Clock gates are not crossed, since the macro
# must see the free-running clock.
proc tree_path {clock_pin} {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    set path {}
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {gcp_} $master]} {
            set path {}
            set net [[pin_of $cell CLK] getNet]
            continue
        }
        set output [get_pins [$cell getName]/[[$driver getMTerm] getName]]
        lappend path [list $net [arrival $output] $cell]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            break
        }
        set net [[pin_of $cell A] getNet]
    }
    return $path
}

proc net_loads {net} {
    return [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
}

set taps {}
set tap_index 0
foreach entry $macro_clocks {
    lassign $entry inst original clock_iterms
    set clock_pins [macro_flops $inst]
    set sum 0.0
    set counted 0
    foreach pin $clock_pins {
        set value [arrival $pin]
        if {$value ne ""} {
            set sum [expr {$sum + $value}]
            incr counted
        }
    }
    if {$counted == 0} {
        puts "[$inst getName]: no clocked register at its pins, clock pins go back on $original"
        foreach iterm $clock_iterms {
            $iterm connect $original
        }
        continue
    }
    set mean   [expr {$sum / $counted}]
    set target [expr {$mean - $cts(macro_lead_ns)}]

    # Start from the latest tree net that is still ahead of the target and
    # can take one more load within the fanout limit
    set path [tree_path [lindex $clock_pins 0]]
    set level 0
    while {$level < [llength $path] - 1} {
        set value [lindex $path $level 1]
        if {$value ne "" && $value <= $target && [net_loads [lindex $path $level 0]] < $fanout_limit} {
            break
        }
        incr level
    }

    # The macro gets a buffer of its own, so the tree net gains one load only
    set name macro_clock_$tap_index
    set buffer [new_cell $cts(root_buffer) ${name}_buffer {*}[centre [lindex $path $level 2]]]
    set tap_net [new_net $name]
    [pin_of $buffer A] connect [lindex $path $level 0]
    [pin_of $buffer X] connect $tap_net
    foreach iterm $clock_iterms {
        $iterm connect $tap_net
    }
    lappend taps [dict create inst $inst buffer $buffer net $tap_net mean $mean \
        target $target path $path level $level flops [llength $clock_pins]]
    incr tap_index
}

proc macro_arrival {tap} {
    return [arrival [get_pins [[dict get $tap inst] getName]/A_CLK]]
}

# A tap that came out late moves up the tree, one that came out early gets
# delay cells in front of the macro. A late tap moves up
# by as much as it is late: balance buffers make many short levels.
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set updated {}
    foreach tap $taps {
        set value [macro_arrival $tap]
        set level [dict get $tap level]
        set path  [dict get $tap path]
        if {$value ne "" && $value > [dict get $tap target] + $cts(macro_lead_tolerance_ns)
                && $level < [llength $path] - 1} {
            set late [expr {$value - [dict get $tap target]}]
            set here [lindex $path $level 1]
            incr level
            while {$level < [llength $path] - 1
                   && ([net_loads [lindex $path $level 0]] >= $fanout_limit
                       || ($here ne "" && [lindex $path $level 1] ne "" && [lindex $path $level 1] > $here - $late))} {
                incr level
            }
            set buffer [dict get $tap buffer]
            move_pin [pin_of $buffer A] [lindex $path $level 0]
            lassign [centre [lindex $path $level 2]] x y
            $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
            dict set tap level $level
            incr moved
        }
        lappend updated $tap
    }
    set taps $updated
    puts "SRAM taps: round $round, $moved moved up"
    if {$moved == 0} {
        break
    }
}

# Buffers of the balance step go ahead of the tap buffer, which keeps
# driving the macro: a delay cell there overshot by up to 0.7 ns
set tap_delays 0
foreach tap $taps {
    set buffer_input [get_pins [[dict get $tap buffer] getName]/A]
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set value [macro_arrival $tap]
        set excess [expr {$value eq "" ? 0 : [dict get $tap target] - $value}]
        if {$excess <= $cts(macro_lead_tolerance_ns)} {
            break
        }
        set count [expr {max(1, int(0.67 * $excess / $cts(balance_step_ns)))}]
        for {set k 0} {$k < $count} {incr k} {
            insert_buffer -buffer_cell $cts(balance_buffer) -load_pins $buffer_input \
                -buffer_name macro_clock_delay_$tap_delays -net_name macro_clock_delay_$tap_delays
            incr tap_delays
        }
    }
}
puts "SRAM taps: $tap_delays delay buffers"

# ============================================================================
# TAP clock
# ============================================================================

# In shift the chain ends are clocked by tap_tck through the core tree, and
# share the port budget with the TAP's own registers. The TAP's tree is
# brought to the core port registers here, and to the shift mode's own
# port registers in the shift repair.
estimate_parasitics -placement
balance_tap_tree [get_pins -quiet -of_objects [get_cells -quiet raster_data*_reg*] -filter "name == CLK"] \
    tap_clock_delay
set tap_pins [get_pins -quiet -of_objects [get_cells -quiet u_tap_controller.*] -filter "name == CLK"]

# ============================================================================
# Legalize and report
# ============================================================================

detailed_placement

# The tree builder moves a clock gate to the centre of its registers, and
# where that centre lies over an SRAM the legalizer can put the gate and
# the root of its branch on opposite sides of it (63e4d89: the crossbar's
# slot gate 416 um below its branch root across bank 2, with 1.74 ns of
# gate delay and 1.99 ns of slew on the global routes, the kit's gate
# being of size 1 only). A gate whose loads lie farther than gate_reach
# is put beside its nearest load and legalized again.
proc gate_loads {inst} {
    set loads {}
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
    }
    return $loads
}

proc distance_um {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}

set gate_reach 100.0
set gates_moved {}
foreach inst [$block getInsts] {
    if {![regexp {gcp_} [[$inst getMaster] getName]]} {
        continue
    }
    set nearest ""
    set reach 0.0
    foreach load [gate_loads $inst] {
        set distance [distance_um $inst $load]
        set reach [expr {max($reach, $distance)}]
        if {$nearest eq "" || $distance < [distance_um $inst $nearest]} {
            set nearest $load
        }
    }
    if {$reach > $gate_reach} {
        $inst setLocation {*}[$nearest getLocation]
        lappend gates_moved $inst
    }
}
if {[llength $gates_moved]} {
    detailed_placement
}
foreach inst $gates_moved {
    set reach 0.0
    foreach load [gate_loads $inst] {
        set reach [expr {max($reach, [distance_um $inst $load])}]
    }
    puts [format "Clock gate %s moved beside its branch: loads up to %.1f um away" [$inst getName] $reach]
}
check_placement -verbose
estimate_parasitics -placement

set report [open $report_dir/cts_macro_taps.txt w]
puts $report [format "%-36s %10s %10s %10s %6s %6s" Macro "Flops (ns)" "Clock (ns)" "Lead (ns)" Level Flops]
foreach tap $taps {
    set value [macro_arrival $tap]
    puts $report [format "%-36s %10.3f %10.3f %10.3f %6d %6d" [plain_name [dict get $tap inst]] \
        [dict get $tap mean] $value [expr {[dict get $tap mean] - $value}] [dict get $tap level] [dict get $tap flops]]
}
close $report
puts [exec cat $report_dir/cts_macro_taps.txt]

# Registers behind a clock gate against the free-running ones
set gated_pins {}
set free_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gated 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {gcp_} $master]} {
            set gated 1
            break
        }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            break
        }
        set net [[pin_of [$driver getInst] A] getNet]
    }
    if {$gated} {
        lappend gated_pins $pin
    } else {
        lappend free_pins $pin
    }
}
set balance [open $report_dir/cts_balance.txt w]
puts $balance [format "%-14s %8s %10s" Registers Count "Mean (ns)"]
puts $balance [format "%-14s %8d %10.3f" gated [llength $gated_pins] [mean_arrival $gated_pins]]
puts $balance [format "%-14s %8d %10.3f" free-running [llength $free_pins] [mean_arrival $free_pins]]
puts $balance [format "%-14s %8d %10.3f" TAP [llength $tap_pins] [mean_arrival $tap_pins]]
close $balance
puts [exec cat $report_dir/cts_balance.txt]

report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
write_db $checkpoint(cts)
