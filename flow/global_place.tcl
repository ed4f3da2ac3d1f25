# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/queries.tcl
set_thread_count $threads

read_db $build_dir/4_grid.odb
source flow/corners.tcl
read_sdc $sdc(func)
source $platform/setRC.tcl
set_dont_use $synth(dont_use)

# The clock tree taps the SRAM clocks early, which the sign-off SDC leaves
# to the propagated tree. With ideal clocks the lead is set here, so that
# the placer weighs the SRAM paths as the tree will time them.
set_clock_latency -$place(macro_clock_lead) [macro_clock_pins]

# Routability-driven, with the routing layers and adjustments of global
# routing: the channel between banks 1 and 2 overflowed at its west mouth
# by one track in 21 gcells of Metal3 and Metal5 (2f3207f with eeb8af2's
# synthesis, 12 threads)
source flow/settings_back_end.tcl
set_routing_layers -signal $route(min_layer)-$route(max_layer) \
    -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place(density) \
    -pad_left $place(padding) -pad_right $place(padding)

# Buffers kept from the timing-driven passes need their supplies
global_connect

write_db $build_dir/5_global_place.odb
