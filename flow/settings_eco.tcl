# ----------------------------------------------------------------------------
# settings_eco.tcl
# Settings of the repair on the extracted timing of the routed design
# ----------------------------------------------------------------------------

# Only the ECO stages read this file, so that a change here leaves the
# stages up to detailed routing as they are. The launch advance at global
# route (global_route.tcl) sets these two margins to the placement
# repair's.

set repair(eco_setup_margin)       0.05
set repair(eco_hold_margin)        0.05

# Sign-off scales the extracted capacitance by corner: its SPEF files of
# run 09 read C_UNIT 1.12 PF at slow_1p08V_125C and 0.88 PF at
# fast_1p32V_m40C ('signoff help timing': slow with max RC, fast with min
# RC), and 1 PF at typ_1p20V_25C. The ECO reads its own extraction with
# the same factors, at all three corners.
set repair(eco_cap_scale)          {slow 1.12 typ 1.0 fast 0.88}

# Slew and capacitance are repaired with a margin in percent (run 09: the
# scan-enable buffers 11% over their slew limit, the bank 0 readout_data
# registers 32% over their capacitance limit)
set repair(eco_slew_margin)        10
set repair(eco_cap_margin)         10

# Clock pins whose slew at the slow corner passes this bound on the
# extracted design get a buffer beside them. Sign-off holds 150 ps at the
# typical corner, and a leaf whose slew comes from its wire is about 1.2
# times slower at the slow corner (run 09: need_q[23] 366 ps slow and 308
# ps typical, its leaf buffer 650 um from its registers). Clock pins within
# the group distance of the first pin of a group share one buffer, up to
# the kit's fanout limit.
set repair(eco_clock_slew_ns)      0.16
set repair(eco_clock_group_um)     60
set repair(eco_clock_buffer)       sg13g2_buf_8

# Each switching port meets a buffer (sign-off electrical, port_buffers).
# The scan inputs were joined to their chains after the ports were
# buffered at placement (run 09: 13 ports with none).
set repair(port_buffer)            sg13g2_buf_4

# Sign-off holds the port registers of a clock within 500 ps of their
# mean at each corner (3% of the period or 500 ps, with macros). Late ones
# are brought back under this bound at the slow corner.
set repair(eco_port_skew_clocks)   {core_clk ahb_hclk}
set repair(eco_port_skew_ns)       0.40
set repair(eco_port_skew_ports) {
    core_clk {desc_valid desc_data[*] fetch_ready sample_valid sample_data[*] raster_ready
              desc_ready fetch_valid fetch_data[*] sample_ready raster_valid raster_data[*]}
    ahb_hclk {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
              ahb_hready ahb_hresetn ahb_hrdata[*] ahb_hreadyout ahb_hresp}
}

# An SRAM's lead over its flops (own check: 0.70 to 1.50 ns at slow) is
# brought under this bound by buffers on its clock pin, leaving room for
# the route
set repair(eco_macro_lead_ns)      1.35
# and one under this bound gets its tap moved up the tree; the routed
# lead of run 61's banks 1 and 2 came out 0.2 ns under the ECO's estimate
set repair(eco_macro_lead_min_ns)  1.0

# eco_tap adds delay to the TAP only while it is more than this ahead of
# the chain registers' mean in shift (sign-off allows 1.5 ns, 3% of
# tap_tck's period); a TAP a little early keeps the hold slack of the
# paths from the chain into it
set repair(eco_tap_lag_ns)         1.0

# The ECO's own bound on slew at slow, for repair_design (eco.tcl)
set repair(eco_max_transition_ns)  1.0

# Useful skew ahead of the setup repair: rounds, and the delay of one
# balance buffer at the slow corner, taken low so that a leaf does not
# pass its room
set repair(eco_skew_rounds)        3
set repair(eco_skew_step_ns)       0.13

# Drivers within this margin (percent) of their slew or capacitance limit
# at the slow corner get a strong buffer for their loads beyond the near
# distance
set repair(eco_long_net_margin)    15
set repair(eco_long_net_buffer)    sg13g2_buf_8
set repair(eco_long_net_near_um)   40
