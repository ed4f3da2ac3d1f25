# ----------------------------------------------------------------------------
# settings_back_end.tcl
# Flow settings from scan stitching to GDS
# ----------------------------------------------------------------------------

# ============================================================================
# Run and checkpoints
# ============================================================================

set threads                        [setting_from_env WRANGEL_THREADS $threads]
set sdc(func)                      [setting_from_env WRANGEL_SDC_FUNC $sdc(func)]
set sdc(shift)                     [setting_from_env WRANGEL_SDC_SHIFT $sdc(shift)]

set checkpoint(place)              $build_dir/6_placed.odb
set checkpoint(scan)               $build_dir/7_scan.odb
set checkpoint(spares)             $build_dir/8_spares.odb
set checkpoint(cts)                $build_dir/9_cts.odb
set checkpoint(repair_func)        $build_dir/10_repair_func.odb
set checkpoint(repair)             $build_dir/10_repair.odb
set checkpoint(diodes)             $build_dir/10_diodes.odb
set checkpoint(physical)           $build_dir/11_decap.odb
set checkpoint(groute)             $build_dir/12_global_route.odb
set checkpoint(route)              $build_dir/13_route.odb
set checkpoint(eco_func)           $build_dir/14_eco_func.odb
set checkpoint(eco_repair)         $build_dir/14_eco_repair.odb
set checkpoint(eco_tap)            $build_dir/14_eco_tap.odb
set checkpoint(eco)                $build_dir/14_eco.odb
set checkpoint(final)              $build_dir/15_final.odb
set checkpoint(def)                $build_dir/15_final.def
set checkpoint(gds)                $build_dir/15_final.gds

# The kit's Liberty allows a fanout of 8 on every net, clocks included
set fanout_limit                   8

set chain_file                     $build_dir/scan_chains.tsv
set views_dir                      $build_dir/views

# ============================================================================
# Scan stitching
# ============================================================================

# Chains 0 to 6 hold the core domain, chain 7 the AHB domain. Each root is
# the clock mux whose output clocks the domain in both modes.
set scan(core_chains)              {0 1 2 3 4 5 6}
set scan(ahb_chain)                7
set scan(core_root)                u_core_clk_mux
set scan(ahb_root)                 u_ahb_clk_mux
set scan(in_port)                  scan_in
set scan(out_port)                 scan_out
set scan(enable_port)              scan_en
set scan(first_stage)              {^stage1(_reg)?$}
set scan(port_gate)                sg13g2_and2_2
set scan(enable_buffer)            sg13g2_buf_2
set scan(tie_low)                  {sg13g2_tielo L_LO}

# ============================================================================
# Clock tree
# ============================================================================

