# ----------------------------------------------------------------------------
# eco.tcl
# Repair on the extracted timing of the routed design
# ----------------------------------------------------------------------------

# WRANGEL_MODE picks the mode, func first and shift on its result, as in
# the repair stage. The repaired placement is routed again by
# eco_route.tcl: on this database the router reads its own routes back
# with faults (DRT-1010 on wire ends at off-grid SRAM pins and ports, and
# about 580,000 violations once those nets were routed again, run 07), so
# an incremental detailed route does not converge.

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

set mode [setting_from_env WRANGEL_MODE func]
read_db [expr {$mode eq "func" ? $checkpoint(route) : $checkpoint(eco_func)}]
file mkdir $report_dir
set block [ord::get_db_block]

# ============================================================================
# Extracted timing
# ============================================================================

# The func session extracts the routed design. The shift session reads
# that SPEF, and estimates the nets that the func session changed.
set spef $build_dir/eco_route.spef
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $route(rcx_rules)
    write_spef $spef
}
uplevel #0 source flow/corners.tcl
wire_rc_every_scene
foreach line [kit_rc_lines set_layer_rc] {
    eval $line
}
set ::clock_tree_built 1
estimate_parasitics -placement
read_spef $spef
read_sdc $sdc($mode)
set_dont_use $synth(dont_use)
report_scenes $report_dir/eco_${mode}_before.txt

# ============================================================================
# Repair
# ============================================================================

# The placement is legalized as a whole, since it is routed again after
# the repair
if {$mode eq "func"} {
    repair_design -max_utilization $repair(max_utilization)
}
repair_timing -setup -setup_margin $repair(eco_setup_margin) \
    -max_utilization $repair(max_utilization) -repair_tns 100
repair_timing -hold -hold_margin $repair(eco_hold_margin) \
    -max_buffer_percent $repair(max_buffer_percent) \
    -max_utilization $repair(max_utilization)
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
read_spef $spef
report_scenes $report_dir/eco_${mode}_after.txt
write_db [expr {$mode eq "func" ? $checkpoint(eco_func) : $checkpoint(eco_repair)}]
