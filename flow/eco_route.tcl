# ----------------------------------------------------------------------------
# eco_route.tcl
# Routing of the repaired placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

read_db $checkpoint(eco_repair)
file mkdir $report_dir
set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

# Every signal wire goes, and the repaired placement is routed from new
# guides: the router cannot take its own routes back (eco.tcl)
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO route: wires of $destroyed nets removed"

# Rows that received cells after the decap stage, some of which had no
# decap at all in run 07, are topped up while the wires are out
set decap_prefix decap_eco
source flow/decap_rows.tcl

set_routing_layers -signal $route(min_layer)-$route(max_layer) \
    -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
    -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $report_dir/eco_congestion.rpt \
    -verbose
repair_antennas $route(antenna_cell) \
    -iterations $route(antenna_iterations) \
    -ratio_margin $route(antenna_margin)
check_placement -verbose
connect_supplies

# ============================================================================
# Detailed route
# ============================================================================

detail_route_with_antennas
write_db $checkpoint(eco)
write_def [file rootname $checkpoint(eco)].def
