# ====================================================================
# macros.tcl
# Band heights and placement of the SRAM macros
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

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set area [unit_areas $block]

# ====================================================================
# Macros by master and name
# ====================================================================

set segments {}
set region_map ""
set fifo_low ""
set fifo_high ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  switch -glob $master {
    RM_IHPSG13_1P_256x64_* {
      dict set segments [unit_tap [unit_of_name $name]] $inst
    }
    RM_IHPSG13_1P_512x32_* {
      set region_map $inst
    }
    RM_IHPSG13_2P_256x32_* {
      if {[string match *low* $name]} {
        set fifo_low $inst
      } elseif {[string match *high* $name]} {
        set fifo_high $inst
      }
    }
  }
}
if {[dict size $segments] != 8 || $region_map eq "" || $fifo_low eq "" || $fifo_high eq ""} {
  utl::error FLW 910 "expected 8 segment macros, the region map and the FIFO pair; found [dict keys $segments]"
}

set segment_master [[dict get $segments 1] getMaster]
set segment_width  [um [$segment_master getWidth]]
set segment_height [um [$segment_master getHeight]]
set map_width      [um [[$region_map getMaster] getWidth]]
set map_height     [um [[$region_map getMaster] getHeight]]
set fifo_width     [um [[$fifo_low getMaster] getWidth]]
set fifo_height    [um [[$fifo_low getMaster] getHeight]]

# ====================================================================
# Geometry
# ====================================================================

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set channel   $::env(CE_CHANNEL)
set pin_halo  $::env(CE_PIN_HALO)
set side_halo $::env(CE_SIDE_HALO)
set density   $::env(PLACE_DENSITY)
set row       3.78

# The bands and regions are sized at the placer's density unless a
# layout states a density of its own for them (CE_BAND_DENSITY). With
# CE_TAP4_BESIDE = 1, the pixel under test's logic stands east of the
# west pair instead of over it, which takes its band out of the west
# column (the compact derivative's floorplan).
if {[info exists ::env(CE_BAND_DENSITY)]} {
  set density $::env(CE_BAND_DENSITY)
}
set tap4_beside [expr {[info exists ::env(CE_TAP4_BESIDE)] && $::env(CE_TAP4_BESIDE)}]
set site      0.48

# Three segments stand in a row along the north edge and three along
# the south edge, flush with the core and with their pins facing in.
# The rows block no track between the logic bands, and the gap that
# they leave at the east end of the south edge takes the south pins.
set row_gap  [expr {ceil(2.0 / $site) * $site}]
set row_step [expr {[snap [expr {$segment_width + $row_gap}] $site] + $site}]
set row_x1   [expr {$core_x0 + 2.0 * $row_step + $segment_width}]
set north_y  [expr {$core_y0 + floor(($core_y1 - $core_y0 - $segment_height) / $row) * $row}]
set south_y  $core_y0

# The other units share out by area
set band_cells 0.0
foreach band {north upper lower south sorter} {
  set band_cells [expr {$band_cells + [dict get $area $band]}]
}
set other_share [expr {1.0 + [dict get $area other] / $band_cells}]

# Logic bands along the rows, sized at the placer's density
set row_width    [expr {$row_x1 - $core_x0}]
set north_height [expr {[dict get $area north] * $other_share / ($density * $row_width)}]
set south_height [expr {[dict get $area south] * $other_share / ($density * $row_width)}]
set north_band_y0 [expr {$north_y - $pin_halo - $north_height}]
set south_band_y1 [expr {$south_y + $segment_height + $pin_halo + $south_height}]

# The pair of the pixel under test (segment 4, pins up) and segment 5
# (pins down) stands back to back at the west edge between the bands.
# Segment 5's logic lies under the pair, over a wider box than the pair
# so that the pair fits between the bands.
set lower_width  [expr {1.25 * $segment_width}]
set lower_height [expr {[dict get $area lower] * $other_share / ($density * $lower_width)}]
set upper_height [expr {[dict get $area upper] * $other_share / ($density * $segment_width)}]
set pair_y [expr {$core_y0 + ceil(($south_band_y1 + $lower_height + $pin_halo - $core_y0) / $row) * $row}]
set pair_y1 [expr {$pair_y + 2.0 * $segment_height}]
if {$tap4_beside} {
  if {$pair_y1 + $pin_halo > $north_band_y0} {
    utl::error FLW 911 "the west pair ([format %.1f [expr {$pair_y1 + $pin_halo}]] um with its pin halo) runs into the north band ([format %.1f $north_band_y0] um)"
  }
} elseif {$pair_y1 + $pin_halo + $upper_height > $north_band_y0} {
  utl::error FLW 911 "the west pair and its logic ([format %.1f [expr {$pair_y1 + $pin_halo + $upper_height}]] um) run into the north band ([format %.1f $north_band_y0] um)"
}

