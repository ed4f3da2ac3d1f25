# ----------------------------------------------------------------------------
# reset_x_faults.tcl
# Netlist whose raster_valid register is never reset
# ----------------------------------------------------------------------------

# The register behind raster_valid loses its reset and holds its own value,
# so the output stays unknown from power-up.

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
read_db $::env(WRANGEL_CHECK_DB)
set block [ord::get_db_block]

set net [[find_port raster_valid] getNet]
while {1} {
    set cell [[driver_of $net] getInst]
    if {[$cell findITerm RESET_B] ne "NULL"} {
        break
    }
    set net [[$cell findITerm A] getNet]
}

set tie [new_cell sg13g2_tiehi raster_valid_fault_tie {*}[centre $cell]]
set high [new_net raster_valid_fault_high]
[$tie findITerm L_HI] connect $high
[$cell findITerm RESET_B] disconnect
[$cell findITerm RESET_B] connect $high
[$cell findITerm D] disconnect
[$cell findITerm D] connect [[$cell findITerm Q] getNet]

write_verilog -remove_cells $fill(physical_cells) $::env(WRANGEL_FAULTY_NETLIST)
