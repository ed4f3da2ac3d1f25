# ----------------------------------------------------------------------------
# eco_fix.tcl
# Closing ECO on the routed database, by mode
# ----------------------------------------------------------------------------

# WRANGEL_MODE picks the session: func (setup and hold) on the last
# stage's database, then shift (hold) on its result, then settle (setup
# and hold in func again) on the shift session's route. Each session reads
# the extraction of its own database, so only the nets that it changes
# carry estimates, and routes them incrementally. The settle session
# reads the routed nets that the first two changed: on run 75 the func
# session read bank 3's read-modify-write at +0.07 ns, and sign-off at
# -0.013 ns, after its route.

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
source flow/route_antennas.tcl
source flow/settings_eco.tcl
source flow/settings_post.tcl
source flow/settings_fix.tcl
source flow/clock_balance.tcl
source flow/eco_procs.tcl
source flow/eco_post_procs.tcl
source flow/register_skew.tcl
source flow/chain_buffers.tcl
source flow/sram_diodes.tcl
source flow/sram_diode_top_up.tcl
set_thread_count $threads

set mode [setting_from_env WRANGEL_MODE func]
if {$mode ni {func shift settle}} {
    error "eco_fix.tcl: WRANGEL_MODE $mode, not func, shift or settle"
}
set input_db  [dict get [list func $checkpoint(post) shift $checkpoint(fix_func) settle $checkpoint(fix_shift)] $mode]
set output_db [dict get [list func $checkpoint(fix_func) shift $checkpoint(fix_shift) settle $checkpoint(fix)] $mode]
set sdc_mode  [expr {$mode eq "shift" ? "shift" : "func"}]
read_db $input_db
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Spare SRAM diodes
# ============================================================================

# The top-ups add a diode beside a pin whose diode is out of reach and
# leave the far one on the net, with its wire (run 78: the template
# SRAM's A_ADDR[0], driven by an o21ai_1 36 um away, kept a diode 64 um
# from the pin beside a new one at 4 um, and sign-off read 0.759 ns of
# slew against 0.595 ns; bank 6's A_DIN[7] kept one at 38 um). The
# targets and diodes of each net are matched as unprotected_sram_pins
# matches them, nearest pairs first within reach; a target left over
# keeps its nearest free diode at any distance; the project's diodes left
# unmatched are taken out, and their nets lose their wires, keeping their
# guides, so that the extraction leaves them to the estimate and the
# route makes them again. The antenna repair's own diodes stay.
proc remove_spare_sram_diodes {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round($::route(sram_diode_reach) * $dbu)}]
    set by_net [dict create]
    foreach target [sram_diode_targets] {
        dict lappend by_net [[[lindex $target 0] getNet] getName] $target
    }
    set removed 0
    set nets 0
    dict for {name net_targets} $by_net {
        set net [[lindex $net_targets 0 0] getNet]
        set diodes {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[[$inst getMaster] getName] eq $::route(antenna_cell)} {
                lappend diodes [list $inst {*}[centre $inst]]
            }
        }
        set pairs {}
        for {set t 0} {$t < [llength $net_targets]} {incr t} {
            lassign [lindex $net_targets $t] iterm x y
            for {set d 0} {$d < [llength $diodes]} {incr d} {
                lassign [lindex $diodes $d] inst dx dy
                lappend pairs [list [expr {abs($dx - $x) + abs($dy - $y)}] $t $d]
            }
        }
        set pairs [lsort -integer -index 0 $pairs]
        set matched [dict create]
        set used [dict create]
        foreach pair $pairs {
            lassign $pair distance t d
            if {$distance <= $reach && ![dict exists $matched $t] && ![dict exists $used $d]} {
                dict set matched $t 1
                dict set used $d 1
            }
        }
        foreach pair $pairs {
            lassign $pair distance t d
            if {![dict exists $matched $t] && ![dict exists $used $d]} {
                dict set matched $t 1
                dict set used $d 1
            }
        }
        set spare {}
        for {set d 0} {$d < [llength $diodes]} {incr d} {
            set inst [lindex $diodes $d 0]
            if {![dict exists $used $d] && [string match sram_diode* [$inst getName]]} {
                lappend spare $inst
            }
        }
        if {![llength $spare]} {
            continue
        }
        foreach inst $spare {
            odb::dbInst_destroy $inst
            incr removed
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr nets
    }
    puts "SRAM diodes: $removed spare diodes taken out of $nets nets"
    return $removed
}

