# ====================================================================
# grade_floorplan.tcl
# Die and core of the speed grade: release 1.1's outline
# ====================================================================

# The speed grade drops into the chip's floorplan in place of release
# 1.1, so it takes that release's die and core from its routed DEF
# (CE_OUTLINE_DEF) in place of the sizing script. Its utilization is
# then a figure of its own, reported here.

source [file join [file dirname [info script]] outline_def.tcl]

set outline [outline_def_areas $::env(CE_OUTLINE_DEF)]
set die  [dict get $outline die]
set core [dict get $outline core]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Synthesized area, with every flop as a scan flop, as the sizing
# script counts it
set scan_master [$db findMaster sg13g2_sdfrbp_1]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set scan_delta 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_*df* [$master getName]]} {
    set scan_delta [expr {$scan_delta + $scan_area - $area}]
  }
}
lassign $core cx0 cy0 cx1 cy1
lassign $die dx0 dy0 dx1 dy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]

puts "Floorplan of the speed grade (outline of $::env(CE_OUTLINE_DEF))"
puts [format "  %-34s %10d"        "standard cells"            $cells]
puts [format "  %-34s %12.0f um2"  "cell area as synthesized"  $cell_area]
puts [format "  %-34s %12.0f um2"  "cell area with scan"       [expr {$cell_area + $scan_delta}]]
puts [format "  %-34s %12.0f um2"  "macro area"                $macro_area]
puts [format "  %-34s %8.2f x %8.2f um" "die" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}]]
puts [format "  %-34s %8.2f x %8.2f um" "core" [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]
puts [format "  %-34s %12.3f mm2"  "die area" [expr {($dx1 - $dx0) * ($dy1 - $dy0) / 1e6}]]
puts [format "  %-34s %12.3f"      "starting utilization of the core" \
  [expr {($cell_area + $scan_delta + $macro_area) / $core_area}]]

set ::env(DIE_AREA)  $die
set ::env(CORE_AREA) $core