# The FIFO pair stands at the east edge with its pins facing a channel
# that ends at the cand_* pins. The region map stands east of the west
# pair under the north band, with its pins down towards the compare
# stage, which also takes the pixel under test from over the pair.
# A layout may widen the room between the pins' halos in that channel
# (CE_FIFO_CHANNEL, um; 80 without it)
set fifo_room [expr {[info exists ::env(CE_FIFO_CHANNEL)] ? $::env(CE_FIFO_CHANNEL) : 80.0}]
set fifo_gap  [expr {2.0 * $pin_halo + $fifo_room}]
# A layout may hold the pair off the east core edge (CE_FIFO_EDGE_GAP,
# um) to leave a routing channel along that edge
set fifo_edge_gap [expr {[info exists ::env(CE_FIFO_EDGE_GAP)] ? $::env(CE_FIFO_EDGE_GAP) : 0.0}]
set fifo_x    [expr {$core_x0 + floor(($core_x1 - $fifo_edge_gap - $fifo_width - $core_x0) / $site) * $site}]
set stack     [expr {2.0 * $fifo_height + $fifo_gap}]
set middle_y0 [expr {$south_band_y1 + $side_halo}]
set middle_y1 [expr {$north_band_y0 - $side_halo}]
if {$middle_y1 - $middle_y0 < $stack} {
  utl::error FLW 913 "the FIFO pair ([format %.1f $stack] um) does not fit between the bands ([format %.1f [expr {$middle_y1 - $middle_y0}]] um)"
}
set fifo_y     [expr {$core_y0 + ceil(((($middle_y0 + $middle_y1 - $stack) / 2.0) - $core_y0) / $row) * $row}]
set fifo_low_y [expr {$core_y0 + ceil(($fifo_y + $fifo_height + $fifo_gap - $core_y0) / $row) * $row}]
set map_x      [snap [expr {$core_x0 + $segment_width + $channel}] $site]
set map_y      [expr {$core_y0 + floor(($middle_y1 - $map_height - $core_y0) / $row) * $row}]

# Beside the pair, the pixel under test's logic takes a box east of
# the pair from the line of the region map's pin halo up to the north
# band, and the region map stands a channel east of that box, still
# under the band; the sorters take the room under that line.
if {$tap4_beside} {
  set upper_x0 [expr {$core_x0 + $segment_width + $side_halo}]
  set upper_y0 [expr {$map_y - $pin_halo}]
  set upper_height [expr {$north_band_y0 - $upper_y0}]
  set upper_width [expr {[dict get $area upper] * $other_share / ($density * $upper_height)}]
  set map_x [snap [expr {$upper_x0 + $upper_width + $channel}] $site]
  if {$map_x + $map_width + $channel > $fifo_x} {
    utl::error FLW 916 "the region map east of the pixel under test's logic ([format %.1f [expr {$map_x + $map_width}]] um) runs into the FIFO pair ([format %.1f $fifo_x] um)"
  }
}

puts "Bands"
puts [format "  %-14s %12s %10s" band "cells um2" "height um"]
puts [format "  %-14s %12.0f %10.1f" north [expr {[dict get $area north] * $other_share}] $north_height]
puts [format "  %-14s %12.0f %10.1f" "under the pair" [expr {[dict get $area lower] * $other_share}] $lower_height]
if {$tap4_beside} {
  puts [format "  %-14s %12.0f %10.1f  (%.1f um wide, east of the pair)" "beside the pair" \
    [expr {[dict get $area upper] * $other_share}] $upper_height $upper_width]
} else {
  puts [format "  %-14s %12.0f %10.1f" "over the pair" [expr {[dict get $area upper] * $other_share}] $upper_height]
}
puts [format "  %-14s %12.0f %10.1f" south [expr {[dict get $area south] * $other_share}] $south_height]
puts [format "  %-14s %12.0f" sorters [expr {[dict get $area sorter] * $other_share}]]
puts [format "  %-14s %12.0f" "back end" [dict get $area back]]
puts [format "  %-14s %12.0f" fabric [dict get $area fabric]]
puts [format "  density %.2f, other units %.0f um2 shared out, %.1f um between the bands" \
  $density [dict get $area other] [expr {$middle_y1 - $middle_y0}]]

set ::floorplan_bands [dict create \
  row_x1 $row_x1 north_y0 $north_band_y0 north_y1 [expr {$north_y - $pin_halo}] \
  south_y0 [expr {$south_y + $segment_height + $pin_halo}] south_y1 $south_band_y1 \
  lower_width $lower_width lower_height $lower_height upper_height $upper_height \
  middle_y0 $middle_y0 middle_y1 $middle_y1 other_share $other_share]
if {$tap4_beside} {
  # The region reaches west over the pair too, where segment 4's read
  # data registers and the gates at its pins stand between its pin halo
  # and the north band
  dict set ::floorplan_bands upper_box [list $core_x0 $upper_y0 [expr {$upper_x0 + $upper_width}] $north_band_y0]
}

# ====================================================================
# Places
# ====================================================================

# A speed grade keeps the macros of the release that it replaces: with
# CE_MACRO_DEF set, each macro takes its place and orientation from
# that release's DEF, and the bands above keep their own sizes.
set ::kept_macros {}
if {[info exists ::env(CE_MACRO_DEF)]} {
  source [file join [file dirname [info script]] outline_def.tcl]
  set ::kept_macros [outline_def_macros $::env(CE_MACRO_DEF) {RM_IHPSG13_*}]
  if {[dict size $::kept_macros] != 11} {
    utl::error FLW 914 "$::env(CE_MACRO_DEF) places [dict size $::kept_macros] macros, not 11"
  }
}