set extract_db $input_db
if {[remove_spare_sram_diodes]} {
    set extract_db $build_dir/fix_${mode}_input.odb
    write_db $extract_db
}

# ============================================================================
# Extracted timing
# ============================================================================

set spef $build_dir/fix_$mode.spef
extract_corners $extract_db $spef $report_dir/fix_${mode}_extract.log

define_corners {*}[dict keys $repair(eco_cap_scale)]
foreach corner [dict keys $repair(eco_cap_scale)] {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
}
wire_rc_every_scene
foreach line [kit_rc_lines set_layer_rc] {
    eval $line
}
set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner [dict keys $repair(eco_cap_scale)] {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
}
read_sdc $sdc($sdc_mode)
set_dont_use $synth(dont_use)
report_scenes $report_dir/fix_${mode}_before.txt
set open_nets [lmap net [unannotated_nets $report_dir/fix_${mode}_unannotated.txt] {$net getName}]
puts "Open nets with loads: [llength $open_nets]"

# ============================================================================
# Buffer chains on failing paths
# ============================================================================

# ============================================================================
# Port register skew
# ============================================================================

# A port register more than the bound after the mean of its clock's port
# registers loses the nearest balance buffer above it, where every cell
# clocked below that buffer has the setup room at its data inputs. The
# ECO brings them within 0.40 ns at its estimate, and the route can add
# 0.2 ns: run 61 read 0.608 ns for ahb_hclk in sign-off (limit 0.5 ns),
# u_command_ack_sync.stage1 at 3.006 ns against a mean of 2.397 ns.
proc trim_port_skew {clock bound} {
    global repair
    set removed 0
    for {set round 0} {$round < $repair(fix_port_rounds)} {incr round} {
        set pins [skew_port_registers $clock]
        set mean [mean_arrival $pins]
        set done 0
        foreach pin $pins {
            set value [arrival $pin]
            if {$value eq "" || $value - $mean <= $bound} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
                set driver [driver_of $net]
                if {$driver eq ""} {
                    break
                }
                set inst [$driver getInst]
                if {[is_balance_buffer $inst]} {
                    set name  [$inst getName]
                    set delay [expr {[arrival [get_pins $name/X]] - [arrival [get_pins $name/A]]}]
                    set room  [skew_setup_room [clocked_cells_below [output_net $inst] 0] advance $repair(fix_setup_margin)]
                    if {$room eq "INF" || $room >= $delay} {
                        puts [format "Port skew: %s %.3f ns after the mean %.3f, %s removed (%.3f ns)" \
                            [get_full_name $pin] [expr {$value - $mean}] $mean $name $delay]
                        incr done [remove_buffer_cell $inst]
                    }
                    break
                }
                set input [pin_of $inst A]
                if {$input eq "NULL"} {
                    break
                }
                set net [$input getNet]
            }
        }
        incr removed $done
        if {$done == 0} {
            break
        }
    }
    puts "Port skew: $clock, $removed balance buffers removed"
}

# ============================================================================
# SRAM clock delay
# ============================================================================

