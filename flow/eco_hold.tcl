# ====================================================================
# eco_hold.tcl
# Hold repair on the routed layout
# ====================================================================

# Hold repair at global route reads wire delays from the layer
# estimates, which run up to 0.1 ns longer than the extracted ones on
# short SRAM input paths. This stage repairs hold again on extracted
# parasitics and routes only the nets that the repair touched.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)

set ::clock_tree_built 1
read_sdc $::env(CE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc report_slack {stage} {
  puts "Slack $stage the repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

extract_routed $::env(ECO_SPEF)
report_slack before

# ====================================================================
# Connections and places before the repair
# ====================================================================

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

# A resized cell keeps its place but not its pin shapes
set power_recovery [info exists ::env(CE_ECO_RECOVER_POWER)]
if {$power_recovery} {
  # The recovery also upsizes cells, and without the flow's list it
  # took sdfrbp_2 flops, which the scan checks do not accept (run
  # low_power_01)
  set_dont_use $::env(DONT_USE_CELLS)
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}

# ====================================================================
# Repair
# ====================================================================

# A second pass (the shift constraints' hold repair) starts from a
# filled layout
remove_fillers
global_route -start_incremental
# A flow variant may repair setup first, on the same extracted
# parasitics, with CE_ECO_SETUP_MARGIN set
if {[info exists ::env(CE_ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(CE_ECO_SETUP_MARGIN) -verbose
}
# A low-power variant first downsizes cells on paths with slack to
# spare, keeping CE_ECO_SETUP_MARGIN of setup slack on the extracted
# parasitics
if {$power_recovery} {
  repair_timing -recover_power $::env(CE_ECO_RECOVER_POWER) -setup_margin $::env(CE_ECO_SETUP_MARGIN) -verbose
  report_slack "after power recovery, before"
}
# A variant may keep setup slack in hand while hold is repaired
set hold_setup_margin 0
if {[info exists ::env(CE_ECO_HOLD_SETUP_MARGIN)]} {
  set hold_setup_margin $::env(CE_ECO_HOLD_SETUP_MARGIN)
}
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $::env(CE_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# A net is routed again when its pins changed or one of its cells moved
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne [$inst getLocation]} {
      set changed 1
    } elseif {$power_recovery && [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [llength $touched]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# ====================================================================
# Fill and supplies
# ====================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_routed $::env(ECO_SPEF)
report_slack after

write_db $::env(ECO_OUTPUT)
