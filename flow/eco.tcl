# ----------------------------------------------------------------------------
# eco.tcl
# Repair on the extracted timing of the routed design
# ----------------------------------------------------------------------------

# WRANGEL_MODE picks the mode, func first and shift on its result, as in
# the repair stage. eco_route.tcl routes the repaired placement again.
# The extraction runs in a session of its own (extract.tcl): extracted
# in this session, the database that it wrote carried wire ends that the
# router read as non-orthogonal (DRT-1010, run 07 and trials on run 19).

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
source flow/settings_eco.tcl
source flow/clock_balance.tcl
source flow/eco_procs.tcl
set_thread_count $threads

set mode [setting_from_env WRANGEL_MODE func]
read_db [expr {$mode eq "func" ? $checkpoint(route) : $checkpoint(eco_func)}]
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Extracted timing
# ============================================================================

# The func session extracts the routed design once, at nominal, and
# writes a copy for each corner with sign-off's capacitance factor. The
# shift session reads those copies, and estimates the nets that the func
# session changed.
set spef $build_dir/eco_route.spef
proc corner_spef {corner} {
    return [file rootname $::spef]_$corner.spef
}


if {$mode eq "func"} {
    extract_corners $checkpoint(route) $spef $report_dir/eco_extract.log
}

proc read_corner_spefs {} {
    estimate_parasitics -placement
    foreach {corner factor} $::repair(eco_cap_scale) {
        read_spef -corner $corner [corner_spef $corner]
    }
}

# The typical corner joins slow and fast here, since sign-off also times
# hold there (run 13: 18 SRAM inputs at -0.100 ns typical, met at slow
# and fast)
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
read_corner_spefs
read_sdc $sdc($mode)
set_dont_use $synth(dont_use)
report_scenes $report_dir/eco_${mode}_before.txt

# ============================================================================
# Clock pins and ports
# ============================================================================


# A port whose cells, antenna diodes and ties aside, are anything but one
# buffer or delay cell gets a buffer beside it (sign-off took delay cells
# at ports as buffers in run 09; its 13 misses were scan_in[3..7] into
# scan gates and scan_out[0..7] from them). Clock ports are left.
proc repair_port_buffers {} {
    global repair dbu
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set port [get_ports -quiet [$bterm getName]]
        if {$port eq "" || [sta::is_clock_src [sta::get_port_pin $port]]} {
            continue
        }
        set cells {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^sg13g2_(antennanp|tiehi|tielo)$} $master]} {
                lappend cells $master
            }
        }
        if {[llength $cells] == 0 || ([llength $cells] == 1 && [regexp {^sg13g2_(buf_|dlygate)} [lindex $cells 0]])} {
            continue
        }
        set box [$bterm getBBox]
        insert_buffer -buffer_cell $repair(port_buffer) -net [get_nets [$net getName]] \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name eco_portbuf_$added
        puts "Port buffer: [plain_name $bterm] ([$bterm getIoType]) met [join $cells {, }]"
        incr added
    }
    puts "Port buffers added: $added"
}

# Port registers more than the bound after the mean of their clock's
# port registers lose a balance buffer on their own leaf's path, one a
# round (run 11: u_readout_engine.position[0]_reg 0.543 ns after the mean
# of core_clk's, behind seven balance buffers).
proc trim_late_port_registers {clock} {
    global repair
    set removed 0
    for {set round 0} {$round < 3} {incr round} {
        set pins [skew_port_registers $clock]
        set mean [mean_arrival $pins]
        set trimmed {}
        foreach pin $pins {
            set value [arrival $pin]
            if {$value eq "" || $value - $mean <= $repair(eco_port_skew_ns)} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
                set driver [driver_of $net]
                if {$driver eq ""} {
                    break
                }
                set inst [$driver getInst]
                if {[lsearch -exact $trimmed $inst] >= 0} {
                    break
                }
                set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
                if {[regexp {^(clkbal|grbal)_} [$inst getName]] && [llength $loads] == 1} {
                    set input [[pin_of $inst A] getNet]
                    puts [format "Port skew: %s %.3f ns after the mean %.3f, %s removed" \
                        [get_full_name $pin] [expr {$value - $mean}] $mean [$inst getName]]
                    foreach iterm $loads {
                        $iterm disconnect
                        $iterm connect $input
                    }
                    [pin_of $inst A] disconnect
                    $driver disconnect
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                    lappend trimmed $inst
                    incr removed
                    break
                }
                set input [pin_of $inst A]
                if {$input eq "NULL"} {
                    break
                }
                set net [$input getNet]
            }
        }
        if {![llength $trimmed]} {
            break
        }
    }
    puts "Port skew: $clock, $removed balance buffers removed"
}

