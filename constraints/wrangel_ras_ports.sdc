# ----------------------------------------------------------------------------
# wrangel_ras_ports.sdc
# Port groups, drivers, loads and derates of both modes
# ----------------------------------------------------------------------------

# ============================================================================
# Port groups
# ============================================================================

set memory_inputs [get_ports {
    desc_valid   desc_data[*]
    fetch_ready
    sample_valid sample_data[*]
    raster_ready
}]
set memory_outputs [get_ports {
    desc_ready
    fetch_valid  fetch_data[*]
    sample_ready
    raster_valid raster_data[*]
}]

set ahb_inputs [get_ports {
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
    ahb_hwdata[*] ahb_hready ahb_hresetn
}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set test_inputs  [get_ports {tap_tms tap_tdi test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {tap_tdo tap_tdo_en scan_out[*]}]

set async_resets [get_ports {core_rst_n test_rst_n}]
set functional_clocks [get_ports {core_clk ahb_hclk}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $memory_outputs
set_load 0.020 $ahb_outputs
set_load 0.010 $test_outputs

# ============================================================================
# Derates and limits
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]
