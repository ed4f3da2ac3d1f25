# ----------------------------------------------------------------------------
# extract.tcl
# Extraction of a routed database, in a session of its own
# ----------------------------------------------------------------------------

# WRANGEL_EXTRACT_DB names the database, WRANGEL_EXTRACT_SPEF the SPEF
# written at nominal. OpenRCX rewrites the wires of the database that it
# extracts, and the detailed router then reads their ends at off-grid SRAM
# pins and ports as non-orthogonal wires (DRT-1010 on 68 nets after an
# extraction in the same session, run 20; none on the same database read
# straight from its file, trial on run 19). The stages that route further
# therefore never extract their own database: they run this script.

source flow/settings.tcl
source flow/settings_back_end.tcl
set_thread_count $threads

read_db $env(WRANGEL_EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $route(rcx_rules)
write_spef $env(WRANGEL_EXTRACT_SPEF)