# An SRAM input that still misses setup after the sizing gets the SRAM's
# clock later, by balance buffers on its clock pin, one at a time, while
# the SRAM's outputs keep the setup margin and its lead the closing
# ECO's floor, each less the delay that one more buffer is taken to add
# (run 74: the template SRAM's A_MEN at -0.27 ns, fed from the issue
# logic, after the ECO had moved the SRAM's tap up the tree and its lead
# from 0.989 to 1.187 ns). An input whose hold falls under the hold
# margin is left to the hold repair that follows, which delays its
# short paths and so can take back up to the same amount of its setup
# slack: each such input needs setup and hold slack that together reach
# both margins.

# The SRAM lead as macro_lead in eco.tcl gives it: the mean clock arrival
# of the flops at the SRAM's pins less the SRAM's own
proc fix_macro_lead {inst} {
    set values [lmap pin [macro_flops $inst] {arrival $pin}]
    set values [lsearch -all -inline -not -exact $values ""]
    set clock [arrival [get_pins [$inst getName]/A_CLK]]
    if {![llength $values] || $clock eq ""} {
        return ""
    }
    return [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values] - $clock}]
}

# Setup and hold slack of each functional input of the SRAM, and the
# worst setup slack out of its data outputs
proc macro_pin_slacks {inst} {
    set inputs {}
    set setup_out INF
    foreach pin [get_pins -quiet [$inst getName]/A_*] {
        set lib_pin [get_property $pin lib_pin_name]
        if {$lib_pin eq "A_CLK" || [string match A_BIST* $lib_pin]} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup in {"" -INF}} {
            set setup INF
        }
        if {[get_property $pin direction] eq "input"} {
            set hold [get_property $pin slack_min]
            if {$hold in {"" -INF}} {
                set hold INF
            }
            lappend inputs [list $lib_pin $setup $hold]
        } elseif {$setup ne "INF"} {
            set setup_out [expr {$setup_out eq "INF" ? $setup : min($setup_out, $setup)}]
        }
    }
    return [list $inputs $setup_out]
}

proc delay_failing_macros {} {
    global repair cts
    set added 0
    set step $repair(fix_macro_step_ns)
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        for {set k 0} {$k <= $repair(fix_macro_buffers)} {incr k} {
            lassign [macro_pin_slacks $inst] inputs setup_out
            set setup_in INF
            set hold_in INF
            set window_short {}
            foreach input $inputs {
                lassign $input lib_pin setup hold
                if {$setup ne "INF"} {
                    set setup_in [expr {$setup_in eq "INF" ? $setup : min($setup_in, $setup)}]
                }
                if {$hold ne "INF"} {
                    set hold_in [expr {$hold_in eq "INF" ? $hold : min($hold_in, $hold)}]
                }
                if {$hold ne "INF" && $setup ne "INF" && $hold - $step < $repair(fix_hold_margin)
                    && $setup + $hold < $repair(fix_setup_margin) + $repair(fix_hold_margin)} {
                    lappend window_short $lib_pin
                }
            }
            if {$setup_in eq "INF" || $setup_in >= $repair(fix_setup_margin)} {
                break
            }
            set lead [fix_macro_lead $inst]
            set state [format "inputs %.3f ns, outputs %s, input hold %s, lead %s" $setup_in \
                $setup_out $hold_in $lead]
            if {$k == $repair(fix_macro_buffers) || $lead eq ""
                || $lead - $step < $repair(fix_macro_lead_min_ns)
                || ($setup_out ne "INF" && $setup_out - $step < $repair(fix_setup_margin))
                || [llength $window_short]} {
                puts "SRAM delay: [$inst getName] stops with $state, short windows at {$window_short}"
                break
            }
            puts "SRAM delay: [$inst getName] $state, one balance buffer on its clock pin"
            # Placed at the clock pin, as the chain step puts a buffer
            # back, and legalized with the other changed cells below
            set box [[pin_of $inst A_CLK] getBBox]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            insert_buffer -buffer_cell $cts(balance_buffer) \
                -load_pins [get_pins [$inst getName]/A_CLK] \
                -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
                -buffer_name fix_macro_$added -net_name fix_macro_net_$added
            incr added
        }
    }
    puts "SRAM delay: $added balance buffers"
}

