# ------------------------------------------------------------------
# compare_engine_low_power.limits.toml
# Specification limits of the low-power respin
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.843

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_pix"
modes          = ["func"]
period_ns      = 7.843
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.300]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Pixel input, west edge
[[timing.port]]
name      = "pix_in_*"
modes     = ["func"]
input_ns  = [0.0, 5.10]
output_ns = [0.0, 5.10]

# Candidate output, east edge
[[timing.port]]
name      = "cand_*"
modes     = ["func"]
input_ns  = [0.0, 3.53]
output_ns = [0.0, 3.53]

# AHB-Lite target, south edge
[[timing.port]]
name      = "h*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Run control, south edge
[[timing.port]]
name      = "run_*"
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Other ports, and the drivers and loads of every port
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 15

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# Outline of the compact derivative, 90% of the standard grade's
[[goal]]
figure = "die_area_um2"
max    = 3536000

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# 15% below release 1.5 (63.13 mW), over the whole workload run
[[goal]]
figure = "power_mw"
max    = 53.6

# Release 1.5's workload run lasts about 99.6 us. A longer run would
# lower the average power without saving energy.
[[goal]]
figure = "workload_ns"
max    = 100500

# Timing margin kept through the power recovery
[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[power]
mode = "func"
