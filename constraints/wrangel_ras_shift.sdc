# ----------------------------------------------------------------------------
# wrangel_ras_shift.sdc
# Scan shift mode on the test clock alone
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name tap_tck -period 50.0 [get_ports tap_tck]

set_clock_uncertainty -setup 1.5  [get_clocks tap_tck]
set_clock_uncertainty -hold  0.05 [get_clocks tap_tck]

# ============================================================================
# Mode
# ============================================================================

# In shift mode both clock muxes pass tap_tck to every flop, and reset_sync
# passes core_rst_n straight through
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# The kit's mux arcs carry no condition, so case analysis on test_mode alone
# leaves core_clk and ahb_hclk on the clock muxes. Their functional inputs
# are cut here.
set_disable_timing -from A0 -to X [get_cells {u_core_clk_mux.u_cell u_ahb_clk_mux.u_cell}]

source constraints/wrangel_ras_ports.sdc
source /opt/signoff/sdc.tcl

# ============================================================================
# Every port on the test clock
# ============================================================================

# The functional clock pins carry no clock here, so they are inputs like
# the rest
set outside [at_mean_arrival tap_tck]
set shift_inputs  [concat $memory_inputs $ahb_inputs $test_inputs $functional_clocks]
set shift_outputs [concat $memory_outputs $ahb_outputs $test_outputs]
set_input_delay  {*}$outside -max 10.0 $shift_inputs
set_input_delay  {*}$outside -min 0.0  $shift_inputs
set_output_delay {*}$outside -max 10.0 $shift_outputs
set_output_delay {*}$outside -min 0.0  $shift_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

# core_rst_n reaches every core flop through the reset_sync bypass, and
# test_rst_n resets the TAP directly. Both are bounded from the pin, and
# hold is not checked on them.
set_input_delay 0.0 -clock tap_tck $async_resets
# Asynchronous input, bounded instead of timed to a clock edge
set_max_delay 8.5 -ignore_clock_latency -from $async_resets
# Asynchronous input, so no hold relation to any clock
set_false_path -hold -from $async_resets