# ============================================================================
# Buffers legalized as they are put in
# ============================================================================

# buffer_beside (eco_post_procs.tcl) puts a buffer at its driver's pin;
# here the buffer is legalized at once, with every other cell held, and
# its two nets are estimated again from its new place (the timer would
# read them from the old one until the next resizer command), so that
# the trials of buffer_sram_inputs and buffer_weak_drivers read the
# place that it keeps. Legalized only with the other
# changed cells after the repair, the buffers of run 78's func session
# stood up to 39 um from their drivers in the rows beside the SRAMs: the
# session ended at +0.003 ns on its estimate, and the settle session read
# -0.149 ns (bank 6's A_DIN[7]) on the extraction of their route.
rename buffer_beside buffer_beside_at_driver
proc buffer_beside {db_pin net cell name} {
    set found [buffer_beside_at_driver $db_pin $net $cell $name]
    if {$found ne ""} {
        set inst [[ord::get_db_block] findInst $found]
        legalize_changed [list $inst]
        foreach iterm [$inst getITerms] {
            set buffer_net [$iterm getNet]
            if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND}} {
                est::estimate_parasitic_net [get_nets [$buffer_net getName]]
            }
        }
    }
    return $found
}

# ============================================================================
# SRAM data inputs with slow slews
# ============================================================================

# Each SRAM input on a path that misses the setup margin, whose slew at
# slow passes the bound, is tried with a buffer of each cell beside its
# driver for the whole net; the best stays where the pin's setup slack
# gains the step and its hold slack stays at or above the lesser of the
# margin and its value before (settings_fix.tcl). The driver then loads
# only the buffer, and the buffer drives the wire to the pin and its
# diodes, which stay on that net. Returns the buffers added.
proc buffer_sram_inputs {prefix} {
    global repair
    set pins {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $repair(fix_setup_margin)] {
        set pin [get_property $path endpoint]
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || ![[[$db_pin getInst] getMaster] isBlock]} {
            continue
        }
        if {[get_property $pin slew_max] <= $repair(fix_sram_input_slew_ns)} {
            continue
        }
        lappend pins [get_full_name $pin]
    }
    set added {}
    foreach name [lsort -unique $pins] {
        set pin [get_pins $name]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getInst] isDoNotTouch] || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        set before_setup [get_property $pin slack_max]
        set before_hold  [get_property $pin slack_min]
        set before_slew  [get_property $pin slew_max]
        set hold_floor   [expr {min($before_hold, $repair(fix_hold_margin))}]
        set best ""
        set best_slack [expr {$before_setup + $repair(fix_sram_input_gain_ns)}]
        set buffer ${prefix}_[llength $added]
        foreach cell $repair(fix_sram_input_buffers) {
            set found [buffer_beside $driver $net $cell $buffer]
            if {$found eq ""} {
                continue
            }
            set setup [get_property $pin slack_max]
            set hold  [get_property $pin slack_min]
            if {$setup > $best_slack && $hold >= $hold_floor} {
                set best $cell
                set best_slack $setup
            }
            # (the name matches: remove_buffers with a name that matches
            # nothing takes every buffer out)
            remove_buffers $found
            set net [[sta::sta_to_db_pin $pin] getNet]
        }
        if {$best eq ""} {
            puts [format "SRAM input: %s slack %.3f ns, slew %.3f ns, no buffer gains" \
                $name $before_setup $before_slew]
            continue
        }
        set found [buffer_beside $driver $net $best $buffer]
        if {$found eq ""} {
            continue
        }
        puts [format "SRAM input: %s slack %.3f to %.3f ns, slew %.3f to %.3f ns, hold %.3f to %.3f ns, %s %s added" \
            $name $before_setup [get_property $pin slack_max] $before_slew [get_property $pin slew_max] \
            $before_hold [get_property $pin slack_min] $best $found]
        lappend added $found
    }
    puts "SRAM inputs: [llength [lsort -unique $pins]] tried, [llength $added] buffered"
    return $added
}

