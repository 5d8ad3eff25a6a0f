# ====================================================================
# compare_engine_bad_pixel_tail.toml
# Release 1.5 power after the workload's run ends
# ====================================================================

include = ["signoff/compare_engine_bad_pixel.toml"]

# From the fall of run_busy to the end of the workload run (test=workload, seed 1), from lowpower/workload_phases.sv on the RTL in Verilator
[power]
from_ns = 99410.935
