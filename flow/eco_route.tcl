# ----------------------------------------------------------------------------
# eco_route.tcl
# Routing of the repaired placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/settings_back_end.tcl
source flow/back_end_procs.tcl
source flow/route_antennas.tcl
source flow/sram_diodes.tcl
set_thread_count $threads

read_db $checkpoint(eco_tap)
file mkdir $report_dir
set block [ord::get_db_block]

# ============================================================================
# Decap
# ============================================================================

# Rows that received cells after the decap stage, some of which had no
# decap at all in run 07, are topped up first. A row without room gets
# its decap by force, and the legalization that follows moves logic
# aside, so this comes before the nets' guides and wires are judged:
# topped up after that (until run 74), the moved cells kept their nets'
# old wires and guides, and the detailed route stopped with DRT-0206 on
# seven nets whose moved pins no guide reached.
add_sram_diodes sram_diode_eco
set decap_prefix decap_eco
source flow/decap_rows.tcl
set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

# A net whose pins all still lie in its guides keeps the global route of
# the routed database, so that its new wires follow the paths that the
# ECO timed on their extraction. Routed from new guides (run 13), sign-off
# read 0.2 to 0.4 ns less slack than the ECO's estimate, and the long
# nets over the macros grew again.
#
# A net keeps its wires as well when the ECO left it alone: the same pins,
# none of them on a cell that the ECO added, moved or resized. The others
# lose their wires and are routed again inside their guides. The routed
# database's cells and nets come from a snapshot of it, written in a
# session of its own (eco_snapshot.tcl). Until run 38 every signal wire
# went and the whole design was routed again (8,042 s at 14 threads in
# run 37), since an incremental route of the changed nets had not
# converged on run 07's route (runs 23 and 24, before the track and pin
# access fixes). On run 37's ECO, 5,293 nets of 41,517 lost their wires,
# and the detailed route reached 0 violations in 23 iterations.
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

# The routed database's cells and nets
set snapshot $build_dir/route_snapshot.txt
file delete $snapshot
exec env WRANGEL_SNAPSHOT_DB=$checkpoint(route) WRANGEL_SNAPSHOT_OUT=$snapshot \
    openroad -no_init -exit flow/eco_snapshot.tcl > $report_dir/eco_snapshot.log 2>@1
if {![file exists $snapshot]} {
    error "eco_snapshot.tcl wrote no $snapshot, log in $report_dir/eco_snapshot.log"
}
set routed_cells [dict create]
set routed_nets [dict create]
set file [open $snapshot]
while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
        I { dict set routed_cells [lindex $line 1] [lrange $line 2 end] }
        N { dict set routed_nets [lindex $line 1] [lindex $line 2] }
        default { error "$snapshot: cannot read '$line'" }
    }
}
close $file

# Cells that the ECO added, moved or resized
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne $now} {
        dict set changed_cells $name 1
    }
}

# Nets that the ECO changed, or that are globally routed again, lose
# their wires
set destroyed 0
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set touched 0
    set net_pins {}
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        lappend net_pins $inst_name/[[$iterm getMTerm] getName]
        if {[dict exists $changed_cells $inst_name]} {
            set touched 1
        }
    }
    foreach bterm [$net getBTerms] {
        lappend net_pins [$bterm getName]
    }
    if {$touched || ![dict exists $kept_guides $name] || ![dict exists $routed_nets $name]
        || [dict get $routed_nets $name] ne [lsort $net_pins]} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    } else {
        incr kept
    }
}
puts "ECO route: [dict size $changed_cells] cells new or changed,\
    wires of $destroyed nets removed, $kept nets keep their wires"

# The global route routes the nets without wires, around the wires that
# are kept; the nets that keep guides then take their old ones back. The
# kept wires hold their own tracks, so the layers are not derated: with
# the flow's adjustments on top of them, the global route of run 37's ECO
# overflowed by 40.
set_routing_layers -signal $route(min_layer)-$route(max_layer) \
    -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer 0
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

route_with_antenna_repair
write_db $checkpoint(eco)
write_def [file rootname $checkpoint(eco)].def