proc report_port_skew {clock} {
    set pins [skew_port_registers $clock]
    set mean [mean_arrival $pins]
    set worst 0.0
    set where ""
    foreach pin $pins {
        set value [arrival $pin]
        if {$value ne "" && abs($value - $mean) > abs($worst)} {
            set worst [expr {$value - $mean}]
            set where [get_full_name $pin]
        }
    }
    puts [format "Port skew: %s, %d port registers, mean %.3f ns, worst %+.3f ns at %s" \
        $clock [llength $pins] $mean $worst $where]
}

# The SRAM lead (own layout check: the mean arrival of the flops at an
# SRAM's pins less its clock's, 0.70 to 1.50 ns at the slow corner) grows
# when the clock-pin buffers and useful skew delay the flops around an
# SRAM (run 12: bank 7 at 1.629 ns). Balance buffers on the SRAM's clock
# pin bring a lead over the bound back under it; the setup and hold
# repair that follow see the later read data.
proc macro_lead {inst} {
    set values [lmap pin [macro_flops $inst] {arrival $pin}]
    set values [lsearch -all -inline -not -exact $values ""]
    set clock [arrival [get_pins [$inst getName]/A_CLK]]
    if {![llength $values] || $clock eq ""} {
        return ""
    }
    return [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values] - $clock}]
}

# The tap buffer that cts.tcl gave a macro, above its clock pin and any
# buffers that the clock-pin slew repair put below it
proc macro_tap_buffer {inst} {
    set net [[pin_of $inst A_CLK] getNet]
    for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match macro_clock_*_buffer [$cell getName]]} {
            return $cell
        }
        if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
            return ""
        }
        set net [[pin_of $cell A] getNet]
    }
    return ""
}

# A lead under the lower bound moves the macro's tap buffer up the tree,
# to the first net that is early by the shortfall and has a free load
# (run 61f: the clock-pin slew repair put a buffer before the clock pins
# of banks 1 and 2, 0.4 to 0.5 ns later, leads 0.443 and 0.456 ns at
# sign-off)
proc advance_macro_tap {inst shortfall room} {
    global fanout_limit
    set buffer [macro_tap_buffer $inst]
    if {$buffer eq ""} {
        puts "SRAM lead: [$inst getName] has no tap buffer to move"
        return 0
    }
    set input [pin_of $buffer A]
    set net [$input getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    set here [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set target ""
    while {$here ne ""} {
        set cell [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
            break
        }
        set net [[pin_of $cell A] getNet]
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set value [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
        if {$value ne "" && $value < $here - $room} {
            break
        }
        if {$loads < $fanout_limit} {
            set target $net
            if {$value ne "" && $value <= $here - $shortfall} {
                break
            }
        }
    }
    if {$target eq ""} {
        puts "SRAM lead: [$inst getName] has no earlier tree net with a free load"
        return 0
    }
    move_pin $input $target
    puts "SRAM lead: [$inst getName] tap [$buffer getName] moved up to [$target getName]"
    return 1
}

proc hold_macro_leads {} {
    global repair cts
    set added 0
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        for {set round 0} {$round < 4} {incr round} {
            set lead [macro_lead $inst]
            if {$lead eq "" || $lead <= $repair(eco_macro_lead_ns)} {
                break
            }
            set count [expr {max(1, int(0.67 * ($lead - $repair(eco_macro_lead_ns) + $cts(balance_tolerance_ns))
                                        / $cts(balance_step_ns)))}]
            puts [format "SRAM lead: %s %.3f ns, %d balance buffers on its clock pin" \
                [$inst getName] $lead $count]
            for {set k 0} {$k < $count} {incr k} {
                insert_buffer -buffer_cell $cts(balance_buffer) \
                    -load_pins [get_pins [$inst getName]/A_CLK] \
                    -buffer_name eco_lead_$added -net_name eco_lead_net_$added
                incr added
            }
        }
        for {set round 0} {$round < 3} {incr round} {
            set lead [macro_lead $inst]
            if {$lead eq "" || $lead >= $repair(eco_macro_lead_min_ns)} {
                break
            }
            puts [format "SRAM lead: %s %.3f ns, under %.2f" [$inst getName] $lead $repair(eco_macro_lead_min_ns)]
            if {![advance_macro_tap $inst [expr {$repair(eco_macro_lead_min_ns) - $lead}] \
                      [expr {$repair(eco_macro_lead_ns) - $lead}]]} {
                break
            }
            incr moved
        }
        set lead [macro_lead $inst]
        if {$lead ne ""} {
            puts [format "SRAM lead: %s %.3f ns" [$inst getName] $lead]
        }
    }
    puts "SRAM lead: $added balance buffers, $moved tap moves"
}

# Drivers within the margin of their slew or capacitance limit at the
# slow corner, from the timer's report of the worst pins. repair_design
# buffers by its own wire estimate, about a third of the routed
# capacitance of the long nets around the SRAMs, and leaves them (run 13:
# 33 pins up to 434 fF against 300).
proc drivers_over_limits {} {
    global build_dir repair
    set file $build_dir/eco_limits.rpt
    report_check_types -max_slew -max_capacitance -max_count 2000 -scenes slow > $file
    set drivers {}
    set in [open $file r]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit value]} {
            continue
        }
        if {$value * (1 + $repair(eco_long_net_margin) / 100.0) <= $limit} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} {
            lappend drivers $driver
        }
    }
    close $in
    return $drivers
}

