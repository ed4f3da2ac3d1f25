# ----------------------------------------------------------------------------
# eco_post.tcl
# Last repairs on the routed database, routed incrementally
# ----------------------------------------------------------------------------

# WRANGEL_MODE picks the session: func (clock drivers, clock-pin slew,
# register skew, launch advance, capture delay, setup, hold and tie nets)
# on the ECO's route, then skew (register skew, setup and hold) on its
# result. Both time the func mode. Each session reads the extraction of its database
# (extract.tcl) with sign-off's rules and capacitance factors; on run 19's
# route that extraction equalled sign-off's SPEF net for net, and the
# timer read sign-off's figures (setup -0.342 ns, hold -0.130 ns fast).
# Only the changed cells move, only their nets lose their wires, and the
# detailed router keeps every other wire: on run 19, 92 hold cells routed
# to 0 violations in 19 minutes at 8 threads.

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
source flow/route_antennas.tcl
source flow/settings_eco.tcl
source flow/settings_post.tcl
source flow/clock_balance.tcl
source flow/eco_procs.tcl
source flow/eco_post_procs.tcl
source flow/register_skew.tcl
source flow/chain_buffers.tcl
source flow/sram_diodes.tcl
source flow/sram_diode_top_up.tcl
set_thread_count $threads

set mode [setting_from_env WRANGEL_MODE func]
if {$mode ni {func skew}} {
    error "eco_post.tcl: WRANGEL_MODE $mode, not func or skew"
}
# Both sessions time the func mode; shift's hold was repaired by the ECO
set sdc_mode func
read_db [expr {$mode eq "func" ? $checkpoint(eco) : $checkpoint(post_func)}]
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Extracted timing
# ============================================================================

set spef $build_dir/post_$mode.spef
extract_corners [expr {$mode eq "func" ? $checkpoint(eco) : $checkpoint(post_func)}] \
    $spef $report_dir/post_${mode}_extract.log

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
# The clock edits come before the incremental global route: the resizer's
# buffer removal under that route stopped the next timing update with
# GRT-0703 (trial on run 41's route), and before it ran clean (run 47).
# The changed nets are estimated, the others keep the extraction.
estimate_parasitics -placement
foreach corner [dict keys $repair(eco_cap_scale)] {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
}
read_sdc $sdc($sdc_mode)
set_dont_use $synth(dont_use)
report_scenes $report_dir/post_${mode}_before.txt
# Open nets of the database read are routed again in this session, after
# the repair (an edit of their pins before it stops the estimator,
# EST-0104, trial on run 22)
set open_nets [lmap net [unannotated_nets $report_dir/post_${mode}_unannotated.txt] {$net getName}]
puts "Open nets with loads: [llength $open_nets]"

# ============================================================================
# Clock edits
# ============================================================================

set snapshot [cell_snapshot]
if {$mode eq "func"} {
    strengthen_clock_drivers
    puts "Clock pin slew before: [worst_clock_pin_slew]"
    repair_clock_pin_slew
    puts "Clock pin slew after: [worst_clock_pin_slew]"
}
# core_clk's registers into one window (register_skew.tcl), in the first
# session on the ECO's route and again in the second on the extraction of
# the first one's route
balance_register_skew core_clk $repair(eco_post_skew_prefix_$mode) $repair(eco_post_skew_window_ns) \
    $repair(eco_post_skew_rounds) 1 1 $repair(eco_post_setup_margin) $repair(eco_post_straighten_um)
report_scenes $report_dir/post_${mode}_balanced.txt
global_route -start_incremental

# ============================================================================
# Repair
# ============================================================================

if {$mode eq "func"} {
    advance_launch_registers
    delay_failing_leaves post_skew
    buffer_weak_drivers post_weak
}
# Sizing and pin swaps only: on the routed database the resizer's
# buffering and buffer removal build their trees from the global route
# and stopped (RSZ-0074, and a crash in buffer removal, trials on run 19's
# route)
repair_timing -setup -setup_margin $repair(eco_post_setup_margin) \
    -max_utilization $repair(max_utilization) -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $repair(eco_post_hold_margin) \
    -max_buffer_percent $repair(max_buffer_percent) \
    -max_utilization $repair(max_utilization)
# The tie cells are edited in the database itself, which leaves the
# estimator's nets stale: any later command of the resizer stops with
# EST-0104 (run 33's first session, at the clock-pin slew repair), so
# this comes after the last of them
if {$mode eq "func"} {
    share_tie_nets
}

report_checks -path_delay max -group_path_count 5 -format end > $report_dir/post_${mode}_ends.txt
report_checks -path_delay max -fields {cap slew} -digits 3 > $report_dir/post_${mode}_worst.txt
top_up_sram_diodes sram_diode_post_$mode [changed_cells $snapshot]
set changed [changed_cells $snapshot]
legalize_changed $changed
check_placement -verbose
# The estimate after the repair, before the changed nets lose their wires
report_scenes $report_dir/post_${mode}_after.txt
# Nets that have loads and no wire before any wire is taken off: left so
# by the repair, or open in the database read
set wireless [lmap net [wireless_nets] {$net getName}]
unroute_nets_of [changed_cells $snapshot]
set nets {}
foreach name $open_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
puts "Open nets routed again: [llength $nets] of [llength $open_nets]"
reroute_nets $nets
set nets {}
foreach name [lsort -unique [concat $wireless $open_nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
puts "Nets with loads and no wire, made again for the route: [renew_nets $nets]"
connect_supplies

# ============================================================================
# Incremental route
# ============================================================================

global_route -end_incremental -congestion_report_file $report_dir/post_${mode}_congestion.rpt
route_with_antenna_repair
write_db [expr {$mode eq "func" ? $checkpoint(post_func) : $checkpoint(post)}]
