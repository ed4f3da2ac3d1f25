# ----------------------------------------------------------------------------
# layout_faults.tcl
# Planted faults that check_layout must catch
# ----------------------------------------------------------------------------

set fault_block [ord::get_db_block]
set fault_dbu   [$fault_block getDbUnitsPerMicron]

# ============================================================================
# Decap taken out of one row
# ============================================================================

set fault_decaps [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [lmap inst [$fault_block getInsts] {
    expr {[string match sg13g2_decap_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
set fault_row [[[lindex $fault_decaps [expr {[llength $fault_decaps] / 2}]] getBBox] yMin]
foreach inst $fault_decaps {
    if {[[$inst getBBox] yMin] == $fault_row} {
        odb::dbInst_destroy $inst
    }
}
puts [format "planted decap y %.2f" [expr {double($fault_row) / $fault_dbu}]]

# ============================================================================
# One spare group removed
# ============================================================================

# The group's own tie nets are removed with it, because the SPEF reader
# rejects a routed net without pins
set fault_nets {}
foreach inst [$fault_block getInsts] {
    if {[string match spare_0_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend fault_nets [$iterm getNet]
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net [lsort -unique $fault_nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "planted spare_distance"

# ============================================================================
# Two west pins swapped
# ============================================================================

proc fault_pin_box {name} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string map {\\ ""} [$bterm getName]] eq $name} {
            set bpin [lindex [$bterm getBPins] 0]
            return [list $bpin [lindex [$bpin getBoxes] 0]]
        }
    }
}
lassign [fault_pin_box desc_valid] first_pin first_box
lassign [fault_pin_box raster_ready] second_pin second_box
set first_shape  [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first_pin {*}$second_shape
odb::dbBox_create $second_pin {*}$first_shape
puts "planted pin_order raster_ready"

# ============================================================================
# Late clock on one flop
# ============================================================================

# Six delay cells in front of one register's clock pin
set fault_flop ""
foreach inst [$fault_block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set fault_flop $inst
        break
    }
}
set fault_clock [$fault_flop findITerm CLK]
set fault_net [$fault_clock getNet]
set fault_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 6} {incr index} {
    set cell [odb::dbInst_create $fault_block $fault_master fault_delay_$index]
    $cell setLocation {*}[$fault_flop getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $fault_net
    set fault_net [odb::dbNet_create $fault_block fault_delay_net_$index]
    [$cell findITerm X] connect $fault_net
}
$fault_clock disconnect
$fault_clock connect $fault_net
puts "planted clock_skew [string map {\\ {}} [$fault_flop getName]]"

# ============================================================================
# SRAM address pin without its diode
# ============================================================================

set fault_pin ""
foreach inst [$fault_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match A_ADDR* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set fault_diodes [lmap pin [[$iterm getNet] getITerms] {
            expr {[[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp" ? [$pin getInst] : [continue]}
        }]
        if {[llength $fault_diodes] == 1} {
            odb::dbInst_destroy [lindex $fault_diodes 0]
            set fault_pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            break
        }
    }
    if {$fault_pin ne ""} {
        break
    }
}
if {$fault_pin eq ""} {
    error "No SRAM address pin with exactly one diode to take away"
}
puts "planted sram_diodes $fault_pin"