# The weak-driver step of the last stage on this session's own margin and
# rounds (settings_fix.tcl)
proc buffer_weak_drivers_fix {prefix} {
    global repair
    set saved [list $repair(eco_post_weak_rounds) $repair(eco_post_setup_margin)]
    set repair(eco_post_weak_rounds)  $repair(fix_weak_rounds)
    set repair(eco_post_setup_margin) $repair(fix_setup_margin)
    set added [buffer_weak_drivers $prefix]
    lassign $saved repair(eco_post_weak_rounds) repair(eco_post_setup_margin)
    return $added
}

# ============================================================================
# Capacitance
# ============================================================================

# A driver over its capacitance limit at the slow corner, or within the
# margin of it, gets a buffer beside it for its whole net, from the
# timer's report of the worst pins (run 74: sign-off read the template
# SRAM's A_DOUT[54] at 64.44 fF against 64 fF, after the last stage had
# sized its loads). Clock nets are left to the tree's own steps.
proc buffer_capacitance_misses {} {
    global build_dir repair
    set file $build_dir/fix_capacitance.rpt
    report_check_types -max_capacitance -max_count 2000 -scenes slow -digits 5 > $file
    set drivers {}
    set in [open $file r]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit value]} {
            continue
        }
        if {$value * (1 + $repair(fix_cap_margin) / 100.0) <= $limit} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        set net [$db_pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[lsearch -exact $drivers $name] < 0} {
            lappend drivers $name
        }
    }
    close $in
    set added 0
    foreach name $drivers {
        set db_pin [sta::sta_to_db_pin [get_pins $name]]
        set net [$db_pin getNet]
        set buffer [buffer_beside $db_pin $net $repair(fix_cap_buffer) fix_cap_$added]
        puts "Capacitance: $name, buffer [expr {$buffer eq {} ? {not inserted} : $buffer}]"
        incr added
    }
    puts "Capacitance: [llength $drivers] drivers within $repair(fix_cap_margin)% of their limit"
}

# ============================================================================
# SRAM input slew
# ============================================================================

# An SRAM input whose slew at any corner read is within the margin of its
# limit gets a buffer for the loads of its net within the group distance
# of it (its neighbouring SRAM pins and their diodes), placed at them and
# legalized; the diodes go with the pins to the buffer's net. Where every
# load of the net is that near, the buffer goes beside the driver for the
# whole net (buffer_beside). A pin that an earlier buffer of this step
# already took is passed by.
proc buffer_slew_misses {} {
    global build_dir repair
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set group [expr {round($repair(fix_slew_group_um) * $dbu)}]
    set file $build_dir/fix_slew.rpt
    report_check_types -max_slew -max_count 2000 -digits 5 > $file
    set pins {}
    set in [open $file r]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit value]} {
            continue
        }
        if {$value * (1 + $repair(fix_slew_margin) / 100.0) <= $limit} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || ![[[$db_pin getInst] getMaster] isBlock]} {
            continue
        }
        if {[lsearch -exact $pins $name] < 0} {
            lappend pins $name
        }
    }
    close $in
    set added 0
    set taken {}
    foreach name $pins {
        if {[lsearch -exact $taken $name] >= 0} {
            continue
        }
        set db_pin [sta::sta_to_db_pin [get_pins $name]]
        set net [$db_pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        lassign [$db_pin getAvgXY] ok x y
        set loads {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] ok lx ly
            if {abs($lx - $x) + abs($ly - $y) > $group} {
                continue
            }
            set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set loads [concat $loads [get_pins $load_name]]
            lappend xs $lx
            lappend ys $ly
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend taken [string map {\\ ""} $load_name]
            }
        }
        set before [get_property [get_pins $name] slew_max]
        if {[llength $loads] == [llength [input_iterms $net]]} {
            # Every load is near the pin: the driver is weak for the
            # whole net, which gets a buffer beside it
            set driver [driver_of $net]
            if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
                puts "SRAM slew: $name, no driver to buffer"
                continue
            }
            set found [buffer_beside $driver $net $repair(fix_slew_buffer) fix_slew_$added]
            puts [format "SRAM slew: %s %.3f to %.3f ns, whole net to %s" $name $before \
                [get_property [get_pins $name] slew_max] $found]
            incr added
            continue
        }
        set cx [expr {[tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs] / $dbu}]
        set cy [expr {[tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys] / $dbu}]
        set buffer fix_slew_$added
        insert_buffer -buffer_cell $repair(fix_slew_buffer) -net [get_nets [$net getName]] \
            -load_pins $loads -location [list $cx $cy] -buffer_name $buffer -net_name ${buffer}_net
        set inst ""
        foreach iterm [[$db_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst ne "" && [string match ${buffer}* [$inst getName]]} {
            legalize_changed [list $inst]
            foreach iterm [$inst getITerms] {
                set buffer_net [$iterm getNet]
                if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND}} {
                    est::estimate_parasitic_net [get_nets [$buffer_net getName]]
                }
            }
            puts [format "SRAM slew: %s %.3f to %.3f ns, %d loads to %s" $name $before \
                [get_property [get_pins $name] slew_max] [llength $loads] [$inst getName]]
            incr added
        } else {
            puts "SRAM slew: $name, no buffer inserted"
        }
    }
    puts "SRAM slew: [llength $pins] pins within $repair(fix_slew_margin)% of their limit, $added buffers"
}

