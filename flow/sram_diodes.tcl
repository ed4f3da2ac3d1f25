# ----------------------------------------------------------------------------
# sram_diodes.tcl
# Antenna diodes beside the SRAMs' pins and loads
# ----------------------------------------------------------------------------

# The SRAM abstracts carry only part of the macros' own wire, and none of
# their gates, so check_antennas misses faults that the GDS shows on nets
# across an SRAM's edge. Every SRAM input and every gate that an SRAM
# output drives therefore gets a diode of its own, placed beside the pin
# so that the router joins it on the lowest metal. Sourced by diodes.tcl,
# and by the ECO scripts to top up pins whose diode an edit took away.

# Pins that need a diode: {iterm x y}, in database units
proc sram_diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend targets [sram_diode_target $iterm]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && ![$master isBlock]
                        && [$master getName] ne $::route(antenna_cell)} {
                        lappend targets [sram_diode_target $load]
                    }
                }
            }
        }
    }
    return $targets
}

proc sram_diode_target {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "SRAM diodes: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [list $iterm $x $y]
}

# Rows that span x, nearest to y first
proc sram_diode_rows {x y count} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            lappend found [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
        }
    }
    return [lmap entry [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# Slots for the diodes of an SRAM's pins, packed in x order into the four
# rows nearest the pin edge. Each diode takes the row and x that keep it
# nearest its pin, past the diodes before it and any held cell.
proc sram_diode_slots {targets width} {
    set block [ord::get_db_block]
    set held [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set cursor [dict create]
    set slots {}
    foreach target [lsort -integer -index 1 $targets] {
        lassign $target iterm x y
        set best ""
        foreach row [sram_diode_rows $x $y 4] {
            set box  [$row getBBox]
            set site [[$row getSite] getWidth]
            set key  [$box yMin],[$box xMin]
            set left [expr {[$box xMin] + (max(0, $x - $width / 2 - [$box xMin]) / $site) * $site}]
            if {[dict exists $cursor $key]} {
                set left [expr {max($left, [dict get $cursor $key])}]
            }
            if {[dict exists $held [$box yMin]]} {
                foreach span [lsort -integer -index 0 [dict get $held [$box yMin]]] {
                    lassign $span a b
                    if {$left + $width > $a && $left < $b} {
                        set left [expr {[$box xMin] + (($b - [$box xMin] + $site - 1) / $site) * $site}]
                    }
                }
            }
            if {$left + $width > [$box xMax]} {
                continue
            }
            set cost [expr {abs($left + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $key $left]
            }
        }
        if {$best eq ""} {
            error "SRAM diodes: no row beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign $best cost row key left
        dict set cursor $key [expr {$left + $width}]
        lappend slots [list $iterm $row $left]
    }
    return $slots
}

# Targets and diodes of a net are matched one to one, nearest pairs
# first, within reach. Returns the targets left without a diode.
proc unprotected_sram_pins {targets} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round($::route(sram_diode_reach) * $dbu)}]
    set by_net [dict create]
    foreach target $targets {
        dict lappend by_net [[[lindex $target 0] getNet] getName] $target
    }
    set missing {}
    dict for {name net_targets} $by_net {
        set diodes {}
        foreach pin [[[lindex $net_targets 0 0] getNet] getITerms] {
            set inst [$pin getInst]
            if {[[$inst getMaster] getName] eq $::route(antenna_cell)} {
                lappend diodes [centre $inst]
            }
        }
        set pairs {}
        for {set t 0} {$t < [llength $net_targets]} {incr t} {
            lassign [lindex $net_targets $t] iterm x y
            for {set d 0} {$d < [llength $diodes]} {incr d} {
                lassign [lindex $diodes $d] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance <= $reach} {
                    lappend pairs [list $distance $t $d]
                }
            }
        }
        set matched [dict create]
        set used [dict create]
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance t d
            if {![dict exists $matched $t] && ![dict exists $used $d]} {
                dict set matched $t 1
                dict set used $d 1
            }
        }
        for {set t 0} {$t < [llength $net_targets]} {incr t} {
            if {![dict exists $matched $t]} {
                lappend missing [lindex $net_targets $t]
            }
        }
    }
    return $missing
}

# New diodes, one a slot {iterm row x}. Those of SRAM pins are held FIRM
# for the legalization that moves the logic aside.
proc create_sram_diodes {prefix slots} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::route(antenna_cell)]
    set added {}
    set index 0
    foreach slot $slots {
        lassign $slot iterm row left
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        $diode setOrient [$row getOrient]
        $diode setLocation $left [[$row getBBox] yMin]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setPlacementStatus PLACED
        lappend added $diode
    }
    return $added
}

# Slots at the gates themselves, or at SRAM pins for a caller that
# legalizes
proc gate_diode_slots {targets width} {
    set slots {}
    foreach target $targets {
        lassign $target iterm x y
        set row [lindex [sram_diode_rows $x $y 1] 0]
        if {$row eq ""} {
            error "SRAM diodes: no row beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set left [expr {[$box xMin] + (max(0, $x - $width / 2 - [$box xMin]) / $site) * $site}]
        lappend slots [list $iterm $row [expr {min($left, [$box xMax] - $width)}]]
    }
    return $slots
}

proc legalize_holding {movable} {
    set moving [dict create]
    foreach inst $movable {
        dict set moving [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# A pin without a diode gets a new one. SRAM pins come first, then the
# gates that SRAMs drive, read again after the logic has moved. Their
# diodes are packed beside the pins and held while the logic makes way,
# and a pin still left without one gets a diode legalized with every
# other cell held. With legalize 0 every new diode starts at its pin, and
# the caller legalizes it with its own changed cells.
proc add_sram_diodes {prefix {legalize 1}} {
    set master [[ord::get_db] findMaster $::route(antenna_cell)]
    set width  [$master getWidth]

    if {!$legalize} {
        set targets [sram_diode_targets]
        set added [create_sram_diodes $prefix [gate_diode_slots [unprotected_sram_pins $targets] $width]]
        puts "SRAM diodes: [llength $targets] pins, [llength $added] new diodes (${prefix}_*), legalized later"
        return $added
    }

    set packed {}
    foreach kind {macro gate} {
        set pins {}
        foreach target [unprotected_sram_pins [sram_diode_targets]] {
            if {[[[[lindex $target 0] getInst] getMaster] isBlock] == ($kind eq "macro")} {
                lappend pins $target
            }
        }
        set diodes [create_sram_diodes $prefix [sram_diode_slots $pins $width]]
        foreach diode $diodes {
            $diode setPlacementStatus FIRM
        }
        if {[llength $diodes]} {
            detailed_placement
        }
        lappend packed {*}$diodes
    }
    foreach diode $packed {
        $diode setPlacementStatus PLACED
    }

    set late [create_sram_diodes $prefix [gate_diode_slots [unprotected_sram_pins [sram_diode_targets]] $width]]
    if {[llength $late]} {
        legalize_holding $late
    }

    set targets [sram_diode_targets]
    set left_out [llength [unprotected_sram_pins $targets]]
    puts [format "SRAM diodes: %d pins, %d new diodes (%s_*), %d of them legalized around the others, %d pins without a diode within %.1f um" \
        [llength $targets] [expr {[llength $packed] + [llength $late]}] $prefix [llength $late] $left_out $::route(sram_diode_reach)]
    return [concat $packed $late]
}
