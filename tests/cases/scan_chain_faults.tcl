# ----------------------------------------------------------------------------
# scan_chain_faults.tcl
# Netlist with broken scan chains for check_scan_shift
# ----------------------------------------------------------------------------

# Chain 3 skips one flop, so it comes out one bit short. Chain 5 passes an
# inverter between two flops, as a link taken from an inverted output would.

source flow/settings.tcl
source flow/settings_back_end.tcl
read_db $::env(WRANGEL_CHECK_DB)
set block [ord::get_db_block]

proc chain_flops {chain} {
    set flops {}
    set file [open $::chain_file]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] id position name
        if {$id == $chain} {
            lappend flops [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
        }
    }
    close $file
    return $flops
}

proc scan_input {inst} {
    return [[$inst findITerm SCD] getNet]
}

set chain [chain_flops 3]
set skipped [lindex $chain 100]
set after   [lindex $chain 101]
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect [scan_input $skipped]

set chain [chain_flops 5]
set after [lindex $chain 201]
set link [scan_input $after]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_fault_inverter]
$inverter setLocation {*}[$after getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block scan_fault_inverted]
[$inverter findITerm A] connect $link
[$inverter findITerm Y] connect $inverted
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $inverted

write_verilog -remove_cells $fill(physical_cells) $::env(WRANGEL_FAULTY_NETLIST)
