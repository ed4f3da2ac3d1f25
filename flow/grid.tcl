# ----------------------------------------------------------------------------
# grid.tcl
# Power grid of the core and the SRAMs
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/3_pins.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# A stripe offset places the first centre from the core's west edge, while
# the feed taps count from the die's
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_x0   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
# Pitches and offsets on the manufacturing grid of 5 nm: the die at freeze
# (2,502.24 um) gives a fifth of 500.448 um, which pdngen refuses (PDN-0191)
proc on_grid {value} {
    return [expr {round($value / 0.005) * 0.005}]
}
set period    [on_grid [expr {$die_width / 5}]]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $grid(followpin_width) -followpins

# Trunks under the chip's feed taps at (2i+1)W/10, VSS 40 um east of VDD
add_pdn_stripe -grid core -layer TopMetal1 -width $grid(trunk_width) \
    -pitch $period -offset [on_grid [expr {$die_width / 10 - $core_x0}]] -starts_with POWER \
    -spacing [expr {$grid(trunk_pair) - $grid(trunk_width)}] -extend_to_boundary

# West edges of the SRAM columns
set column_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set edge [expr {double([[$inst getBBox] xMin]) / $dbu}]
        if {[lsearch -exact $column_edges $edge] < 0} {
            lappend column_edges $edge
        }
    }
}

# Narrow straps at the other twentieths of the width. A pair that would
# stand within grid(mouth_clearance) of an SRAM column's west edge is
# moved west of it, because its followpin via stacks take a Metal3 and a
# Metal5 track from each gcell that they cross, and the channels between
# the SRAMs carry their heaviest horizontal load at that mouth (63e4d89:
# global route overflow of 2 tracks in 24 gcells beside the VSS strap at
# x 895.8 um).
foreach position {1 3 4} {
    set offset [expr {$position * $die_width / 20 - $core_x0}]
    set half   [expr {$grid(strap_width) / 2}]
    for {set x [expr {$core_x0 + $offset}]} {$x < $die_width} {set x [expr {$x + $period}]} {
        foreach edge $column_edges {
            set west [expr {$edge - $grid(mouth_clearance)}]
            set east [expr {$edge + $grid(mouth_clearance)}]
            if {$x - $half < $east && $x + $grid(strap_pair) + $half > $west} {
                set offset [expr {$offset + $west - ($x + $grid(strap_pair) + $half)}]
                puts "Strap pair at twentieth $position moved west to [format %.3f [expr {$core_x0 + $offset}]] um (period start), clear of the SRAM column at $edge um"
            }
        }
    }
    add_pdn_stripe -grid core -layer TopMetal1 -width $grid(strap_width) \
        -pitch $period -offset [on_grid $offset] -starts_with POWER \
        -spacing [expr {$grid(strap_pair) - $grid(strap_width)}]
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $grid(macro_width) \
    -pitch $grid(macro_pitch) -offset $grid(macro_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_grid.odb
