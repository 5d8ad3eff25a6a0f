# ====================================================================
# compare_engine_low_power_idle.toml
# Release 1.6 power over resets, configuration and map load
# ====================================================================

include = ["signoff/compare_engine_low_power.toml"]

# Up to the first pix_in_valid of the workload run (test=workload, seed 1), from lowpower/workload_phases.sv on the RTL in Verilator
# The respin keeps release 1.5's port timing cycle for cycle, so the times are release 1.5's
[power]
from_ns = 0
to_ns   = 75707.367
