# ====================================================================
# views.tcl
# Hand-off views of the routed block, one corner
# ====================================================================

# One corner a session, because with several corners loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ====================================================================
# Parasitics
# ====================================================================

source $::env(KIT_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules

# ====================================================================
# Views
# ====================================================================

set stem $::env(VIEW_DIR)/$::env(DESIGN_NAME)
write_timing_model $stem\_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_spef $stem.spef
  write_abstract_lef $stem.lef
  write_verilog $stem.v
  write_sdc -no_timestamp $stem.sdc
}
report_checks -path_delay min_max -format end -group_path_count 1