# Each driver gets a strong buffer beside it for its loads beyond the near
# distance, an SRAM output for all. (replace_cell on a net read from the
# SPEF stops the estimator with EST-0104.)
proc repair_long_drivers {drivers} {
    global repair dbu
    set buffered 0
    foreach driver $drivers {
        set inst [$driver getInst]
        set near [expr {[[$inst getMaster] isBlock] ? 0 : $repair(eco_long_net_near_um) * $dbu}]
        lassign [$driver getAvgXY] ok x y
        set far {}
        foreach iterm [[$driver getNet] getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            lassign [$iterm getAvgXY] ok lx ly
            if {abs($lx - $x) + abs($ly - $y) > $near} {
                lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {![llength $far]} {
            continue
        }
        insert_buffer -buffer_cell $repair(eco_long_net_buffer) -load_pins $far \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_longbuf_$buffered -net_name eco_longnet_$buffered
        incr buffered
    }
    puts "Long nets: [llength $drivers] drivers near their limits, $buffered buffers added"
}

# ============================================================================
# Repair
# ============================================================================

# Legalization first, so that inserted cells find the legalizer set up
detailed_placement
if {$mode eq "func"} {
    repair_long_drivers [drivers_over_limits]
    repair_port_buffers
    puts "Clock pin slew before: [worst_clock_pin_slew]"
    repair_clock_pin_slew
    foreach clock $repair(eco_port_skew_clocks) {
        report_port_skew $clock
        trim_late_port_registers $clock
        report_port_skew $clock
    }
    # The scan enable stands under case analysis in both modes, and its
    # buffer tree is repaired with the case lifted
    unset_case_analysis [get_ports scan_en]
    # A weak gate on a long net stays within the Liberty slew limit
    # (2.507 ns at slow) and still moves by a nanosecond when the route
    # changes: run 16's worst path ran an a22oi_1 and a nand3_1 into
    # 0.161 and 0.136 pF at 2.07 ns of slew on this extraction, and into
    # 0.221 pF after the new route, 0.91 ns later. The ECO's own slew
    # bound makes such nets strong before the route.
    set_max_transition $repair(eco_max_transition_ns) [current_design]
    repair_design -max_utilization $repair(max_utilization) \
        -slew_margin $repair(eco_slew_margin) -cap_margin $repair(eco_cap_margin)
    set_case_analysis 0 [get_ports scan_en]
    delay_failing_leaves
    hold_macro_leads
}
# The TAP's tree follows the chain ends' mean in shift, as in the repair
# stage, for a routed database whose repair did not delay it (run 13:
# the TAP 2.944 ns before the mean of tap_tck's port registers)
if {$mode eq "shift"} {
    balance_tap_tree [port_register_pins $cts(tap_port)] eco_tap_delay
}
repair_timing -setup -setup_margin $repair(eco_setup_margin) \
    -max_utilization $repair(max_utilization) -repair_tns 100
repair_timing -hold -hold_margin $repair(eco_hold_margin) \
    -max_buffer_percent $repair(max_buffer_percent) \
    -max_utilization $repair(max_utilization)
# The placement is legalized as a whole, since eco_route.tcl routes the
# whole design again (with only the changed cells legalized, 1,271 cells
# changed against 3,130 on run 07's route, but the incremental route of
# their nets did not converge)
detailed_placement
check_placement -verbose
connect_supplies
puts "Clock pin slew after: [worst_clock_pin_slew]"

# Changed nets carry estimates, the others the extraction
report_scenes $report_dir/eco_${mode}_after.txt
write_db [expr {$mode eq "func" ? $checkpoint(eco_func) : $checkpoint(eco_repair)}]
