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

global_placement -timing_driven -density $place(density) \
    -pad_left $place(padding) -pad_right $place(padding)

# Buffers kept from the timing-driven passes need their supplies
global_connect

write_db $build_dir/5_global_place.odb
