# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement location
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/queries.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

read_db $checkpoint(place)
source flow/corners.tcl
wire_rc_every_scene
read_sdc $sdc(func)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock domains
# ============================================================================

# Walks a clock pin back to the clock mux or port that drives it, through
# buffers, inverters and clock gates. Returns the root and the edge.
proc clock_root {inst} {
    set net [[pin_of $inst CLK] getNet]
    set inverted 0
    while {1} {
        if {$net eq "NULL"} {
            return [list none rise]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none rise]
        }
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        foreach root [list $::scan(core_root) $::scan(ahb_root)] {
            if {[string match "${root}*" [$cell getName]]} {
                return [list $root [expr {$inverted ? "fall" : "rise"}]]
            }
        }
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set net [[pin_of $cell A] getNet]
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            set net [[pin_of $cell A] getNet]
        } elseif {[regexp {gcp_} $master]} {
            set net [[pin_of $cell CLK] getNet]
        } else {
            return [list [$cell getName] rise]
        }
    }
}

# ============================================================================
# Scan flops by domain
# ============================================================================

set domain_flops [dict create core {} ahb {}]
set off_chain {}
set errors {}
foreach inst [$block getInsts] {
    if {[pin_of $inst SCE] eq "NULL" || [pin_of $inst SCD] eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    lassign [clock_root $inst] root edge
    if {$root eq $scan(tap_clock)} {
        lappend off_chain $inst
        continue
    }
    if {$edge ne "rise"} {
        lappend errors "[$inst getName] is clocked on the falling edge of $root"
    }
    if {$root eq $scan(core_root)} {
        dict lappend domain_flops core $inst
    } elseif {$root eq $scan(ahb_root)} {
        dict lappend domain_flops ahb $inst
    } else {
        lappend errors "[$inst getName] is clocked from $root, which is no scan domain"
    }
}
if {[llength $errors]} {
    puts [join $errors \n]
    error "[llength $errors] scan flops cannot join a chain without a lockup latch"
}

# ============================================================================
# Stitching units
# ============================================================================

# A synchronizer's first stage is stitched right ahead of the flop it
# feeds, so its output still reaches only that flop and it never ends a
# chain. A first stage without exactly one such follower stays off chain.
proc stitching_units {flops} {
    set members [dict create]
    foreach inst $flops {
        dict set members [$inst getName] $inst
    }
    set followers [dict create]
    set first_stages {}
    foreach inst $flops {
        set leaf [lindex [split [plain_name $inst] .] end]
        if {![regexp $::scan(first_stage) $leaf]} {
            continue
        }
        # Scan pins are rewired below, whatever they hold now
        set loads {}
        foreach iterm [[[pin_of $inst Q] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
                lappend loads $iterm
            }
        }
        set follower ""
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            set candidate [[lindex $loads 0] getInst]
            if {[dict exists $members [$candidate getName]]} {
                set follower $candidate
            }
        }
        if {$follower eq ""} {
            puts "[plain_name $inst] has no single follower on its chain and stays off"
            lappend ::off_chain $inst
        } else {
            dict set followers [$follower getName] 1
        }
        lappend first_stages [list $inst $follower]
    }

    set units {}
    set skipped [dict create]
    foreach pair $first_stages {
        lassign $pair first follower
        dict set skipped [$first getName] 1
        if {$follower ne ""} {
            lappend units [list $first $follower]
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        if {![dict exists $skipped $name] && ![dict exists $followers $name]} {
            lappend units [list $inst]
        }
    }
    return $units
}

# ============================================================================
# Serpentine order
# ============================================================================

# Bands run east-west and alternate direction. Their height makes the
# spacing along a band about equal to the band height.
proc serpentine {units} {
    set core [$::block getCoreArea]
    set width  [expr {double([$core dx])}]
    set height [expr {double([$core dy])}]
    set bands  [expr {max(1, round(sqrt([llength $units] * $height / $width)))}]
    set band_height [expr {$height / $bands}]
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Cuts the order into chains of equal length, never inside a unit. A
# synchronizer pair never opens a chain either.
proc split_chains {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set placed 0
    set index 0
    foreach unit $units {
        set target [expr {double($total) * ($index + 1) / $count}]
        if {[llength $chain] && $placed + [llength $unit] / 2.0 > $target && $index < $count - 1} {
            lappend chains $chain
            set chain {}
            incr index
        }
        lappend chain $unit
        incr placed [llength $unit]
    }
    lappend chains $chain

    set flat {}
    foreach chain $chains {
        if {[llength [lindex $chain 0]] > 1 && [llength $chain] > 1} {
            set chain [lreplace $chain 0 1 [lindex $chain 1] [lindex $chain 0]]
        }
        lappend flat [concat {*}$chain]
    }
    return $flat
}

set core_units [serpentine [stitching_units [dict get $domain_flops core]]]
set ahb_units  [serpentine [stitching_units [dict get $domain_flops ahb]]]
set chains [split_chains $core_units [llength $scan(core_chains)]]
lappend chains [lindex [split_chains $ahb_units 1] 0]
set chain_ids [concat $scan(core_chains) $scan(ahb_chain)]

# ============================================================================
# Ports
# ============================================================================

# A scan input may come from synthesis unread or behind an input buffer.
# It reaches its chain through an AND with scan_en, so that in functional
# mode no path runs from the port into a flop of another clock.
proc input_source {index} {
    set port  "$::scan(in_port)\[$index\]"
    set net   [[find_port $port] getNet]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
            set output [[pin_of $cell X] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
                set net $output
            }
        }
    }
    lassign [port_centre $port] x y
    set gate [new_cell $::scan(port_gate) scan_in_gate_$index $x $y]
    [pin_of $gate A] connect $net
    [pin_of $gate B] connect [[find_port $::scan(enable_port)] getNet]
    set output [new_net scan_in_gated_$index]
    [pin_of $gate X] connect $output
    return $output
}

