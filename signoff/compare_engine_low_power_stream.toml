# ====================================================================
# compare_engine_low_power_stream.toml
# Release 1.6 power while the workload streams
# ====================================================================

include = ["signoff/compare_engine_low_power.toml"]

# First pix_in_valid to the fall of run_busy in the workload run (test=workload, seed 1), from lowpower/workload_phases.sv on the RTL in Verilator
# The respin keeps release 1.5's port timing cycle for cycle, so the times are release 1.5's
[power]
from_ns = 75707.367
to_ns   = 99410.935
