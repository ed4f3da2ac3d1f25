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
detail_route_with_antennas

write_db $checkpoint(route)
