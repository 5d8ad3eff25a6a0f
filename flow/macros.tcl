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

set channel  $::env(CE_CHANNEL)
set pin_halo $::env(CE_PIN_HALO)
set row      3.78
set site     0.48

# East column: the FIFO pair against the east edge, with a channel each side
set east_x0 [snap [expr {$core_x1 - $fifo_width - 2.0 * $channel}] $site]

# Two columns of pairs at the west, with channels between and outside
set pair_west_x [snap [expr {$core_x0 + $channel}] $site]
set pair_east_x [snap [expr {$pair_west_x + $segment_width + $channel}] $site]
set pairs_x1    [expr {$pair_east_x + $segment_width + $channel}]
if {$pairs_x1 > $east_x0} {
  utl::error FLW 911 "the segment pairs ([format %.1f $pairs_x1] um) run into the east column ([format %.1f $east_x0] um)"
}

# Band heights for equal density. The other units share out by area.
set band_width [expr {$east_x0 - $core_x0}]
set halo_area  [expr {2.0 * $segment_width * $pin_halo}]
set pair_span  [expr {2.0 * $segment_height}]
set free_height [expr {$core_y1 - $core_y0 - 2.0 * $pair_span}]
dict set area middle [expr {[dict get $area middle] + [dict get $area sorter]}]
set band_cells [expr {[dict get $area north] + [dict get $area middle] + [dict get $area south]}]
set other_share [expr {1.0 + [dict get $area other] / $band_cells}]
set usable     [expr {$band_width * $free_height - 4.0 * $halo_area}]
set band_density [expr {$band_cells * $other_share / $usable}]

set heights {}
foreach {band halos} {north 1 middle 2 south 1} {
  set cells [expr {[dict get $area $band] * $other_share}]
  dict set heights $band [expr {($cells / $band_density + $halos * $halo_area) / $band_width}]
}

set row_cd_y [snap [expr {$core_y0 + [dict get $heights south]}] $row]
set row_ab_y [snap [expr {$row_cd_y + $pair_span + [dict get $heights middle]}] $row]

puts "Bands"
puts [format "  %-8s %12s %10s" band "cells um2" "height um"]
foreach band {north middle south} {
  puts [format "  %-8s %12.0f %10.1f" $band [expr {[dict get $area $band] * $other_share}] [dict get $heights $band]]
}
puts [format "  %-8s %12.0f" "back end" [dict get $area back]]
puts [format "  %-8s %12.0f" fabric [dict get $area fabric]]
puts [format "  band density %.3f, other units %.0f um2 shared out" $band_density [dict get $area other]]

# ====================================================================
# Segment pairs
# ====================================================================

# Each pair stands back to back: the upper macro in MX with its pins up,
# the lower one in R0 with its pins down.
set pairs [list \
  A $pair_west_x $row_ab_y 1 4 \
  B $pair_east_x $row_ab_y 2 3 \
  C $pair_west_x $row_cd_y 5 8 \
  D $pair_east_x $row_cd_y 6 7]

foreach {pair x y upper lower} $pairs {
  place_macro -macro_name [[dict get $segments $lower] getName] -location [list $x $y] -orientation R0
  place_macro -macro_name [[dict get $segments $upper] getName] \
    -location [list $x [expr {$y + $segment_height}]] -orientation MX
}

# ====================================================================
# East column
# ====================================================================

# The FIFO pair faces a channel that ends at the cand_* pins. Below it
# lies the AHB target, above it the region map, whose pins face the
# compare stage at the east end of the middle band.
set fifo_x    [snap [expr {$core_x1 - $channel - $fifo_width}] $site]
set fifo_gap  [expr {2.0 * $pin_halo + 80.0}]
set east_width [expr {$core_x1 - $east_x0}]
set fabric_height [expr {max($channel, [dict get $area fabric] / ($band_density * $east_width))}]
set fifo_y    [snap [expr {$core_y0 + $fabric_height + $pin_halo}] $row]
set fifo_low_y [expr {ceil(($fifo_y + $fifo_height + $fifo_gap) / $row) * $row}]
set map_x     [snap [expr {$east_x0 + $channel}] $site]
set map_y     [expr {ceil(($fifo_low_y + $fifo_height + $channel) / $row) * $row}]

place_macro -macro_name [$fifo_high getName] -location [list $fifo_x $fifo_y] -orientation MX
place_macro -macro_name [$fifo_low getName] -location [list $fifo_x $fifo_low_y] -orientation R0
place_macro -macro_name [$region_map getName] -location [list $map_x $map_y] -orientation MX

foreach inst [concat [dict values $segments] $region_map $fifo_low $fifo_high] {
  $inst setPlacementStatus FIRM
}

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
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x flop
    set slot [expr {$index % 2}]
    set y [lindex $rows $slot]
    set width [[$flop getMaster] getWidth]
    set x [expr {$pin_x - $width / 2}]
    if {[dict exists $next_x $slot]} {
      set x [expr {max($x, [dict get $next_x $slot])}]
    }
    set x [expr {[$core xMin] + int(ceil(double($x - [$core xMin]) / [dbu $site])) * [dbu $site]}]
    set row [row_at $block $y]
    if {$row eq ""} {
      utl::error FLW 912 "no row at [um $y] um for the read data registers of [$inst getName]"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    dict set next_x $slot [expr {$x + $width}]
    incr index
  }
  puts [format "  %-44s %3d read data registers fixed at the pins" [$inst getName] $index]
}

# ====================================================================
# Keep-outs
# ====================================================================

# No cell within the pin halo of a macro or the side halo elsewhere
set side_halo $::env(CE_SIDE_HALO)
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

# Channels between the pairs and from the pairs to the west edge are
# left to the router alone, so that the placer does not crowd them.
foreach y [list $row_ab_y $row_cd_y] {
  foreach {x0 x1} [list $core_x0 $pair_west_x \
                        [expr {$pair_west_x + $segment_width}] $pair_east_x] {
    odb::dbBlockage_create $block [dbu $x0] [dbu $y] [dbu $x1] [dbu [expr {$y + $pair_span}]]
  }
}
