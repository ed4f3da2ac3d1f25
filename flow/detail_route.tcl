# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing with antenna clean-up
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

read_db $checkpoint(groute)
file mkdir $report_dir

# ============================================================================
# Detailed route
# ============================================================================

# Metal1 is open to the router for pin access, while global routing starts
# on Metal2
set_routing_layers -signal Metal1-$route(max_layer)
detailed_route \
    -droute_end_iter $route(droute_passes) \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1

# ============================================================================
# Antennas
# ============================================================================

# Diodes that the global-route repair could not foresee are added here, and
# each round costs another pass of the router over the changed nets
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file $report_dir/antenna_$round.rpt]
    puts "Antenna round $round: $violations nets in violation"
    if {$violations == 0} {
        break
    }
    repair_antennas $route(antenna_cell) -iterations $route(antenna_iterations) \
        -ratio_margin $route(antenna_margin)
    connect_supplies
    detailed_route \
        -droute_end_iter $route(droute_passes) \
        -output_drc $report_dir/route_drc.rpt \
        -verbose 1
}

write_db $checkpoint(route)
write_def $checkpoint(route_def)