# Removes what drove a net that nothing reads any more: a tie cell or a
# buffer chain from one
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver eq ""} {
            return
        }
        set cell [$driver getInst]
        set net "NULL"
        if {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
            set net [[pin_of $cell A] getNet]
        }
        odb::dbInst_destroy $cell
    }
}

# The chain end reaches its port through an AND with scan_en as well, so
# the port stays low in functional mode like the tied output of the RTL
proc connect_output {index net} {
    set port  "$::scan(out_port)\[$index\]"
    set bterm [find_port $port]
    set old   [$bterm getNet]
    $bterm disconnect
    remove_dangling $old
    set port_net [new_net scan_out_port_$index]
    $bterm connect $port_net
    lassign [port_centre $port] x y
    set gate [new_cell $::scan(port_gate) scan_out_gate_$index $x $y]
    [pin_of $gate A] connect $net
    [pin_of $gate B] connect [[find_port $::scan(enable_port)] getNet]
    [pin_of $gate X] connect $port_net
}

# ============================================================================
# Chains
# ============================================================================

set chain_report [open $chain_file w]
puts $chain_report "chain\tposition\tinstance\tdomain"
foreach id $chain_ids chain $chains {
    set domain [expr {$id == $scan(ahb_chain) ? "ahb" : "core"}]
    set source [input_source $id]
    set position 0
    foreach inst $chain {
        set scan_in [pin_of $inst SCD]
        $scan_in disconnect
        $scan_in connect $source
        set source [[pin_of $inst Q] getNet]
        puts $chain_report "$id\t$position\t[plain_name $inst]\t$domain"
        incr position
    }
    connect_output $id $source
    puts [format "Chain %d (%s): %d flops" $id $domain [llength $chain]]
}
close $chain_report

# ============================================================================
# Flops off the chains
# ============================================================================

set tie_index 0
foreach inst $off_chain {
    lassign [centre $inst] x y
    set tie [new_cell [lindex $scan(tie_low) 0] scan_tie_$tie_index $x $y]
    set net [new_net scan_tie_low_$tie_index]
    [pin_of $tie [lindex $scan(tie_low) 1]] connect $net
    foreach pin {SCD SCE} {
        [pin_of $inst $pin] disconnect
        [pin_of $inst $pin] connect $net
    }
    incr tie_index
}
puts "Off the chains: [llength $off_chain] flops"
foreach inst $off_chain {
    puts "  [plain_name $inst]"
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Every scan flop and clock gate takes scan_en. Buffers that placement put
# on the net are removed, and a tree of fanout 8 is grown again from the
# sinks in serpentine order, so each buffer serves a compact group.
set enable_net [[find_port $scan(enable_port)] getNet]
set sinks {}
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
            lappend old_buffers $cell
            lappend pending [[pin_of $cell X] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
foreach chain $chains {
    foreach inst $chain {
        lappend sinks [pin_of $inst SCE]
    }
}
set unique [dict create]
foreach iterm $sinks {
    dict set unique "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
}
set sinks [dict values $unique]
foreach iterm $sinks {
    $iterm disconnect
}
foreach cell $old_buffers {
    set output [[pin_of $cell X] getNet]
    odb::dbInst_destroy $cell
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}

proc sink_units {sinks} {
    set units {}
    foreach iterm $sinks {
        lappend units [list [$iterm getInst] $iterm]
    }
    return $units
}

set level 0
set loads [sink_units $sinks]
while {[llength $loads] > $fanout_limit} {
    set ordered [serpentine $loads]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout_limit} {
        set group [lrange $ordered $first [expr {$first + $fanout_limit - 1}]]
        set sum_x 0
        set sum_y 0
        foreach unit $group {
            lassign [centre [lindex $unit 0]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name scan_enable_${level}_[llength $next]
        set buffer [new_cell $scan(enable_buffer) ${name}_buffer \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set net [new_net $name]
        [pin_of $buffer X] connect $net
        foreach unit $group {
            [lindex $unit 1] connect $net
        }
        lappend next [list $buffer [pin_of $buffer A]]
    }
    set loads $next
    incr level
}
foreach unit $loads {
    [lindex $unit 1] connect $enable_net
}
puts "Scan enable: [llength $sinks] sinks, $level buffer levels"

# ============================================================================
# Legalize and save
# ============================================================================

estimate_parasitics -placement
repair_design -max_wire_length 800
detailed_placement
check_placement -verbose
write_db $checkpoint(scan)
