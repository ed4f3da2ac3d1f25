# ----------------------------------------------------------------------------
# eco_snapshot.tcl
# Cells and nets of a database, for the ECO route to find what the ECO
# changed (eco_route.tcl runs it on the routed database)
# ----------------------------------------------------------------------------

# WRANGEL_SNAPSHOT_DB names the database, WRANGEL_SNAPSHOT_OUT the file.
# Each line is a Tcl list: "I name master x y orient" for a cell, "N name
# pins" for a signal net, its pins sorted.

read_db $::env(WRANGEL_SNAPSHOT_DB)
set block [ord::get_db_block]
set out [open $::env(WRANGEL_SNAPSHOT_OUT).part w]
set cells 0
set nets 0
foreach inst [$block getInsts] {
    puts $out [list I [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    incr cells
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    puts $out [list N [$net getName] [lsort $names]]
    incr nets
}
close $out
if {$cells == 0 || $nets == 0} {
    error "[file tail $::env(WRANGEL_SNAPSHOT_DB)] has $cells cells and $nets nets"
}
file rename -force $::env(WRANGEL_SNAPSHOT_OUT).part $::env(WRANGEL_SNAPSHOT_OUT)
puts "Snapshot: $cells cells, $nets nets"
