# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing with antenna clean-up
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
source flow/route_antennas.tcl
set_thread_count $threads

read_db $checkpoint(groute)
file mkdir $report_dir

# ============================================================================
# Detailed route
# ============================================================================

# Metal1 is open to the router for pin access, while global routing starts
# on Metal2
route_with_antenna_repair

write_db $checkpoint(route)