# ============================================================================
# Port registers in shift mode
# ============================================================================

# In shift mode every port is on the test clock, and sign-off holds the
# port registers within 3% of its 50 ns period (1.5 ns) of their mean at
# each corner. The AHB registers' branch behind their clock mux is
# shorter than the core's (run 74: u_ahb_regs count[9] at 2.583 ns
# against a mean of 4.157 ns at slow, 103 of 592 port registers over).
# While port registers are early by more than the bound, the mux output
# net above the earliest gets a balance buffer for all its loads. That
# delays the whole AHB tree in func mode too, where its ports count from
# their own registers' mean and its crossings are bounded without clock
# latency; the hold repair of this session follows.
proc shift_port_registers {} {
    global repair
    set ports [get_ports [concat {*}[dict values $repair(eco_port_skew_ports)] $repair(fix_shift_test_ports)]]
    set cells {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells]
        } else {
            lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells]
        }
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects [unique_by_name $cells] -filter "name == CLK"] {
        if {[string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        if {[llength [get_property $pin clocks]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The clock mux output net above a register's clock pin, or ""
proc clock_mux_net {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_mux2} $master]} {
            return $net
        }
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[pin_of $cell A] getNet]
        } elseif {[regexp {gcp_} $master]} {
            set net [[pin_of $cell CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc delay_early_shift_roots {} {
    global repair cts
    set added 0
    for {set round 0} {$round <= $repair(fix_shift_root_buffers)} {incr round} {
        set pins [shift_port_registers]
        set mean [mean_arrival $pins]
        set earliest ""
        set first ""
        set early 0
        foreach pin $pins {
            set value [arrival $pin]
            if {$value eq ""} {
                continue
            }
            if {$first eq "" || $value < [arrival $first]} {
                set first $pin
            }
            if {$mean - $value <= $repair(fix_shift_skew_ns)} {
                continue
            }
            incr early
            if {$earliest eq "" || $value < [arrival $earliest]} {
                set earliest $pin
            }
        }
        if {$earliest eq ""} {
            puts [format "Shift port skew: %d port registers, mean %.3f ns, earliest %s at %.3f ns, none early by over %.2f ns" \
                [llength $pins] $mean [get_full_name $first] [arrival $first] $repair(fix_shift_skew_ns)]
            break
        }
        set state [format "%d port registers, mean %.3f ns, %d early, earliest %s at %.3f ns" \
            [llength $pins] $mean $early [get_full_name $earliest] [arrival $earliest]]
        set net [clock_mux_net $earliest]
        if {$round == $repair(fix_shift_root_buffers) || $net eq ""} {
            puts "Shift port skew: stops with $state"
            break
        }
        puts "Shift port skew: $state, one balance buffer on [$net getName]"
        set driver [driver_of $net]
        lassign [$driver getAvgXY] ok x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cts(balance_buffer) -net [get_nets [$net getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name fix_shift_root_$added -net_name fix_shift_root_net_$added
        incr added
    }
    puts "Shift port skew: $added balance buffers"
}

set snapshot [cell_snapshot]
if {$mode eq "func"} {
    foreach clock $repair(eco_port_skew_clocks) {
        trim_port_skew $clock $repair(fix_port_skew_ns)
    }
    remove_chain_buffers $repair(fix_setup_margin) [expr {$repair(chain_hold_room) + $repair(fix_hold_margin)}]
}
report_scenes $report_dir/fix_${mode}_chains.txt
# Nets with loads, no wire and no guides at the end are made again as
# new nets (renew_nets), which the incremental global route takes: a net
# that had no guides when that route started stays out of it, and so did
# two nets that the weak-driver trials had made under it (run 80:
# fix_weak_settle_0_net18861 and fix_weak_settle_5_net18887 were left
# without guides or wire, and sign-off found them open). A net with
# guides is the route's own: it routes what the edits touched, and
# renewing such a net can stop the session (run 77's settle session:
# segmentation fault in the global router's removeNet, from
# dbNet::destroy, on 155 nets of 59 pin swaps, all with guides).
global_route -start_incremental

# ============================================================================
# Repair
# ============================================================================

# Sizing only, as in the last stage (eco_post.tcl)
if {$mode in {func settle}} {
    buffer_sram_inputs fix_din_$mode
    buffer_weak_drivers_fix fix_weak_$mode
    repair_timing -setup -setup_margin $repair(fix_setup_margin) \
        -max_utilization $repair(max_utilization) -repair_tns 100 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    delay_failing_macros
    buffer_capacitance_misses
    buffer_slew_misses
} else {
    delay_early_shift_roots
}
repair_timing -hold -hold_margin $repair(fix_hold_margin) \
    -max_buffer_percent $repair(max_buffer_percent) \
    -max_utilization $repair(max_utilization)

report_checks -path_delay max -group_path_count 5 -format end > $report_dir/fix_${mode}_ends.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/fix_${mode}_hold_ends.txt
top_up_sram_diodes sram_diode_fix_$mode [changed_cells $snapshot]
set changed [changed_cells $snapshot]
legalize_changed $changed
check_placement -verbose

# Rows that took hold cells or antenna diodes after the ECO route's top-up
# are topped up in their free sites (run 61f: three rows held such cells
# and no decap)
set decap_prefix decap_fix_$mode
set decap_force 0
source flow/decap_rows.tcl
report_scenes $report_dir/fix_${mode}_after.txt
set wireless [lmap net [wireless_nets] {$net getName}]
unroute_nets_of [changed_cells $snapshot]
set nets {}
foreach name $open_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
reroute_nets $nets
set nets {}
set routed 0
foreach name [lsort -unique [concat $wireless $open_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        lappend nets $net
    } else {
        incr routed
    }
}
puts "Nets with loads and no wire, left to the incremental route: $routed"
puts "Nets with loads and no wire, made again for the route: [renew_nets $nets]"
connect_supplies

# ============================================================================
# Incremental route
# ============================================================================

global_route -end_incremental -congestion_report_file $report_dir/fix_${mode}_congestion.rpt
route_with_antenna_repair
write_db $output_db
