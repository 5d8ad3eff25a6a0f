# ====================================================================
# config_140_cts.mk
# Clock tree and routing settings of the 140 MHz speed grade
# ====================================================================

# Clock tree (flow/clock_branches.tcl): the region map's clock pin
# leaves the tree early, so that its read has more of the shorter
# cycle, and the candidate output registers take a later clock, so
# that cand_ready, which arrives late from the merger, has more time.
# Both offsets count from the registers' mean late arrival.
export CE_TREE_TCL           = $(FLOW_SCRIPTS)/clock_branches.tcl
export CE_EARLY_CLOCK_PINS   = u_region_map.u_ram.u_macro/A_CLK
export CE_EARLY_CLOCK_OFFSET = 0.40
export CE_LATE_CLOCK_CELLS   = u_candidate_fifo.cand_data* u_candidate_fifo.cand_valid*
export CE_LATE_CLOCK_OFFSET  = 0.10

