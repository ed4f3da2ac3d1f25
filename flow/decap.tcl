# ----------------------------------------------------------------------------
# decap.tcl
# Decap cells in every row ahead of routing
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

read_db $checkpoint(diodes)

source flow/decap_rows.tcl

# ============================================================================
# Supplies and save
# ============================================================================

connect_supplies
check_placement -verbose
write_db $checkpoint(physical)
