# ----------------------------------------------------------------------------
# settings_post.tcl
# Settings of the last repairs on the routed database (eco_post.tcl)
# ----------------------------------------------------------------------------

# Only eco_post.tcl and final.tcl read this file, so that a change here
# leaves the ECO stages as they are. The stage reads settings_eco.tcl
# first.

set checkpoint(post_func)          $build_dir/14_post_func.odb
set checkpoint(post)               $build_dir/14_post.odb

# Margins over sign-off's own figures, which this stage's extraction
# reproduces; the changed nets carry estimates until they are routed
# (trial on run 19: hold repaired to +0.030 ns fast on the estimate read
# -0.044 ns in sign-off after the route). The setup margin is wider than
# that error on a sized cell's nets: on run 37 the stage read +0.028 ns
# after repair and sign-off -0.009 ns, and at 0.12 ns the sizing reaches
# every endpoint within that of failing.
set repair(eco_post_setup_margin)  0.12
set repair(eco_post_hold_margin)   0.10

# Rounds of the launch advance, one balance buffer for each launching
# register a round
set repair(eco_post_advance_rounds) 3

# Gates on failing paths whose output slew at slow passes this bound get
# a buffer beside them, of the cell that helps most, kept where it helps
# (buffer_weak_drivers). It runs no round: on run 37 its trials read
# +0.094 ns on bank 3's read-modify-write for its three buffers, and the
# routed path gained nothing (-0.003 ns before the stage, -0.009 ns at
# sign-off). The trial gives the driver's new net the estimate of a
# buffer on its pin (0.004 pF for _40333_), and the routed net carried
# 0.009 pF, which slowed the driver and the buffer's input slew by
# 0.08 ns together; sizing changes no net's length.
set repair(eco_post_weak_slew_ns)  0.25
set repair(eco_post_weak_buffers)  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set repair(eco_post_weak_rounds)   0

# Tie nets whose worst load slew, at any corner read, passes this bound
# have their loads shared out by pin position among tie cells beside
# them, at most this many pins and this half perimeter a cell
# (share_tie_nets). The lowest max_transition among the tied SRAM pins is
# 0.38 ns, at fast.
set repair(eco_post_tie_slew_ns)   0.25
set repair(eco_post_tie_fanout)    4
set repair(eco_post_tie_span_um)   60.0

# Clock nets of these clocks whose worst load slew, at any corner read,
# passes this bound, driven by a clock gate or a buffer weaker than the
# tree's cell, get a buffer of the tree's cell beside the driver
# (strengthen_clock_drivers). core_clk alone: the register skew of
# ahb_hclk and tap_tck is met (run 32).
set repair(eco_post_clock_net_clocks) {core_clk}
set repair(eco_post_clock_net_slew_ns) 0.30
set repair(eco_post_clock_buffer)     sg13g2_buf_8

# Register skew of core_clk in both sessions (balance_register_skew,
# register_skew.tcl): its registers into a window of this width on the
# session's timing, narrower than the target of 0.43 ns for the error of
# the changed nets' estimates, in at most this many rounds, with removal
# of balance buffers and paths straightened where their worst detour is
# at least this long. Run 47 took 0.33 ns and four rounds in its first
# session (1.085 to 0.327 ns, 0.701 ns on its final database).
set repair(eco_post_skew_window_ns)  0.33
set repair(eco_post_skew_rounds)     4
set repair(eco_post_straighten_um)   250
set repair(eco_post_skew_prefix_func) post_bal
set repair(eco_post_skew_prefix_skew) post_bal2
