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
        lassign $lower x0 - x_end top
        lassign $upper x1 bottom
        if {$x0 != $x1 || $bottom <= $top || $bottom - $top < 0.9 * $floorplan(channel)} {
            continue
        }
        set nearer 0
        foreach other $macro_boxes {
            lassign $other x2 y2 - y3
            if {$x2 == $x0 && $y2 >= $top && $y3 <= $bottom} {
                set nearer 1
            }
        }
        if {$nearer} {
            continue
        }
        set band_start $x0
        if {$x0 == $west_edge && $place(mouth_keepout) > 0} {
            set band_start [expr {$x0 + $place(mouth_keepout)}]
            create_blockage -region [list $x0 $top $band_start $bottom]
            puts [format "Channel mouth kept free: x %.2f to %.2f, y %.2f to %.2f um" \
                $x0 $band_start $top $bottom]
        }
        set low  [expr {$top + $place(channel_band)}]
        set high [expr {$bottom - $place(channel_band)}]
        create_blockage -region [list $band_start $low $x_end $high]
        puts [format "Channel middle kept free: x %.2f to %.2f, y %.2f to %.2f um" \
            $band_start $x_end $low $high]
        incr mouths
    }
}
puts "Channels kept free in their mouths and middles: $mouths"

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

# The channel blockages hold only for global placement. The tree's
# buffers at the die's centre then stand in the middle of the channel
# between banks 1 and 2, as before (run 69 kept them: its trunk buffers
# went to the band at bank 2's pin edge, and their global routes ran up
# to 2,124 um against 382 um in run 65).
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Buffers kept from the timing-driven passes need their supplies
global_connect

write_db $build_dir/5_global_place.odb
