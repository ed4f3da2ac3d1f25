# ----------------------------------------------------------------------------
# eco_route.tcl
# Routing of the repaired placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
set_thread_count $threads

read_db $checkpoint(eco_tap)
file mkdir $report_dir
set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

# A net whose pins all still lie in its guides keeps the global route of
# the routed database, so that its new wires follow the paths that the
# ECO timed on their extraction. Routed from new guides (run 13), sign-off
# read 0.2 to 0.4 ns less slack than the ECO's estimate, and the long
# nets over the macros grew again. Every signal wire goes and the whole
# design is routed again, inside the kept guides: an incremental route of
# the changed nets alone did not converge (trials on run 07's route with
# the ECO of commits 8ce16e1 and 3d2f301: 5,659 nets at 115 violations
# after 19 iterations, and 2,342 nets, with only the changed cells
# legalized, between 57 and 102 violations, mostly Metal4 shorts, over
# iterations 10 to 27). eco_post.tcl takes up the difference on the
# routed database.
proc pins_in_guides {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        lappend boxes [$guide getBox]
    }
    if {$boxes eq {}} {
        return 0
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach pin $pins {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set inside 0
        foreach box $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax]
                && $y >= [$box yMin] && $y <= [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}

set kept_guides [dict create]
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![pins_in_guides $net]} {
        incr new_nets
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$guide getBox] [$guide isCongested] [$guide isJumper] \
            [$guide isConnectedToTerm]]
    }
    dict set kept_guides [$net getName] $guides
}
puts "ECO route: [dict size $kept_guides] nets keep their guides,\
    $new_nets nets are routed globally again"

set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO route: wires of $destroyed nets removed"

# Rows that received cells after the decap stage, some of which had no
# decap at all in run 07, are topped up while the wires are out
set decap_prefix decap_eco
source flow/decap_rows.tcl

# The global route sees every net, for the congestion that the changed
# and new nets meet; the kept nets then take their old guides back
set_routing_layers -signal $route(min_layer)-$route(max_layer) \
    -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
    -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $report_dir/eco_congestion.rpt \
    -verbose
set restored 0
dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO route: net $name of the routed database is gone"
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach record $guides {
        lassign $record layer via_layer box congested jumper term
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
    incr restored
}
puts "ECO route: guides of $restored nets restored"
# No antenna repair on the global route: it would write the global
# router's own routes back over the kept guides. The kept nets carry the
# diodes of the routed database; the rounds after the detailed route
# repair the rest.
check_placement -verbose
connect_supplies

# ============================================================================
# Detailed route
# ============================================================================

detail_route_with_antennas
write_db $checkpoint(eco)
write_def [file rootname $checkpoint(eco)].def
