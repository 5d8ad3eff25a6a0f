# ====================================================================
# regions.tcl
# Placement regions of the taps and sorters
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

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {![info exists ::floorplan_bands]} {
  utl::error FLW 922 "the bands are set by macros.tcl in the same session"
}
set bands     $::floorplan_bands
set pin_halo  $::env(CE_PIN_HALO)
set side_halo $::env(CE_SIDE_HALO)
set density   $::env(PLACE_DENSITY)
if {[info exists ::env(CE_BAND_DENSITY)]} {
  set density $::env(CE_BAND_DENSITY)
}
set area      [unit_areas $block]
set share     [dict get $bands other_share]

set segments {}
set fifo_x0 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_256x64_* $master]} {
    dict set segments [unit_tap [unit_of_name [$inst getName]]] $inst
  } elseif {[string match RM_IHPSG13_1P_512x32_* $master]} {
    lassign [box_of $inst] - map_y0 map_x1
  } elseif {[string match RM_IHPSG13_2P_256x32_* $master]} {
    set fifo_x0 [expr {min($fifo_x0, [lindex [box_of $inst] 0])}]
    if {[$inst getOrient] eq "MX"} {
      set channel_y0 [lindex [box_of $inst] 3]
    } else {
      set channel_y1 [lindex [box_of $inst] 1]
    }
  }
}

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]

# Each tap's region holds its bank, its aligner and its segment's logic
foreach tap {0 1 2 3 4 5 6 7 8} {
  set cells 0.0
  foreach unit [list bank$tap aligner$tap segment$tap] {
    if {[dict exists $area unit.$unit]} {
      set cells [expr {$cells + [dict get $area unit.$unit]}]
    }
  }
  dict set area region$tap [expr {$cells * $share}]
}

# ====================================================================
# Tap regions
# ====================================================================

# The bands along the rows are shared out by area from the west edge,
# where the pixel input enters, so each bank lies near its segment.
set regions {}
foreach {band taps} {north {0 1 2 3} south {6 7 8}} {
  set y0 [dict get $bands ${band}_y0]
  set y1 [dict get $bands ${band}_y1]
  set total 0.0
  foreach tap $taps {
    set total [expr {$total + [dict get $area region$tap]}]
  }
  set x $core_x0
  foreach tap $taps {
    set width [expr {([dict get $bands row_x1] - $core_x0) * [dict get $area region$tap] / $total}]
    dict set regions tap$tap [list $x $y0 [expr {$x + $width}] $y1]
    set x [expr {$x + $width}]
  }
}

# The west pair: tap 5 under it, the pixel under test over it
lassign [box_of [dict get $segments 5]] - pair_y0
lassign [box_of [dict get $segments 4]] - - pair_x1 pair_y1
set lower_y1 [expr {$pair_y0 - $pin_halo}]
dict set regions tap5 [list $core_x0 [expr {$lower_y1 - [dict get $bands lower_height]}] \
  [expr {$core_x0 + [dict get $bands lower_width]}] $lower_y1]
set upper_y0 [expr {$pair_y1 + $pin_halo}]
dict set regions tap4 [list $core_x0 $upper_y0 $pair_x1 [expr {$upper_y0 + [dict get $bands upper_height]}]]

# Beside the pair (macros.tcl, CE_TAP4_BESIDE), the pixel under test's
# logic takes the box that the macro step left east of segment 4
if {[dict exists $bands upper_box]} {
  dict set regions tap4 [dict get $bands upper_box]
}

# ====================================================================
# Sorter region
# ====================================================================

# The sorters take the full height between the bands, centred between
# the region map and the FIFO pair.
set y0 [dict get $bands middle_y0]
set y1 [dict get $bands middle_y1]
set width [expr {[dict get $area sorter] * $share / ($density * ($y1 - $y0))}]
set west [expr {max($map_x1, $core_x0 + [dict get $bands lower_width]) + $side_halo}]
set east [expr {$fifo_x0 - $side_halo}]

# With the pixel under test's logic beside the pair, the region map
# stands further east, and the sorters take the room under it: from
# the south band to the map's pin halo, east of tap 5's logic.
if {[dict exists $bands upper_box]} {
  set y1 [expr {$map_y0 - $pin_halo}]
  set width [expr {[dict get $area sorter] * $share / ($density * ($y1 - $y0))}]
  set west [expr {$core_x0 + [dict get $bands lower_width] + $side_halo}]
  if {$width > $east - $west} {
    utl::error FLW 924 "the sorters need [format %.1f $width] um under the region map, [format %.1f [expr {$east - $west}]] um are free"
  }
}
set x0 [expr {($west + $east - $width) / 2.0}]
dict set regions sorters [list $x0 $y0 [expr {$x0 + $width}] $y1]

