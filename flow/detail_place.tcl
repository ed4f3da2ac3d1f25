# ----------------------------------------------------------------------------
# detail_place.tcl
# Electrical repair, timing repair and legal placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/5_global_place.odb
source flow/corners.tcl
read_sdc $sdc(func)
source $platform/setRC.tcl
set_dont_use $synth(dont_use)

# ============================================================================
# Repair
# ============================================================================

repair_tie_fanout -separation $place(tie_separation) [join $synth(tie_low) /]
repair_tie_fanout -separation $place(tie_separation) [join $synth(tie_high) /]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place(setup_margin) -max_passes $place(repair_passes)

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

# The slow corner sets every setup path, so the summary's worst figures are
# the slow corner's
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count $place(report_paths) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $report_dir/place_setup.rpt
report_checks -scenes slow -path_delay max -group_path_count $place(report_paths) \
    -format end > $report_dir/place_summary.rpt
report_worst_slack -max -digits 3 >> $report_dir/place_summary.rpt
report_tns -max -digits 3 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_summary.rpt
tee -quiet -file $report_dir/place_cells.rpt {report_cell_usage -verbose}

write_db $build_dir/6_placed.odb
