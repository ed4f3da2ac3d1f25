# ----------------------------------------------------------------------------
# eco_route.tcl
# Incremental route of the repaired placement
# ----------------------------------------------------------------------------

# The nets that the ECO changed lose their wires and are routed again;
# every other net keeps the wires of the detailed route, on which the ECO
# timed it. Routing the whole design again (runs 11 to 19) moved the long
# nets, and sign-off read 0.2 to 0.4 ns less slack than the ECO's
# estimate. The detailed router keeps the wires it reads back (eco_post on
# run 19: 92 cells, 0 violations).

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
source flow/settings_eco.tcl
set_thread_count $threads

read_db $checkpoint(eco_tap)
file mkdir $report_dir
set block [ord::get_db_block]

# ============================================================================
# Changed nets
# ============================================================================

# The routed database before the ECO, as the reference
set reference [odb::dbDatabase_create]
odb::read_db $reference $checkpoint(route)
set reference_block [[$reference getChip] getBlock]

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# A net is changed when it is new, when its pins are not those of the
# reference, or when a cell on it is new, resized or moved
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
    set old [$reference_block findInst [$inst getName]]
    if {$old ne "NULL" && [cell_state $old] eq [cell_state $inst]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set changed_nets [$net getName] 1
        }
    }
}
proc pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $changed_nets $name]} {
        continue
    }
    set old [$reference_block findNet $name]
    if {$old eq "NULL" || [$net getWire] eq "NULL" || [pin_names $old] ne [pin_names $net]} {
        dict set changed_nets $name 1
    }
}
odb::dbDatabase_destroy $reference

# ============================================================================
# Global route of the changed nets
# ============================================================================

set_routing_layers -signal $route(min_layer)-$route(max_layer) \
    -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set unrouted 0
set signal_nets 0
dict for {name flag} $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    # A pin taken off and put back marks the net for the incremental
    # global route
    # (a spare cell, dont_touch, is freed for the moment)
    set iterms [$net getITerms]
    if {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
}
puts "ECO route: $changed_cells cells changed, $signal_nets signal nets to route,\
    wires removed from $unrouted"

# Rows that received cells after the decap stage, some of which had no
# decap at all in run 07, are topped up
set decap_prefix decap_eco
source flow/decap_rows.tcl

check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ============================================================================
# Detailed route
# ============================================================================

detail_route_with_antennas
write_db $checkpoint(eco)
write_def [file rootname $checkpoint(eco)].def