proc place_block {inst location orientation} {
  set name [string map {\\ ""} [$inst getName]]
  if {[info exists ::env(CE_MACRO_DEF)]} {
    if {![dict exists $::kept_macros $name]} {
      utl::error FLW 915 "$name has no place in $::env(CE_MACRO_DEF)"
    }
    lassign [dict get $::kept_macros $name] x y orient
    puts [format "  %-44s kept at %.2f %.2f %s, computed %.2f %.2f %s" $name $x $y \
      [dict get {N R0 FS MX} $orient] {*}$location $orientation]
    set location [list $x $y]
    set orientation [dict get {N R0 FS MX} $orient]
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation
}

# ====================================================================
# Segments
# ====================================================================

foreach {tap index} {1 0 2 1 3 2} {
  place_block [dict get $segments $tap] \
     [list [expr {$core_x0 + $index * $row_step}] $north_y] R0
}
foreach {tap index} {6 0 7 1 8 2} {
  place_block [dict get $segments $tap] \
     [list [expr {$core_x0 + $index * $row_step}] $south_y] MX
}
place_block [dict get $segments 5] [list $core_x0 $pair_y] R0
place_block [dict get $segments 4] \
  [list $core_x0 [expr {$pair_y + $segment_height}]] MX

# ====================================================================
# FIFO pair and region map
# ====================================================================

place_block $fifo_high [list $fifo_x $fifo_y] MX
place_block $fifo_low [list $fifo_x $fifo_low_y] R0
place_block $region_map [list $map_x $map_y] R0

foreach inst [concat [dict values $segments] $region_map $fifo_low $fifo_high] {
  $inst setPlacementStatus FIRM
}

# Rows under the macros go before the read data registers are fixed,
# since a row that holds a placed cell is no longer cut.
cut_rows

# ====================================================================
# Read data registers at the pins
# ====================================================================

# Every read data pin feeds one register, which stands just outside the
# pin halo in front of its pin, in two rows ordered by pin position. It
# is fixed there, because the placer would pull it towards its readers
# and leave the slow SRAM output to drive the long wire.
proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  return ""
}

set row_dbu [dbu $row]
foreach inst [concat [dict values $segments] $region_map $fifo_low $fifo_high] {
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
        set box [$iterm getBBox]
        lappend captures [list [expr {([$box xMin] + [$box xMax]) / 2}] [$load getInst]]
      }
    }
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set first [expr {[$core yMin] + int(ceil(double([$box yMax] + [dbu $pin_halo] - [$core yMin]) / $row_dbu)) * $row_dbu}]
    set rows [list $first [expr {$first + $row_dbu}]]
  } else {
    set first [expr {[$core yMin] + int(floor(double([$box yMin] - [dbu $pin_halo] - [$core yMin]) / $row_dbu) - 1) * $row_dbu}]
    set rows [list $first [expr {$first - $row_dbu}]]
  }
  set next_x {}
  set index 0
  set placed {}
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x flop
    set slot [expr {$index % 2}]
    set width [[$flop getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, [$core xMin])}]
    if {[dict exists $next_x $slot]} {
      set x [expr {max($x, [dict get $next_x $slot])}]
    }
    set x [expr {[$core xMin] + int(ceil(double($x - [$core xMin]) / [dbu $site])) * [dbu $site]}]
    dict lappend placed $slot [list $flop $x]
    dict set next_x $slot [expr {$x + $width}]
    incr index
  }

  # A macro flush with the east edge pushes its last registers out of
  # the core, so such a row moves west as a whole.
  foreach slot [dict keys $placed] {
    set overrun [expr {[dict get $next_x $slot] - [$core xMax]}]
    set shift [expr {$overrun > 0 ? int(ceil(double($overrun) / [dbu $site])) * [dbu $site] : 0}]
    set y [lindex $rows $slot]
    set row [row_at $block $y]
    if {$row eq ""} {
      utl::error FLW 912 "no row at [um $y] um for the read data registers of [$inst getName]"
    }
    foreach item [dict get $placed $slot] {
      lassign $item flop x
      $flop setOrient [$row getOrient]
      $flop setLocation [expr {$x - $shift}] $y
      $flop setPlacementStatus FIRM
    }
  }
  puts [format "  %-44s %3d read data registers fixed at the pins" [$inst getName] $index]
}

# ====================================================================
# Keep-outs
# ====================================================================

# No cell within the pin halo of a macro or the side halo elsewhere
foreach inst [concat [dict values $segments] $region_map $fifo_low $fifo_high] {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set bottom [expr {$pins_up ? $side_halo : $pin_halo}]
  set top    [expr {$pins_up ? $pin_halo : $side_halo}]
  odb::dbBlockage_create $block [dbu [expr {$x0 - $side_halo}]] [dbu [expr {$y0 - $bottom}]] \
    [dbu [expr {$x1 + $side_halo}]] [dbu [expr {$y1 + $top}]]
}