set cts(buffers)                   {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts(root_buffer)               sg13g2_buf_8
set cts(cluster_size)              $fanout_limit
set cts(cluster_diameter)          60
set cts(buffer_distance)           200

# Leaf balance after the tree: leaves more than the tolerance ahead of
# the percentile of their clock's leaves get buffers of about the step
# each ahead of their driver. The skew budget is 5% of the core period
# (0.43 ns) in the plan's setup budget.
set cts(balance_rounds)            5
set cts(balance_percentile)        0.9
set cts(balance_tolerance_ns)      0.08
set cts(balance_step_ns)           0.10
set cts(balance_buffer)            sg13g2_buf_2

# Slew bound at the clock pins at the slow corner, for sign-off's 150 ps at
# the typical corner (about 1.5 times slower at the slow one)
set cts(leaf_slew_ns)              0.20

# SRAM clock pins are tapped this far ahead of the flops at their pins, so
# the read paths gain the time and the input hold is met without delay cells.
set cts(macro_lead_ns)             1.0
set cts(macro_lead_tolerance_ns)   0.15
set cts(macro_clock_pins)          {A_CLK A_BIST_CLK}
set cts(delay_cell)                sg13g2_dlygate4sd3_1

# In shift the TAP's registers and the core port registers share tap_tck,
# and sign-off holds the port registers of a clock within 300 ps of their
# mean (run 04: 3.003 ns apart). The TAP's tree is delayed to the core port
# registers' mean.
set cts(tap_port)                  tap_tck
set cts(tap_lag_ns)                0.0
set cts(tap_delay_cell_ns)         0.6

set repair(setup_margin)           0.05
set repair(hold_margin)            0.05
set repair(max_buffer_percent)     20
set repair(max_utilization)        70

# At global route. Run 03 lost 1.3 ns of setup from the global-route
# estimate to extraction on its worst paths.
set repair(route_setup_margin)     0.3
set repair(route_slew_margin)      20
set repair(route_cap_margin)       20

# Single-load buffer chains on paths within the stage's setup margin
# (chain_buffers.tcl): a buffer comes out where the hold slack at its
# output is at least this room, over the worst paths of each round
set repair(chain_hold_room)        0.20
set repair(chain_paths)            200
set repair(chain_rounds)           6

# The ECO's margins are in settings_eco.tcl, which only the ECO stages read

# ============================================================================
# Decap and spares
# ============================================================================

set decap(cells)                   {sg13g2_decap_8 sg13g2_decap_4}
set decap(share)                   0.065

# One group every 280 um in x and y keeps every site within 200 um of a
# group (half the diagonal of a 280 um square is 198 um).
set spare(pitch)                   280.0
set spare(reach)                   200.0
set spare(group) {
    nand  sg13g2_nand2_1
    nor   sg13g2_nor2_1
    inv0  sg13g2_inv_1
    inv1  sg13g2_inv_1
    flop0 sg13g2_dfrbp_1
    flop1 sg13g2_dfrbp_1
    gate  sg13g2_lgcp_1
}

# ============================================================================
# Routing
# ============================================================================

# Light adjustments on Metal2 and Metal3 keep room for pin access. The
# SRAM channels carry the returning raster data on Metal3 and Metal5 and
# need all the capacity that those layers have.
set route(adjustment) {
    Metal2 0.15
    Metal3 0.05
    Metal4 0.0
    Metal5 0.0
}
set route(congestion_iterations)   50
set route(min_layer)               Metal2
set route(max_layer)               Metal5
set route(clock_min_layer)         Metal3
set route(antenna_cell)            sg13g2_antennanp
set route(antenna_iterations)      5
set route(antenna_margin)          30
set route(antenna_rounds)          5
# A diode counts for an SRAM pin, or a gate that an SRAM drives, within
# this distance of it
set route(sram_diode_reach)        20.0
set route(droute_passes)           64
# The kit's extraction rules, which sign-off reads. On run 16's final
# database they give sign-off's figure to the last digit (0.194622 pF on
# readout net _08262_); on run 07's route they give the same 0.141 pF as
# the platform's rcx_patterns.rules, so the rules are not what moved that
# net: its new route is (see eco.tcl, the ECO's slew bound)
set route(rcx_rules)               $pdk_root/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Extraction of run 03 read 1.23 times the global-route estimate of wire
# capacitance over 648 nets longer than 150 um, and 1.4 times over those
# longer than 600 um. Estimates from the tree on carry that factor.
set route(estimate_cap_scale)      1.3

# A run that keeps a database with overflow, to see where it lies
set route(allow_congestion)        [setting_from_env WRANGEL_ALLOW_CONGESTION 0]

# ============================================================================
# Fill
# ============================================================================

set fill(cells)                    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill(physical_cells)           [concat $fill(cells) $decap(cells)]

# ============================================================================
# Layout checks
# ============================================================================

set layout_check(max_utilization)  70.0
set layout_check(min_decap_share)  0.05
# Register skew at the slow corner within 5% of each clock's period, the
# skew share of the setup budget in the plan (core_clk 8.51 ns, ahb_hclk
# 16.67 ns); tap_tck, whose port registers sign-off holds within 300 ps of
# their mean, within 0.6 ns. The SRAMs' early clocks are held apart to
# their lead window.
set layout_check(max_skew_ns)      {core_clk 0.43 ahb_hclk 0.83 tap_tck 0.6}
set layout_check(macro_lead_ns)    {0.7 1.5}
