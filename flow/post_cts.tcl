# ====================================================================
# post_cts.tcl
# Constraints read again on the built tree, then timing repair
# ====================================================================

# Port budgets count from the mean clock arrival at the registers,
# which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Changes to the built tree that a flow variant makes ahead of repair,
# such as the speed grade's early SRAM clock branch
if {[info exists ::env(CE_TREE_TCL)]} {
  source $::env(CE_TREE_TCL)
}

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
