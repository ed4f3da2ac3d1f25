# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing and antenna repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

read_db $checkpoint(physical)
load_mode func
set_dont_use $synth(dont_use)
file mkdir $report_dir

# ============================================================================
# Layers
# ============================================================================

set_routing_layers -signal $route(min_layer)-$route(max_layer) \
    -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================

# Any overflow left after the congestion iterations stops the stage
set congestion_flag {}
if {$route(allow_congestion)} {
    set congestion_flag -allow_congestion
}
global_route \
    -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose {*}$congestion_flag

estimate_parasitics -global_routing
report_scenes $report_dir/global_route_timing.txt

# ============================================================================
# Clock balance on the global routes
# ============================================================================

# The tree was balanced on placement estimates, and its routed wires move
# the leaves by up to 0.4 ns (run 07: merge entries 0.85 ns ahead of the
# crossbar registers that feed them). Early leaves are balanced again on
# the global routes.
# insert_buffer legalizes each new buffer, and the legalizer must have
# been set up in this session (a division by zero otherwise)
detailed_placement
source flow/clock_balance.tcl
set cts(balance_percentile) [setting_from_env WRANGEL_BALANCE_PERCENTILE $cts(balance_percentile)]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -global_routing
    if {[balance_leaves $round grbal] == 0} {
        break
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$congestion_flag
}
foreach line $balance_log {
    puts "Clock balance at global route: $line"
}
puts "Clock balance at global route: $balance_index buffers"
estimate_parasitics -global_routing
report_scenes $report_dir/global_route_balance_timing.txt

# ============================================================================
# Repair on the global routes
# ============================================================================

# Long nets are first seen at their routed length here, and detailed
# routing and extraction only add to it, so setup is repaired with margin.
repair_design -max_utilization $repair(max_utilization) \
    -slew_margin $repair(route_slew_margin) -cap_margin $repair(route_cap_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_flag

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair(route_setup_margin) \
    -max_utilization $repair(max_utilization) -repair_tns 100
repair_timing -hold -hold_margin $repair(hold_margin) \
    -max_buffer_percent $repair(max_buffer_percent) \
    -max_utilization $repair(max_utilization)
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_flag

estimate_parasitics -global_routing
report_scenes $report_dir/global_route_repair_timing.txt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $route(antenna_cell) \
    -iterations $route(antenna_iterations) \
    -ratio_margin $route(antenna_margin) {*}$congestion_flag
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_scenes $report_dir/global_route_antenna_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 \
    > $report_dir/global_route_setup_paths.txt
write_db $checkpoint(groute)
