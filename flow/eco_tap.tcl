# ----------------------------------------------------------------------------
# eco_tap.tcl
# The TAP's clock against the chain registers in shift, at one corner
# ----------------------------------------------------------------------------

# The TAP's registers against the mean of the chain registers in shift,
# and hold in shift, with the slow corner alone, as sign-off times them.
# In run 16 the ECO's shift session put its TAP delay ahead of the root of
# tap_tck's tree, which also feeds the clock muxes, so every register
# moved with the TAP (port registers' mean 6.742 ns before, 9.184 ns
# after) and sign-off read the TAP 2.96 ns ahead. balance_tap_tree now
# delays only branches that reach no clock mux (clock_balance.tcl), and
# this stage checks the balance on one corner and adds delay if the TAP
# is still more than the lag ahead. Its hold repair covers the scan
# inputs into the lane skid registers, which the three-corner session
# read as met (+0.211 ns) and one corner reads at -0.088 ns (run 18).

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
source flow/settings_eco.tcl
source flow/clock_balance.tcl
set_thread_count $threads

set mode shift
read_db $checkpoint(eco_repair)
file mkdir $report_dir

define_corners slow
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
wire_rc_every_scene
foreach line [kit_rc_lines set_layer_rc] {
    eval $line
}
set ::clock_tree_built 1
estimate_parasitics -placement
read_spef -corner slow $build_dir/eco_route_slow.spef
read_sdc $sdc(shift)
set_dont_use $synth(dont_use)

set tap_pins [get_pins -quiet -of_objects [get_cells -quiet u_tap_controller.*] -filter "name == CLK"]
set port_pins [port_register_pins $cts(tap_port)]
puts [format "TAP at one corner: TAP registers %.3f ns, %d port registers %.3f ns, before" \
    [mean_arrival $tap_pins] [llength $port_pins] [mean_arrival $port_pins]]
report_scenes $report_dir/eco_tap_before.txt
# insert_buffer legalizes each new cell, and the legalizer must have been
# set up in this session
detailed_placement
set ::tap_keep_parasitics 1
set cts(tap_lag_ns) $repair(eco_tap_lag_ns)
balance_tap_tree $port_pins eco_tap
# Hold in shift at one corner: the three-corner session of eco.tcl read
# the scan inputs into the lane skid registers as met, and sign-off read
# -0.244 ns at slow (run 16)
repair_timing -hold -hold_margin $repair(eco_hold_margin) \
    -max_buffer_percent $repair(max_buffer_percent) \
    -max_utilization $repair(max_utilization)
detailed_placement
check_placement -verbose
connect_supplies
puts [format "TAP at one corner: TAP registers %.3f ns, port registers %.3f ns, after" \
    [mean_arrival $tap_pins] [mean_arrival $port_pins]]
report_scenes $report_dir/eco_tap.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/eco_tap_hold_ends.txt
report_checks -path_delay min > $report_dir/eco_tap_hold_path.txt
write_db $checkpoint(eco_tap)
