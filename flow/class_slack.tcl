# ====================================================================
# class_slack.tcl
# Worst setup slack by class of a saved stage, at the slow corner
# ====================================================================

# The classes of the speed grade's closure plan, judged on a placed,
# clock-tree or globally routed database with estimated parasitics.
# CLASS_PROPAGATED=1 times the built tree; before it, clocks are ideal.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
read_sdc $::env(CLASS_SDC)
source $::env(KIT_DIR)/setRC.tcl
if {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CLASS_GLOBAL_ROUTE)] && $::env(CLASS_GLOBAL_ROUTE)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set banks    [get_cells -hierarchical g_bank*]
set map_ram  [get_cells u_region_map.u_ram.u_macro]
set sync     [get_cells {u_reset_pix.g_async_assert.u_sync_reset.stage2*}]
set classes [list \
  "cand_ready inputs"      [list -from [get_ports cand_ready]] \
  "interpolator banks"     [list -to [get_pins -of_objects [get_cells g_bank*.u_bank.*] -filter "direction == input"]] \
  "region map SRAM read"   [list -from $map_ram] \
  "reset recovery"         [list -from $sync] \
  "pix_in_* inputs"        [list -from [get_ports {pix_in_data[*] pix_in_valid}]] \
  "all paths"              {}]

puts [format "%-22s %9s  %s" class slack "start -> end"]
foreach {name arguments} $classes {
  if {[catch {lassign [worst {*}$arguments] slack start end} error]} {
    puts [format "%-22s %9s  %s" $name ERROR $error]
    continue
  }
  if {$slack eq ""} {
    puts [format "%-22s %9s" $name "no path"]
  } else {
    puts [format "%-22s %9.3f  %s -> %s" $name $slack $start $end]
  }
}
report_worst_slack -max -digits 3
report_tns -digits 3
