# ====================================================================
# compare_engine_bad_pixel_stream.toml
# Release 1.5 power while the workload streams
# ====================================================================

include = ["signoff/compare_engine_bad_pixel.toml"]

# First pix_in_valid to the fall of run_busy in the workload run (test=workload, seed 1), from lowpower/workload_phases.sv on the RTL in Verilator
[power]
from_ns = 75707.367
to_ns   = 99410.935
