# ----------------------------------------------------------------------------
# settings.tcl
# Flow settings by stage
# ----------------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ============================================================================
# Design and run
# ============================================================================

set design        wrangel_ras
set threads       [setting_from_env WRANGEL_THREADS 8]
set rtl_dir       [setting_from_env WRANGEL_RTL rtl]
set build_dir     [setting_from_env WRANGEL_BUILD build/$design]
set report_dir    $build_dir/reports
set merge_entries [setting_from_env MERGE_ENTRIES ""]

set sdc(func)     constraints/${design}_func.sdc
set sdc(shift)    constraints/${design}_shift.sdc

# ============================================================================
# Kit
# ============================================================================

set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef      $platform/lef/sg13g2_tech.lef
set cell_lef      $platform/lef/sg13g2_stdcell.lef
set site          CoreSite
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Liberty views are the files that sign-off reads: the platform's
# standard cells (revision 0.1.3; the kit's 0.1.4 differs in capacitance
# ranges and a few values) and the kit's SRAM views, which write the
# A_DOUT capacitance limit as 0.064 pF where the platform's copies write
# "6.4e-14". Layout views (LEF) are the platform's.
set pdk_root      [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set cell_lib_dir  $platform/lib
set kit_sram_lib  $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set macro_lefs {}
set slow_libs  [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs  [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typ_libs   [list $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
    lappend slow_libs  $kit_sram_lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs  $kit_sram_lib/${master}_fast_1p32V_m55C.lib
    lappend typ_libs   $kit_sram_lib/${master}_typ_1p20V_25C.lib
}
foreach lib [concat $slow_libs $fast_libs $typ_libs] {
    if {![file exists $lib]} {
        error "missing Liberty view $lib"
    }
}

# ============================================================================
# Synthesis
# ============================================================================

# ABC mapping, "delay" or "area". The first runs the kit flow's
# abc_area.script, which maps for delay despite its name, and the second
# Yosys' own script, which maps for area under the same delay target.
# Yosys' script is used because it placed with the better slack, -0.046
# against -0.192 ns at the slow corner, and with 40,199 instances against
# 45,059.
set synth(abc)         [setting_from_env WRANGEL_ABC area]
set synth(abc_script)  $::env(FLOW_HOME)/scripts/abc_area.script
set synth(period_ps)   8510

# A bank's A_DOUT reaches its own A_DIN through the saturating add in the
# 2.1 ns that the SRAM read leaves. Flat, ABC sees that path start at 0 ns
# and maps it too deep, 0.14 ns short before placement. The bank ports are
# mapped as modules of their own, where it is the critical path, and
# flattened afterwards. Yosys' area script kept that path 9 gates deep
# under the whole period as target. The kit flow's delay script with the
# 1.5 ns target shortens it from 2.11 to 1.63 ns at the slow corner and
# zero wire load, for 0.16% more cell area (trial synthesis on 2f3207f).
set synth(own_modules) {bank_port$*}
set synth(own_period_ps) 1500
set synth(driver)      sg13g2_buf_4
set synth(load_ff)     10
set synth(latch_map)   $platform/cells_latch.v
set synth(tie_high)    {sg13g2_tiehi L_HI}
set synth(tie_low)     {sg13g2_tielo L_LO}
set synth(buffer)      {sg13g2_buf_1 A X}

# Scan flops come only from scan replacement, and the test-enable clock gate
# only from its wrapper.
set synth(dont_use) {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_1
    sg13g2_sdfrbp_2
    sg13g2_sdfrbpq_1
    sg13g2_sdfrbpq_2
}

# ============================================================================
# Floorplan
# ============================================================================

set floorplan(utilization)   0.52
set floorplan(aspect)        1.5
set floorplan(die_margin)    {12.0 11.34}

# The outline at RTL freeze (plan Section 11.1): 52% utilization over
# 1,444,101 um2 of macros and 688,703 um2 of routed standard cells gives a
# core of 2,478.24 by 1,651.86 um (5,163 sites by 437 rows) and, with the
# margins above, a die of 2,502.24 by 1,674.54 um. With
# WRANGEL_CELL_AREA=frozen (the default) the floorplan takes this outline;
# "measured" derives it from the cell area of the netlist, and a number in
# um2 from that area, as in the merge-entry study.
set floorplan(cell_area_um2) [setting_from_env WRANGEL_CELL_AREA frozen]
set floorplan(core_size)     {2478.24 1651.86}
set floorplan(die_size)      {2502.24 1674.54}

# Macro columns, south to north. The space below each macro follows from the
# orientations: pin edges that face each other share a bank-port channel,
# and backs that meet leave a gap with no rows.
set floorplan(channel)       150.0
set floorplan(back_gap)      20.0
set floorplan(column_gap)    120.0
set floorplan(column_a) {
    {{^u_desc_ram\.}    MX}
    {{^g_bank\[0\]\.}   R0}
    {{^g_bank\[1\]\.}   MX}
    {{^g_bank\[2\]\.}   R0}
    {{^g_bank\[3\]\.}   MX}
    {{^u_tmpl_ram\.}    R0}
}
set floorplan(column_b) {
    {{^g_bank\[4\]\.}   MX}
    {{^g_bank\[5\]\.}   R0}
    {{^g_bank\[6\]\.}   MX}
    {{^g_bank\[7\]\.}   R0}
}

# Placement keep-out around each macro, also the row cut. Row pieces
# narrower than the minimum are removed: those in the 120 um gap between
# the two columns (110 um wide) are cut so that the gap holds no cells
# and stays free for the vertical routes between the channels.
set floorplan(macro_halo)    {4.8 3.78}
set floorplan(row_min_width) 115.0

# Routing tracks match the cell grid, not the kit's defaults
set floorplan(track_x)       0.48
set floorplan(track_y)       0.42
set floorplan(signal_layers) {Metal1 Metal5}
set floorplan(supply_layers) {Metal5 TopMetal1}

# Scan replacement leaves the registers on the test clock's own tree (the
# TAP and its registers) as plain flops
set scan(tap_clock)          tap_tck
set scan(flop_pattern)       {^sg13g2_s?df}
set scan(map) {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ============================================================================
# Pins
# ============================================================================

set pins(order_file)   flow/pin_order.txt
set pins(layer)        {west Metal3 north Metal2 south Metal2}
set pins(width)        0.3
set pins(depth)        1.0

# Spans are fractions of each edge. North pins lie over the AHB register
# area in column B and south pins under the west zone.
set pins(west_span)    {0.05 0.95}
set pins(north_span)   {0.72 0.98}
set pins(south_span)   {0.10 0.30}

set pins(clock_mux)    sg13g2_mux2_2
set pins(clock_roots)  {
    {^u_core_clk_mux\.}  core_clk
    {^u_ahb_clk_mux\.}   ahb_hclk
}

# ============================================================================
# Power grid
# ============================================================================

# Peak power is 120 mW at 1.2 V, so each rail carries 100 mA, or 10 mA at
# each of its ten feed taps. The static drop limit is 1.6% (19.2 mV).
#
# A trunk takes a fifth of the rail current (20 mA) from both ends over the
# full height H of about 1,655 um. With the load spread along it the drop
# is I Rs H / w / 8 = 0.020 * 0.021 ohm * 1655 / 20 / 8, or 4.3 mV at a
# width of 20 um. 10 mA at a tap is well inside the TopMetal1 current limit.
#
# Followpins carry the current sideways, at most a tenth of the width
# (245 um) from a trunk. A VDD rail of 0.44 um every 7.56 um is a sheet of
# 2.3 ohm/sq, so at the mean cell current of 25 nA/um2 the drop is
# q Rs a^2 / 2 = 1.7 mV. The narrow TopMetal1 straps stand every twentieth
# of the width. This leaves most of the limit to vias and the SRAMs.
#
# Metal5 straps run only over the SRAMs. Over the logic they would lie
# parallel to the followpins, which pdngen cannot join to them (PDN-0179),
# and Metal5 stays free there for the wires that cross the SRAMs.
set grid(trunk_width)      20.0
set grid(trunk_pair)       40.0
set grid(strap_width)      2.2
set grid(strap_pair)       20.0
set grid(followpin_width)  0.44
# A strap pair stays this far from an SRAM column's west edge
set grid(mouth_clearance)  10.0

# Each 512x64 bank draws about 7.3 mA at full rate through its Metal4
# stripes, and four of its VDD! stripes and all VSS! stripes run its full
# height. Straps of 2 um every 20 um cross all of them and drop under
# 0.2 mV between TopMetal1 straps.
set grid(macro_width)      2.0
set grid(macro_pitch)      20.16
set grid(macro_offset)     5.0

# ============================================================================
# Placement
# ============================================================================

set place(density)           [setting_from_env WRANGEL_PLACE_DENSITY 0.60]
set place(padding)           1

# Cells are kept out of the middle of every channel between facing
# SRAMs during global placement, leaving a band along each SRAM edge for
# its bank port. The merge buffers then stay in the west zone (run 67:
# 2,000 cells in the channel between banks 1 and 2, 366 nets from the
# west into it). A mouth keep-out over the channel's whole height at the
# west column's edge can be set as well (mouth_keepout, 0 for none). At
# 150 um it pushed the bank ports' low bits, whose pins lie in that
# stretch, 150 um east of them: run 72's worst path ran from bank 1's
# A_DOUT[1] at x 822 um through cells at x 1100 to 1141 um and back to
# A_DIN[2] at x 826 um.
set place(mouth_keepout)     0.0
set place(channel_band)      40.0
set place(report_paths)      20

# The SRAM clock pins are tapped ahead of the flops by the clock tree. With
# ideal clocks, placement times them this much earlier.
set place(macro_clock_lead)  1.0
set place(macro_clock_pins)  {A_CLK A_BIST_CLK}

# Each tie cell drives up to the kit's fanout limit of pins, within a box
# of this half perimeter in um
set place(tie_fanout)        8
set place(tie_span)          150.0

# Setup repair before the clock tree sizes and swaps only. Legalization
# takes back up to 0.05 ns on the worst paths, so repair aims above zero.
set place(setup_margin)      0.1
set place(repair_passes)     3
set place(repair_moves)      {unbuffer sizeup swap}
