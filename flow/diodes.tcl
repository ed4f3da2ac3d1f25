# ----------------------------------------------------------------------------
# diodes.tcl
# Antenna diodes at the SRAMs ahead of routing
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
source flow/sram_diodes.tcl
set_thread_count $threads

read_db $checkpoint(repair)
add_sram_diodes sram_diode

# ============================================================================
# Supplies and save
# ============================================================================

connect_supplies
check_placement -verbose
write_db $checkpoint(diodes)
