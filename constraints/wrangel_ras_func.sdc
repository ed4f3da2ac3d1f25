# ----------------------------------------------------------------------------
# wrangel_ras_func.sdc
# Functional mode with all three clocks
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 8.5106  [get_ports core_clk]
create_clock -name ahb_hclk -period 16.6667 [get_ports ahb_hclk]
create_clock -name tap_tck  -period 50.0    [get_ports tap_tck]

set_clock_uncertainty -setup 0.2553 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5    [get_clocks ahb_hclk]
set_clock_uncertainty -setup 1.5    [get_clocks tap_tck]
set_clock_uncertainty -hold  0.05   [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# In functional mode the clock muxes pass core_clk and ahb_hclk, core_rst_n
# is released through its synchronizer and the clock gates follow their
# enables
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
# The kit's mux arcs carry no condition, so case analysis on test_mode alone
# lets tap_tck through the clock muxes. Their test inputs are cut here.
set_disable_timing -from A1 -to X [get_cells {u_core_clk_mux.u_cell u_ahb_clk_mux.u_cell}]

source constraints/wrangel_ras_ports.sdc
source /opt/signoff/sdc.tcl

# ============================================================================
# Memory controller interfaces (core_clk)
# ============================================================================

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 3.4 $memory_inputs
set_input_delay  {*}$outside -min 0.0 $memory_inputs
set_output_delay {*}$outside -max 3.4 $memory_outputs
set_output_delay {*}$outside -min 0.0 $memory_outputs

# ============================================================================
# AHB-Lite slave (ahb_hclk)
# ============================================================================

# ahb_hresetn is among these inputs. It is timed as a synchronous input
# because AHB releases HRESETn on a rising HCLK edge, and a synchronizer
# would drop a transfer in the first cycle after reset.
set outside [at_mean_arrival ahb_hclk]
set_input_delay  {*}$outside -max 8.3 $ahb_inputs
set_input_delay  {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 7.5 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# ============================================================================
# TAP and scan ports (tap_tck)
# ============================================================================

set outside [at_mean_arrival tap_tck]
set_input_delay  {*}$outside -max 10.0 $test_inputs
set_input_delay  {*}$outside -min 0.0  $test_inputs
set_output_delay {*}$outside -max 10.0 $test_outputs
set_output_delay {*}$outside -min 0.0  $test_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

# core_rst_n is asserted asynchronously and released through reset_sync.
# test_rst_n resets the TAP directly, as a TRST would, so that the first
# TCK edge after its release is not lost. Both are bounded from the pin,
# and hold is not checked on them.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock tap_tck  [get_ports test_rst_n]
# Asynchronous input, bounded instead of timed to a clock edge
set_max_delay 8.5 -ignore_clock_latency -from $async_resets
# Asynchronous input, so no hold relation to any clock
set_false_path -hold -from $async_resets

# ============================================================================
# Clock domain crossings
# ============================================================================

# Configuration and commands reach the core through sync_2ff handshakes
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# Synchronized crossing between unrelated clocks, so no hold check
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# Status and acknowledges return to the AHB registers through sync_2ff
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Synchronized crossing between unrelated clocks, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]

# The TAP reaches the memory BIST through sync_2ff handshakes
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk]
# Synchronized crossing between unrelated clocks, so no hold check
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]

# BIST status returns to the TAP through sync_2ff
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck]
# Synchronized crossing between unrelated clocks, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]

# tap_tck and ahb_hclk registers never meet, so no bound is set between them
