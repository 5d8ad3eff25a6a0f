# ====================================================================
# compare_engine_bad_pixel_idle.toml
# Release 1.5 power over resets, configuration and map load
# ====================================================================

include = ["signoff/compare_engine_bad_pixel.toml"]

# Up to the first pix_in_valid of the workload run (test=workload, seed 1), from lowpower/workload_phases.sv on the RTL in Verilator
[power]
from_ns = 0
to_ns   = 75707.367
