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

# ============================================================================
# Channel mouths
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $dbu}
        }]
    }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set mouths 0
foreach lower $macro_boxes {
    foreach upper $macro_boxes {
        lassign $lower x0 - - top
        lassign $upper x1 bottom
        if {$x0 != $west_edge || $x1 != $west_edge || $bottom <= $top
            || $bottom - $top < 0.9 * $floorplan(channel)} {
            continue
        }
        set nearer 0
        foreach other $macro_boxes {
            lassign $other x2 y2 - y3
            if {$x2 == $west_edge && $y2 >= $top && $y3 <= $bottom} {
                set nearer 1
            }
        }
        if {!$nearer} {
            create_blockage -region [list $x0 $top [expr {$x0 + $place(mouth_keepout)}] $bottom]
            puts [format "Channel mouth kept free: x %.2f to %.2f, y %.2f to %.2f um" \
                $x0 [expr {$x0 + $place(mouth_keepout)}] $top $bottom]
            incr mouths
        }
    }
}
puts "Channel mouths kept free: $mouths"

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
