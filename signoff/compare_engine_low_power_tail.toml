# ====================================================================
# compare_engine_low_power_tail.toml
# Release 1.6 power after the workload's run ends
# ====================================================================

include = ["signoff/compare_engine_low_power.toml"]

# From the fall of run_busy to the end of the workload run (test=workload, seed 1), from lowpower/workload_phases.sv on the RTL in Verilator
# The respin keeps release 1.5's port timing cycle for cycle, so the times are release 1.5's
[power]
from_ns = 99410.935
