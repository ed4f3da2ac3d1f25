# ----------------------------------------------------------------------------
# sram_diode_top_up.tcl
# SRAM diodes for nets that a session changed
# ----------------------------------------------------------------------------

# Only the targets on nets of the session's changed cells are judged: a
# pin that an earlier stage left without a diode in reach would otherwise
# get another far diode in every session. The new diodes start at their
# pins and are legalized with the session's changed cells.
proc top_up_sram_diodes {prefix changed} {
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] 1
            }
        }
    }
    set targets {}
    foreach target [sram_diode_targets] {
        if {[dict exists $touched [[[lindex $target 0] getNet] getName]]} {
            lappend targets $target
        }
    }
    set width [[[ord::get_db] findMaster $::route(antenna_cell)] getWidth]
    set missing [unprotected_sram_pins $targets]
    set added [create_sram_diodes $prefix [gate_diode_slots $missing $width]]
    puts "SRAM diodes: [llength $targets] pins on changed nets, [llength $added] new diodes (${prefix}_*)"
    return $added
}
