# ------------------------------------------------------------------
# wrangel_ras.limits.toml
# Sign-off limits of the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                       # twice the planned 31,000 instances

[limits]
ir_drop_pct = 1.6                   # 2% at 1.25 times peak, scaled to the measured peak

[timing]
max_delay_ns = 8.5                  # crossings and asynchronous inputs

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.5106             # 117.5 MHz
uncertainty_ns = [0.05, 0.2553]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name           = ["ahb_hclk"]
modes          = ["func"]
period_ns      = 16.6667            # 60 MHz
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = ["tap_tck"]
modes          = ["func", "shift"]
period_ns      = 50.0               # 20 MHz
uncertainty_ns = [0.05, 1.5]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Memory controller interfaces
[[timing.port]]
name      = ["desc_*", "fetch_*", "sample_*", "raster_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# AHB-Lite from the distant bridge
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 8.3]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# TAP, scan and every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "sg13g2_buf_4"
load_ff    = 10.0

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_peak_samples_per_clock"    # one sample per column
min    = 4.0

[[goal]]
figure = "bench_mix_samples_per_clock"     # the workload's decimation mix
min    = 3.5

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------

# 52% utilization over 1,444,101 um2 of macros and 688,703 um2 of
# routed standard cells gives a core of 2,478.24 by 1,651.86 um and,
# with the pin margins, a die of 2,502.24 by 1,674.54 um (4,190,101 um2)

[[goal]]
figure = "die_area_um2"
min    = 4148000.0
max    = 4232000.0

[[goal]]
figure = "die_aspect"                      # the 1.5:1 rectangle
value  = "die_width_um / die_height_um"
min    = 1.485
max    = 1.515
