# ====================================================================
# regions.tcl
# Placement regions of the banks and sorters, with their densities
# ====================================================================

source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set pin_halo $::env(CE_PIN_HALO)
set channel  $::env(CE_CHANNEL)
set side_halo $::env(CE_SIDE_HALO)
set area     [unit_areas $block]

# ====================================================================
# Bands from the placed macros
# ====================================================================

set segments {}
set east_x0 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_256x64_* $master]} {
    dict set segments [unit_tap [unit_of_name [$inst getName]]] $inst
  } elseif {[[$inst getMaster] isBlock]} {
    set east_x0 [expr {min($east_x0, [um [[$inst getBBox] xMin]] - $channel)}]
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_x1 [um [$core xMax]]
lassign [box_of [dict get $segments 1]] pairs_x0 - - row_ab_y1
lassign [box_of [dict get $segments 4]] - row_ab_y0
lassign [box_of [dict get $segments 5]] - - - row_cd_y1
lassign [box_of [dict get $segments 8]] - row_cd_y0
lassign [box_of [dict get $segments 2]] - - pairs_x1
set pairs_x1 [expr {$pairs_x1 + $channel}]

lassign [box_of [dict get $segments 1]] x0 - x1
set segment_width [expr {$x1 - $x0}]
set band_width    [expr {$east_x0 - $core_x0}]
set halo_area     [expr {2.0 * $segment_width * $pin_halo}]

set bands [list \
  north  $row_ab_y1 $core_y1  1 [dict get $area north] \
  middle $row_cd_y1 $row_ab_y0 2 [expr {[dict get $area middle] + [dict get $area sorter]}] \
  south  $core_y0   $row_cd_y0 1 [dict get $area south]]

set density {}
puts "Band densities"
puts [format "  %-8s %10s %12s %12s %8s" band "height" "cells um2" "free um2" density]
foreach {band y0 y1 halos cells} $bands {
  set free [expr {$band_width * ($y1 - $y0) - $halos * $halo_area}]
  dict set density $band [expr {$cells / $free}]
  puts [format "  %-8s %10.1f %12.0f %12.0f %8.3f" $band [expr {$y1 - $y0}] $cells $free [dict get $density $band]]
}

# The east column holds the FIFO pair, the region map and the logic
# of the back end and the fabric side
set east_free [expr {($core_x1 - $east_x0) * ($core_y1 - $core_y0)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [um [[$inst getBBox] xMin]] >= $east_x0} {
    lassign [box_of $inst] x0 y0 x1 y1
    set east_free [expr {$east_free - ($x1 - $x0 + 2.0 * $side_halo) * ($y1 - $y0 + $pin_halo + $side_halo)}]
  }
}
set east_cells [expr {[dict get $area back] + [dict get $area fabric]}]
puts [format "  %-8s %10.1f %12.0f %12.0f %8.3f" east [expr {$core_y1 - $core_y0}] $east_cells $east_free \
  [expr {$east_cells / $east_free}]]

# The bands are denser than the block, and the east column sparser,
# because the FIFO pair sets the column's width. The placer evens this
# out by moving the free logic of the bands east, so every region is
# sized at the placer's target density, which is also the block's
# figure once the tree and repair have added their cells.
set free_core [expr {$east_free}]
set all_cells [expr {$east_cells + [dict get $area other]}]
foreach {band y0 y1 halos cells} $bands {
  set free_core [expr {$free_core + $band_width * ($y1 - $y0) - $halos * $halo_area}]
  set all_cells [expr {$all_cells + $cells}]
}
puts [format "  %-8s %10s %12.0f %12.0f %8.3f" block "" $all_cells $free_core [expr {$all_cells / $free_core}]]
foreach band {north middle south} {
  dict set density $band $::env(PLACE_DENSITY)
}

# ====================================================================
# Bank regions
# ====================================================================

# Each bank lies against the pin halo of its own segment, centred on
# it, at the density of its band. A bank takes the full height of the
# south band. In the middle band the banks of taps 3 and 6 share the
# east half, one above the other, and bank 5 takes the full height of
# the west half beside the aligner of the pixel under test. The north band holds
# three banks over two segments, so there the banks of taps 0, 1 and 2
# stand side by side from the west edge, where the pixel input enters.
# The sorters take the east end of the middle band, over its full
# height.
proc fit_box {cells density segment pin_halo height x_min x_max} {
  lassign [box_of $segment] x0 y0 x1 y1
  set width [expr {$cells / ($density * $height)}]
  set left  [expr {min(max(($x0 + $x1 - $width) / 2.0, $x_min), $x_max - $width)}]
  if {[$segment getOrient] eq "MX"} {
    return [list $left [expr {$y1 + $pin_halo}] [expr {$left + $width}] [expr {$y1 + $pin_halo + $height}]]
  }
  return [list $left [expr {$y0 - $pin_halo - $height}] [expr {$left + $width}] [expr {$y0 - $pin_halo}]]
}

# Each bank region also holds the aligner of its tap, whose window
# registers feed that bank alone
foreach tap {0 1 2 3 5 6 7 8} {
  dict set area region$tap [expr {[dict get $area unit.bank$tap] + [dict get $area unit.aligner$tap]}]
}

set regions {}

set north_height [expr {$core_y1 - $row_ab_y1 - $pin_halo}]
set west $core_x0
foreach tap {0 1 2} {
  set width [expr {[dict get $area region$tap] / ([dict get $density north] * $north_height)}]
  dict set regions bank_tap$tap [list $west [expr {$row_ab_y1 + $pin_halo}] [expr {$west + $width}] $core_y1]
  set west [expr {$west + $width}]
}

set middle_height [expr {$row_ab_y0 - $row_cd_y1 - 2.0 * $pin_halo}]
set sorter_width  [expr {[dict get $area sorter] / ([dict get $density middle] * $middle_height)}]
set sorter_x0     [expr {$east_x0 - $sorter_width}]
dict set regions sorters [list $sorter_x0 [expr {$row_cd_y1 + $pin_halo}] $east_x0 [expr {$row_ab_y0 - $pin_halo}]]

foreach {tap share} {3 0.5 5 1.0 6 0.5} {
  dict set regions bank_tap$tap [fit_box [dict get $area region$tap] [dict get $density middle] \
    [dict get $segments $tap] $pin_halo [expr {$middle_height * $share}] $core_x0 $sorter_x0]
}
foreach tap {7 8} {
  dict set regions bank_tap$tap [fit_box [dict get $area region$tap] [dict get $density south] \
    [dict get $segments $tap] $pin_halo [expr {$row_cd_y0 - $core_y0 - $pin_halo}] $core_x0 $east_x0]
}

# Regions must neither overlap nor leave the core
foreach first [dict keys $regions] {
  lassign [dict get $regions $first] ax0 ay0 ax1 ay1
  if {$ax0 < $core_x0 - 0.01 || $ay0 < $core_y0 - 0.01 || $ay1 > $core_y1 + 0.01 || $ax1 > $east_x0 + 0.01} {
    utl::error FLW 921 "region $first leaves the bands"
  }
  foreach second [dict keys $regions] {
    if {$first >= $second} {
      continue
    }
    lassign [dict get $regions $second] bx0 by0 bx1 by1
    if {$ax0 < $bx1 - 0.01 && $bx0 < $ax1 - 0.01 && $ay0 < $by1 - 0.01 && $by0 < $ay1 - 0.01} {
      utl::error FLW 920 "regions $first and $second overlap: the band is too dense"
    }
  }
}

# ====================================================================
# Regions and groups
# ====================================================================

set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [unit_of $inst]
  if {[regexp {^(?:bank|aligner)(\d)$} $unit -> tap] && $tap != 4} {
    dict lappend members bank_tap$tap $inst
  } elseif {$unit eq "sorter"} {
    dict lappend members sorters $inst
  }
}

puts "Region densities"
puts [format "  %-10s %8s %8s %8s %8s %8s %8s %8s" region x0 y0 x1 y1 cells "cell um2" density]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set cells 0
  set cell_area 0.0
  foreach inst [dict get $members $name] {
    $group addInst $inst
    incr cells
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[regexp {bank_tap(\d)} $name -> tap]} {
    set cell_area [dict get $area region$tap]
  }
  puts [format "  %-10s %8.1f %8.1f %8.1f %8.1f %8d %8.0f %8.3f" $name $x0 $y0 $x1 $y1 $cells $cell_area \
    [expr {$cell_area / (($x1 - $x0) * ($y1 - $y0))}]]
}