# ====================================================================
# Reset region
# ====================================================================

# The reset synchronizers, the test bypass of the pixel reset and the
# fabric's pixel reset synchronizer take rst_pix_n straight from its
# pin, within one pixel period of an input delay of 3.1 ns. They stand
# in the corner east of the south row, beside the south pins.
set row_x1 0.0
foreach inst [dict values $segments] {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$y0 < [um [$core yMin]] + 1.0} {
    set row_x1 [expr {max($row_x1, $x1)}]
  }
}
set reset_x0 [expr {$row_x1 + $side_halo}]
dict set regions resets [list $reset_x0 [um [$core yMin]] [um [$core xMax]] [expr {[um [$core yMin]] + 120.0}]]

set reset_members {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_reset_pix|u_clear_pix|u_status_sync\.u_sync_pixel_reset)\.} [$inst getName]]} {
    lappend reset_members $inst
  }
}
set status_first [$block findInst {u_status_sync.u_sync_pixel_reset.stage1$_DFF_PN0_}]
if {$status_first eq "NULL" || [llength $reset_members] < 5} {
  utl::error FLW 923 "reset synchronizers not found by name"
}
foreach iterm [[[$status_first findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend reset_members [$iterm getInst]
  }
}

# ====================================================================
# Candidate FIFO region
# ====================================================================

# A layout may keep some of the candidate FIFO's cells, named by the
# patterns in CE_FIFO_REGION_CELLS, at the east end of the channel that
# the FIFO pair's pins face, where the cand_* pins end: a box between
# the pins' halos, against the east core edge, sized for its cells at
# the band density. Without it, the placer may draw them along the east
# edge away from the channel. A region is closed to other cells, so it
# takes no more room than its cells need.
set fifo_members {}
if {[info exists ::env(CE_FIFO_REGION_CELLS)] && [llength $::env(CE_FIFO_REGION_CELLS)] > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $::env(CE_FIFO_REGION_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        lappend fifo_members $inst
        break
      }
    }
  }
  if {[llength $fifo_members] == 0} {
    utl::error FLW 925 "no cell matches CE_FIFO_REGION_CELLS"
  }
  set fifo_area 0.0
  foreach inst $fifo_members {
    set master [$inst getMaster]
    set fifo_area [expr {$fifo_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set fifo_y0 [expr {$channel_y0 + $pin_halo}]
  set fifo_y1 [expr {$channel_y1 - $pin_halo}]
  set fifo_x1 [um [$core xMax]]
  dict set regions fifo [list [expr {$fifo_x1 - $fifo_area / ($density * ($fifo_y1 - $fifo_y0))}] $fifo_y0 $fifo_x1 $fifo_y1]
}

# Regions must neither overlap nor leave the core
foreach first [dict keys $regions] {
  lassign [dict get $regions $first] ax0 ay0 ax1 ay1
  if {$ax0 < $core_x0 - 0.01 || $ay0 < [um [$core yMin]] - 0.01 || $ay1 > [um [$core yMax]] + 0.01 || $ax1 > [um [$core xMax]] + 0.01} {
    utl::error FLW 921 "region $first leaves the core"
  }
  foreach second [dict keys $regions] {
    if {$first >= $second} {
      continue
    }
    lassign [dict get $regions $second] bx0 by0 bx1 by1
    if {$ax0 < $bx1 - 0.01 && $bx0 < $ax1 - 0.01 && $ay0 < $by1 - 0.01 && $by0 < $ay1 - 0.01} {
      utl::error FLW 920 "regions $first and $second overlap"
    }
  }
}

# ====================================================================
# Regions and groups
# ====================================================================

set reset_names {}
foreach inst $reset_members {
  dict set reset_names [$inst getName] 1
}
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM" || [dict exists $reset_names [$inst getName]]} {
    continue
  }
  set unit [unit_of $inst]
  if {[regexp {^(?:bank|aligner|segment)(\d)$} $unit -> tap]} {
    dict lappend members tap$tap $inst
  } elseif {$unit eq "sorter"} {
    dict lappend members sorters $inst
  }
}
dict set members resets $reset_members
if {[dict exists $regions fifo]} {
  dict set members fifo $fifo_members
}

# The regions steer global placement alone. They are recorded for the
# placement check and released after global placement, so that repair
# buffers and legalization may use any free site.
set record [open $::env(RESULTS_DIR)/regions.txt w]
foreach {name box} $regions {
  puts $record "$name [join [lmap value $box {format %.2f $value}]]"
}
close $record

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
  puts [format "  %-10s %8.1f %8.1f %8.1f %8.1f %8d %8.0f %8.3f" $name $x0 $y0 $x1 $y1 $cells $cell_area \
    [expr {$cell_area / (($x1 - $x0) * ($y1 - $y0))}]]
}
