# ====================================================================
# eco_bad_pixel_timing.tcl
# Slack of the bad-pixel paths and the classes, before and after
# ====================================================================

# Run once on release 1.4's routed database and once on the ECO's, each
# with the flow's extracted SPEF for both corners. Sign-off's own slack
# check judges the layout; these lines go into the run record.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)
read_spef -corner slow $::env(TIMING_SPEF)
read_spef -corner fast $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Flag registers from the ECO's change list, none on the base
set flags {}
set source [open $::env(ECO_CELLS) r]
gets $source
while {[gets $source line] >= 0} {
  lassign [split $line \t] cell master island lane function
  if {[string match "flag register*" $function] && [get_cells -quiet $cell] ne ""} {
    lappend flags $cell
  }
}
close $source

proc worst {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "no path"
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  return [format "%+.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set pixel_registers [get_cells {g_sorter*.u_sorter.pixel_out*}]
set hit_registers   [get_cells {u_defect_compare.hit*}]
set hit_pins        [get_pins -of_objects $hit_registers -filter "name == D"]
set paths [list \
  "pixel_out to flag"  [expr {[llength $flags] ? [list -from $pixel_registers -to [get_pins -of_objects [get_cells $flags] -filter "name == D"]] : ""}] \
  "flag to hit"        [expr {[llength $flags] ? [list -from [get_cells $flags] -to $hit_pins] : ""}] \
  "into hit"           [list -to $hit_pins]]

puts "Paths of the bad-pixel change"
puts [format "  %-18s %-6s %-5s %s" path corner check "slack (ns), start -> end"]
foreach {name arguments} $paths {
  foreach corner {slow fast} {
    foreach {kind check} {max setup min hold} {
      set line [expr {$arguments eq "" ? "no path" : [worst $kind $corner {*}$arguments]}]
      puts [format "  %-18s %-6s %-5s %s" $name $corner $check $line]
    }
  }
}

set banks   [get_cells -hierarchical g_bank*]
set map_ram [get_cells u_region_map.u_ram.u_macro]
set sync    [get_cells {u_reset_pix.g_async_assert.u_sync_reset.stage2*}]
set classes [list \
  "cand_ready inputs"    [list -from [get_ports cand_ready]] \
  "interpolator banks"   [list -to [get_pins -of_objects [get_cells g_bank*.u_bank.*] -filter "direction == input"]] \
  "region map SRAM read" [list -from $map_ram] \
  "reset recovery"       [list -from $sync] \
  "pix_in_* inputs"      [list -from [get_ports {pix_in_data[*] pix_in_valid}]] \
  "all paths"            {}]

puts "Worst setup slack by class, slow corner"
foreach {name arguments} $classes {
  puts [format "  %-22s %s" $name [worst max slow {*}$arguments]]
}
puts "Worst hold slack, fast corner"
puts [format "  %-22s %s" "all paths" [worst min fast]]
