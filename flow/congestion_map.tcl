# ----------------------------------------------------------------------------
# congestion_map.tcl
# Picture and table of global-route congestion of a build
# ----------------------------------------------------------------------------

# WRANGEL_CONGESTION_DB names the database (the global-route checkpoint by
# default). Its global route is not stored with the guides' usage, so the
# design is routed globally again with the stage's own settings, and
# the router's congestion heat map is written as a picture (PNG) and as
# a table (CSV) of every gcell's usage.

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

set db_file [setting_from_env WRANGEL_CONGESTION_DB $checkpoint(groute)]
set out_dir [setting_from_env WRANGEL_CONGESTION_OUT $report_dir]
file mkdir $out_dir
read_db $db_file

set_routing_layers -signal $route(min_layer)-$route(max_layer) \
    -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow is reported here, never repaired: the map shows it
global_route \
    -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $out_dir/congestion_overflow.rpt \
    -allow_congestion -verbose

# Cells and routing are hidden, so that the heat map shows over the
# outline and the macros. The renderer needs Qt, which runs headless with
# QT_QPA_PLATFORM=offscreen.
save_image -width 800 \
    -display_option {* false} \
    -display_option {Instances/* true} \
    -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Misc/Scale bar} true} \
    $out_dir/congestion_map.png
# The heat map is filled by its first drawing
gui::dump_heatmap Routing $out_dir/congestion_map.csv

# Summary over the gcells outside the macros, whose blocked layers read
# as full
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set in [open $out_dir/congestion_map.csv r]
gets $in header
set counts [dict create total 0 over_100 0 over_90 0 over_80 0]
set worst 0.0
set worst_at {}
while {[gets $in line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {![string is double -strict $value]} {
        error "Unparsed line in the congestion table: $line"
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set covered 0
    foreach m $macros {
        lassign $m mx0 my0 mx1 my1
        if {$cx > $mx0 && $cx < $mx1 && $cy > $my0 && $cy < $my1} {
            set covered 1
            break
        }
    }
    if {$covered} {
        continue
    }
    dict incr counts total
    foreach level {100 90 80} {
        if {$value >= $level} {
            dict incr counts over_$level
        }
    }
    if {$value > $worst} {
        set worst $value
        set worst_at [list $x0 $y0]
    }
}
close $in
if {[dict get $counts total] == 0} {
    error "The congestion table holds no gcell outside the macros"
}
set out [open $out_dir/congestion_summary.txt w]
puts $out "database $db_file"
puts $out "heat map (usage of the fullest layer in a gcell; power stripes and blockages count as used)"
puts $out "gcells outside the macros: [dict get $counts total]"
foreach level {100 90 80} {
    puts $out [format "at or over %d%% usage: %d" $level [dict get $counts over_$level]]
}
puts $out [format "worst: %.1f%% at x %s y %s um" $worst {*}$worst_at]
close $out
puts "Congestion map: $out_dir/congestion_map.png, $out_dir/congestion_map.csv, $out_dir/congestion_summary.txt"
