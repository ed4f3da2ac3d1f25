# ----------------------------------------------------------------------------
# settings_fix.tcl
# Settings of the closing ECO on the routed database (eco_fix.tcl)
# ----------------------------------------------------------------------------

set checkpoint(fix_func)            $build_dir/14_fix_func.odb
set checkpoint(fix_shift)           $build_dir/14_fix_shift.odb
set checkpoint(fix)                 $build_dir/14_fix.odb

# Margins over sign-off's figures. Only the changed nets carry estimates,
# so these are smaller than the last stage's.
# Setup margin: run 74's sign-off read bank 3's read-modify-write 56 ps
# below the closing ECO's estimate (-0.008 against +0.048 ns)
set repair(fix_setup_margin)        0.10
set repair(fix_hold_margin)         0.05

# Port registers of each clock are brought within this of their mean,
# in at most this many rounds (sign-off's bound is 0.5 ns)
set repair(fix_port_skew_ns)        0.35
set repair(fix_port_rounds)         3

# SRAM clock delay for SRAM inputs that miss setup after the sizing: at
# most this many balance buffers on one SRAM's clock pin, each taken to
# add this much delay, and the SRAM lead kept at or above this floor
# (the layout check's bound is 0.70 ns; the incremental route of the
# changed nets can move it by a few tens of ps)
set repair(fix_macro_buffers)       4
set repair(fix_macro_step_ns)       0.15
set repair(fix_macro_lead_min_ns)   0.85

# Drivers within this percentage of their capacitance limit at slow get
# a buffer of this cell beside them
set repair(fix_cap_margin)          3
set repair(fix_cap_buffer)          sg13g2_buf_4

# SRAM data inputs that miss setup by the margin at slow, with a slew at
# the pin above this bound, get a buffer beside their driver for the
# whole net, of the cell that gains most, kept where the pin's setup
# slack gains at least the step and its hold slack stays at or above the
# lesser of the hold margin and its value before (buffer_sram_inputs).
# The SRAM's setup time grows with its pin's slew: at slow, with 0.06 ns
# on A_CLK, from -0.90 ns at 0.06 ns of slew to -0.61 ns at 0.39 ns (the
# kit's 512x64 model). On run 77's closing ECO an a21oi_2 drove bank 6's
# A_DIN[7] through 21.9 fF of wire at 0.387 ns of slew.
set repair(fix_sram_input_slew_ns)  0.15
set repair(fix_sram_input_buffers)  {sg13g2_buf_4 sg13g2_buf_8}
set repair(fix_sram_input_gain_ns)  0.005

# Rounds of the weak-driver step (buffer_weak_drivers in
# eco_post_procs.tcl, with its slew bound and buffer cells of
# settings_post.tcl) on the paths within the setup margin above. nand3
# and o21ai come in one size in the kit: on run 77's settle session a
# nand3_1 drove 26 fF on bank 3's read-modify-write at 0.380 ns of slew
# and 0.349 ns of delay, and an o21ai_1 17 fF at 0.293 ns.
set repair(fix_weak_rounds)         2

# SRAM inputs whose slew at any corner read is within this percentage of
# their limit get a buffer of this cell for the loads of their net within
# this distance of them, at those loads (buffer_slew_misses). On run 78
# sign-off read bank 7's A_BIST_BM[60..63] at 0.400 ns against 0.38 ns
# at fast, at the far end of one net with eight SRAM pins and eleven
# diodes over 700 um.
set repair(fix_slew_margin)         5
set repair(fix_slew_buffer)         sg13g2_buf_4
set repair(fix_slew_group_um)       60.0

# Port registers in shift mode are brought within this of their mean
# (sign-off's bound is 1.5 ns, 3% of the test clock's period), by at most
# this many balance buffers. On run 74's last-stage database this
# session's own reading found no port register early by over 1.35 ns
# (mean 3.867 ns at slow) where sign-off had read 1.5745 ns on the
# stage's result (mean 4.157 ns), so the bound keeps 0.5 ns.
set repair(fix_shift_skew_ns)       1.0
set repair(fix_shift_root_buffers)  4
# The ports timed in shift beside the memory and AHB ports of the ECO's
# port skew (scan_en and test_mode are held by case analysis)
set repair(fix_shift_test_ports)    {tap_tms tap_tdi scan_in[*] tap_tdo tap_tdo_en scan_out[*]}
