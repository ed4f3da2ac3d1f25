# ----------------------------------------------------------------------------
# eco.tcl
# Repair of what remains on the routed database
# ----------------------------------------------------------------------------

# WRANGEL_MODE picks the mode, func first and shift on its result, as in
# the repair stage.

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

set mode [setting_from_env WRANGEL_MODE func]
set output [expr {$mode eq "func" ? $checkpoint(eco_func) : $checkpoint(eco)}]
set output_def [file rootname $output].def

# The router reads its own wire ends at off-grid SRAM pins and ports, which
# carry an explicit extension, as non-orthogonal wires and stops (DRT-1010,
# runs 03 and 07). The routed DEF is read with those ends rewritten to the
# default extension and the same metal (flow/def_ext.py).
set routed_def [expr {$mode eq "func" ? $checkpoint(route_def) : $checkpoint(eco_func_def)}]
set eco_def $build_dir/eco_${mode}_input.def
puts [exec python3 flow/def_ext.py $tech_lef $routed_def $eco_def]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $eco_def
file mkdir $report_dir
set block [ord::get_db_block]

# DEF keeps no do-not-touch flag: the spares and their ties get it back,
# the spare flops aside, as in the spares stage
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ============================================================================
# Extracted timing
# ============================================================================

proc extract {name} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::route(rcx_rules)
    write_spef $::build_dir/$name.spef
    return $::build_dir/$name.spef
}

load_mode $mode [extract eco_${mode}_before]
set_dont_use $synth(dont_use)
report_scenes $report_dir/eco_${mode}_before.txt

set failing 0
foreach scene [sta::scenes] {
    foreach side {max min} {
        if {[sta::worst_slack_scene $scene $side] < 0} {
            set failing 1
        }
    }
}
if {!$failing} {
    puts "ECO: no setup or hold miss in $mode at either corner, the database is kept"
    write_db $output
    write_def $output_def
    exit
}

# ============================================================================
# Repair
# ============================================================================

# Cells that exist now stay where they are, so only new and resized cells
# are legalized and only their nets are routed again
proc connections {block} {
    set result [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

# Pin swaps and new buffers change a net's pins without moving a cell, so
# the connections are compared as well as the cells
set connected_before [connections $block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

set_routing_layers -signal $route(min_layer)-$route(max_layer) \
    -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The resizer builds new nets from the global routes when those are its
# source, and a routed database keeps none (RSZ-0074). Placement estimates
# serve the nets it changes, the extracted SPEF all others.
estimate_parasitics -placement
read_spef $::build_dir/eco_${mode}_before.spef
global_route -start_incremental
if {$mode eq "func"} {
    repair_design -max_utilization $repair(max_utilization)
}
repair_timing -setup -setup_margin 0.0 -max_utilization $repair(max_utilization)
repair_timing -hold -hold_margin 0.0 -max_utilization $repair(max_utilization)
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}
dict for {name net_pins} [connections $block] {
    if {![dict exists $connected_before $name] || [dict get $connected_before $name] ne $net_pins} {
        lappend touched [$block findNet $name]
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $touched] nets routed again"
global_route -end_incremental

connect_supplies
set_routing_layers -signal Metal1-$route(max_layer)
detailed_route \
    -droute_end_iter $route(droute_passes) \
    -output_drc $report_dir/eco_drc.rpt \
    -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt

read_spef [extract eco_${mode}_after]
report_scenes $report_dir/eco_${mode}_after.txt
write_db $output
write_def $output_def
