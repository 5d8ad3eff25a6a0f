# ====================================================================
# compact_floorplan.tcl
# Die and core of the compact derivative: a stated outline
# ====================================================================

# The compact derivative is release 1.1's design in an outline of at
# most 90% of that release's die. Its die width and height are
# settings (CE_DIE_WIDTH, CE_DIE_HEIGHT), with the standard grade's
# core margins; the core is cut to whole sites and rows. The starting
# utilization that follows is reported here and stated in the
# derivative's settings (CE_UTILIZATION) for the placed-design check.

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

# Margins on the routing grid (0.48 um across, 3.78 um rows), the core
# in whole sites and rows inside the stated die
set row_height 3.78
set site_width 0.48
set margin_x [expr {ceil($::env(CE_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CE_CORE_MARGIN) / $row_height) * $row_height}]
set die_width  $::env(CE_DIE_WIDTH)
set die_height $::env(CE_DIE_HEIGHT)
set core_width  [expr {floor(($die_width - 2.0 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2.0 * $margin_y) / $row_height + 1e-6) * $row_height}]
set die_area [expr {$die_width * $die_height}]
set utilization [expr {($cell_area + $scan_delta + $macro_area) / ($core_width * $core_height)}]

puts "Floorplan of the compact derivative (stated outline)"
puts [format "  %-34s %10d"        "standard cells"            $cells]
puts [format "  %-34s %12.0f um2"  "cell area as synthesized"  $cell_area]
puts [format "  %-34s %12.0f um2"  "cell area with scan"       [expr {$cell_area + $scan_delta}]]
puts [format "  %-34s %12.0f um2"  "macro area"                $macro_area]
puts [format "  %-34s %8.2f x %8.2f um" "die" $die_width $die_height]
puts [format "  %-34s %8.2f x %8.2f um" "core" $core_width $core_height]
puts [format "  %-34s %12.3f"      "die aspect (width to height)" [expr {$die_width / $die_height}]]
puts [format "  %-34s %12.3f mm2"  "die area" [expr {$die_area / 1e6}]]
puts [format "  %-34s %12.3f"      "starting utilization of the core" $utilization]

if {$die_area > $::env(CE_MAX_DIE_AREA)} {
  utl::error FLW 901 "die area [format %.3f [expr {$die_area / 1e6}]] mm2 is over the limit"
}
if {abs($utilization - $::env(CE_UTILIZATION)) > 0.005} {
  utl::error FLW 902 "starting utilization [format %.3f $utilization] is not the stated [format %.2f $::env(CE_UTILIZATION)]"
}

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
