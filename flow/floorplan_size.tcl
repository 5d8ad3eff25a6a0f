# ====================================================================
# floorplan_size.tcl
# Die and core size from the synthesized area
# ====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ====================================================================
# Synthesized area, with every flop as a scan flop
# ====================================================================

set scan_master [$db findMaster sg13g2_sdfrbp_1]
set scan_area   [master_area $scan_master $dbu]

set cell_area  0.0
set scan_delta 0.0
set macro_area 0.0
set flops      0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_*df* [$master getName]]} {
    incr flops
    set scan_delta [expr {$scan_delta + $scan_area - $area}]
  }
}
set scan_cell_area [expr {$cell_area + $scan_delta}]

# ====================================================================
# Core and die
# ====================================================================

set utilization $::env(CE_UTILIZATION)
set aspect      $::env(CE_ASPECT)
set core_area   [expr {($scan_cell_area + $macro_area) / $utilization}]

# Margins sit on the routing grid (0.48 um across, 3.78 um rows)
set row_height 3.78
set site_width 0.48
set margin_x [expr {ceil($::env(CE_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CE_CORE_MARGIN) / $row_height) * $row_height}]

# Die height from (aspect * H - 2 mx) * (H - 2 my) = core area
set a $aspect
set b [expr {-(2.0 * $margin_x + 2.0 * $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_width  [expr {ceil(($aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
set die_area    [expr {$die_width * $die_height}]

puts "Floorplan size"
puts [format "  %-34s %10d"        "standard cells"                $cells]
puts [format "  %-34s %10d"        "flops swapped to sg13g2_sdfrbp_1" $flops]
puts [format "  %-34s %12.0f um2"  "cell area as synthesized"      $cell_area]
puts [format "  %-34s %12.0f um2"  "added by scan flops"           $scan_delta]
puts [format "  %-34s %12.0f um2"  "cell area with scan"           $scan_cell_area]
puts [format "  %-34s %12.0f um2"  "macro area"                    $macro_area]
puts [format "  %-34s %12.2f"      "utilization at the floorplan"  $utilization]
puts [format "  %-34s %12.0f um2"  "core area needed"              $core_area]
puts [format "  %-34s %8.2f x %8.2f um" "core"                     $core_width $core_height]
puts [format "  %-34s %8.2f x %8.2f um" "die"                      $die_width $die_height]
puts [format "  %-34s %12.3f"      "die aspect (width to height)"  [expr {$die_width / $die_height}]]
puts [format "  %-34s %12.3f mm2"  "die area"                      [expr {$die_area / 1e6}]]
puts [format "  %-34s %12.3f"      "utilization of the final core" \
  [expr {($scan_cell_area + $macro_area) / ($core_width * $core_height)}]]

if {$die_area > $::env(CE_MAX_DIE_AREA)} {
  utl::error FLW 900 "die area [format %.3f [expr {$die_area / 1e6}]] mm2 is over the limit"
}

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
