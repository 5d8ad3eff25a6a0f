# ====================================================================
# check_targets.tcl
# Placed design against the floorplan and scan targets
# ====================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# A check that stops on an error fails, and the others still run
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x1  [um [$die xMax]]
set die_y1  [um [$die yMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]] &&
            ![string match sg13g2_decap* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Pins of every kit SRAM lie on the bottom edge of the master, so R0
# faces them down and MX up
proc pins_up {inst} {
  return [expr {[$inst getOrient] eq "MX"}]
}

# ====================================================================
# Die and utilization
# ====================================================================

check utilization {
  set area 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / $core_area}]
  set aspect [expr {$die_x1 / $die_y1}]
  set die_mm2 [expr {$die_x1 * $die_y1 / 1e6}]
  set floor $::env(CE_UTILIZATION)
  # A layout may state its own ceiling for the placed utilization and
  # bounds for the die's width and height; without them repair adds at
  # most 0.10 and the die is bounded by its area alone
  if {[info exists ::env(CE_MAX_PLACED_UTILIZATION)]} {
    set ceiling $::env(CE_MAX_PLACED_UTILIZATION)
    result utilization [expr {$utilization >= $floor - 0.005 && $utilization <= $ceiling}] \
      [format "%.3f of the core (floorplan %.2f, stated ceiling %.2f)" $utilization $floor $ceiling]
  } else {
    result utilization [expr {$utilization >= $floor - 0.005 && $utilization <= $floor + 0.10}] \
      [format "%.3f of the core (floorplan %.2f, repair adds at most 0.10)" $utilization $floor]
  }
  set max_width  [expr {[info exists ::env(CE_MAX_DIE_WIDTH)] ? $::env(CE_MAX_DIE_WIDTH) : 1e9}]
  set max_height [expr {[info exists ::env(CE_MAX_DIE_HEIGHT)] ? $::env(CE_MAX_DIE_HEIGHT) : 1e9}]
  result die [expr {abs($aspect - $::env(CE_ASPECT)) < 0.01 && $die_mm2 <= $::env(CE_MAX_DIE_AREA) / 1e6 \
                    && $die_x1 <= $max_width + 0.001 && $die_y1 <= $max_height + 0.001}] \
    [format "%.1f x %.1f um, aspect %.3f (stated %.3f), %.3f mm2 (at most %.3f)%s" $die_x1 $die_y1 $aspect $::env(CE_ASPECT) \
       $die_mm2 [expr {$::env(CE_MAX_DIE_AREA) / 1e6}] \
       [expr {$max_width < 1e9 ? [format ", at most %.2f x %.2f um" $max_width $max_height] : ""}]]
}

# About 105,000 standard cells as placed, read as within 10%
check cells {
  set planned $::env(CE_PLACED_CELLS)
  set count [llength $cells]
  result cells [expr {abs($count - $planned) <= 0.10 * $planned}] \
    [format "%d standard cells placed, planned about %d (within 10%%)" $count $planned]
}

# ====================================================================
# Macros: orientation, channels and keep-outs
# ====================================================================

check orientation {
  set wrong {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
      lappend wrong [$inst getName]
      continue
    }
    # The pin edge faces free space, never another macro
    lassign [box_of $inst] x0 y0 x1 y1
    set front [expr {[pins_up $inst] ? [list $x0 $y1 $x1 [expr {$y1 + $::env(CE_PIN_HALO)}]] \
                                     : [list $x0 [expr {$y0 - $::env(CE_PIN_HALO)}] $x1 $y0]}]
    lassign $front fx0 fy0 fx1 fy1
    foreach other $macros {
      lassign [box_of $other] ox0 oy0 ox1 oy1
      if {$other ne $inst && $ox0 < $fx1 && $fx0 < $ox1 && $oy0 < $fy1 && $fy0 < $oy1} {
        lappend wrong [$inst getName]
      }
    }
  }
  set segments 0
  set upper 0
  foreach inst $macros {
    if {[string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]]} {
      incr segments
      incr upper [pins_up $inst]
    }
  }
  result orientation [expr {[llength $wrong] == 0 && $segments == 8 && $upper == 4}] \
    "[llength $macros] macros, $upper of $segments segments in MX; facing a macro or turned: [lrange $wrong 0 3]"
}

check channels {
  set narrow {}
  set channel $::env(CE_CHANNEL)
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    # A macro stands flush with a core edge, within one row, or a
    # channel away from it
    foreach edge [list [expr {$x0 - [um [$core xMin]]}] [expr {[um [$core xMax]] - $x1}] \
                       [expr {$y0 - [um [$core yMin]]}] [expr {[um [$core yMax]] - $y1}]] {
      if {$edge > 3.8 && $edge < $channel - 0.01} {
        lappend narrow "[$inst getName] to the core edge"
      }
    }
    foreach other $macros {
      if {[$other getId] <= [$inst getId]} {
        continue
      }
      lassign [box_of $other] ox0 oy0 ox1 oy1
      set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
      set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
      # Back-to-back macros abut on their edges without pins, and
      # macros in a row stand side by side at the same height
      if {$gap_x < 0 && abs($gap_y) < 0.01} {
        continue
      }
      if {$gap_y < 0 && abs($oy0 - $y0) < 0.01 && $gap_x < 5.0} {
        continue
      }
      if {max($gap_x, $gap_y) < $channel - 0.01} {
        lappend narrow "[$inst getName] to [$other getName]"
      }
    }
  }
  result channels [expr {[llength $narrow] == 0}] "flush, in a row, back to back or at least $channel um; narrower: [llength $narrow] [lrange $narrow 0 3]"
}

check keep-outs {
  # Every pin edge has a placement blockage of the halo's depth over it
  set uncovered {}
  set halo $::env(CE_PIN_HALO)
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set front [expr {[pins_up $inst] ? [list $x0 $y1 $x1 [expr {$y1 + $halo}]] : [list $x0 [expr {$y0 - $halo}] $x1 $y0]}]
    lassign $front fx0 fy0 fx1 fy1
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[um [$box xMin]] <= $fx0 + 0.01 && [um [$box xMax]] >= $fx1 - 0.01 &&
          [um [$box yMin]] <= $fy0 + 0.01 && [um [$box yMax]] >= $fy1 - 0.01} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend uncovered [$inst getName]
    }
  }
  # No cell inside a macro or its pin halo
  set intruders 0
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {[pins_up $inst]} {
      set y1 [expr {$y1 + $halo}]
    } else {
      set y0 [expr {$y0 - $halo}]
    }
    foreach cell $cells {
      lassign [box_of $cell] cx0 cy0 cx1 cy1
      if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
        incr intruders
      }
    }
  }
  result keep-outs [expr {[llength $uncovered] == 0 && $intruders == 0}] \
    "pin halo $halo um; edges without a blockage: [llength $uncovered] [lrange $uncovered 0 2], cells inside: $intruders"
}

# ====================================================================
# Regions
# ====================================================================

# The regions steer global placement and are released after it, so the
# floorplan's record of them is read back. Each unit must stand mostly
# inside its box, grown by a margin for legalization and repair.
source [file join [file dirname [info script]] units.tcl]

check regions {
  set margin 20.0
  set boxes {}
  set record [open $::env(CHECK_REGIONS)]
  while {[gets $record line] >= 0} {
    if {[llength $line] == 5} {
      dict set boxes [lindex $line 0] [lrange $line 1 4]
    }
  }
  close $record
  unit_labels $block
  set inside {}
  set total {}
  foreach inst $cells {
    set unit [unit_of $inst]
    if {[regexp {^(?:bank|aligner|segment)(\d)$} $unit -> tap]} {
      set name tap$tap
    } elseif {$unit eq "sorter"} {
      set name sorters
    } else {
      continue
    }
    if {![dict exists $boxes $name]} {
      continue
    }
    lassign [dict get $boxes $name] x0 y0 x1 y1
    lassign [box_of $inst] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2.0}]
    set y [expr {($cy0 + $cy1) / 2.0}]
    dict incr total $name
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      dict incr inside $name
    }
  }
  set lines {}
  set low 0
  set units 0
  foreach name [dict keys $boxes] {
    if {![regexp {^(tap\d|sorters)$} $name]} {
      continue
    }
    incr units
    set count [expr {[dict exists $total $name] ? [dict get $total $name] : 0}]
    set share [expr {$count ? double([dict exists $inside $name] ? [dict get $inside $name] : 0) / $count : 0.0}]
    if {$share < 0.9} {
      incr low
    }
    lappend lines [format "%s %d %.3f" $name $count $share]
  }
  result regions [expr {$low == 0 && $units == 10}] \
    "regions under 90% of their cells within $margin um: $low; region, cells, share inside: [join $lines {, }]"
}

# ====================================================================
# Pins
# ====================================================================

check pin-sides {
  # Rows at the north and south edges, the west pair between them
  set north_y0 $die_y1
  set south_x1 0.0
  set pair_y1 0.0
  foreach inst $macros {
    if {[string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]]} {
      lassign [box_of $inst] x0 y0 x1 y1
      if {$y1 > $die_y1 - 50.0} {
        set north_y0 [expr {min($north_y0, $y0)}]
      } elseif {$y0 < 50.0} {
        set south_x1 [expr {max($south_x1, $x1)}]
      } else {
        set pair_y1 [expr {max($pair_y1, $y1)}]
      }
    }
  }
  set wrong {}
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    dict set layers [[$box getTechLayer] getName] 1
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$x < 1.0 ? "west" : $x > $die_x1 - 1.0 ? "east" : $y < 1.0 ? "south" : $y > $die_y1 - 1.0 ? "north" : "inside"}]
    if {[string match pix_in_* $name]} {
      set ok [expr {$side eq "west" && $y >= $pair_y1 && $y <= $north_y0}]
    } elseif {[string match cand_* $name]} {
      set ok [expr {$side eq "east"}]
    } else {
      set ok [expr {$side eq "south" && $x >= $south_x1}]
    }
    if {!$ok} {
      lappend wrong "$name $side"
    }
  }
  set layers [lsort [dict keys $layers]]
  result pin-sides [expr {[llength $wrong] == 0 && $layers eq {Metal2 Metal3}}] \
    "pix_in_* west over the west pair, cand_* east, others south east of the south row; layers $layers; wrong: [llength $wrong] [lrange $wrong 0 3]"
}

# ====================================================================
# Scan chains
# ====================================================================

# Clock root of a net, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Next link of a chain from a net: the port that ends it, or the flop
# whose scan input it feeds, across the buffers, delay cells and
# inverters that repair put between. The result carries the count of
# inversions on the way.
proc chain_step {net chain} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return [list end "" $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop [$iterm getInst] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate4sd\d|inv)_} [[$inst getMaster] getName] -> kind]} {
          continue
        }
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
        }
      }
    }
    set queue $next
  }
  return [list none "" 0]
}

check chains {
  set flops {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
      dict set flops [$inst getName] 0
    }
  }
  set other_flops 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && $master ne "sg13g2_sdfrbp_1"} {
      incr other_flops
    }
  }

  set problems {}
  set lengths {}
  for {set chain 0} {$chain < $::env(CE_SCAN_CHAINS)} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend problems "chain $chain has no ports"
      continue
    }
    set net [$scan_in getNet]
    set domains {}
    set length 0
    set last ""
    set wire 0.0
    while {1} {
      lassign [chain_step $net $chain] kind flop inversions
      if {$inversions % 2} {
        lappend problems "chain $chain inverts before [expr {$kind eq "end" ? "its port" : [$flop getName]}]"
      }
      if {$kind eq "end"} {
        break
      }
      if {$kind eq "none"} {
        lappend problems "chain $chain breaks after $length flops"
        break
      }
      if {[dict get $flops [$flop getName]]} {
        lappend problems "chain $chain meets [$flop getName] twice"
        break
      }
      dict set flops [$flop getName] 1
      dict set domains [clock_root [[$flop findITerm CLK] getNet]] 1
      incr length
      if {$last ne ""} {
        lassign [box_of $last] ax0 ay0
        lassign [box_of $flop] bx0 by0
        set wire [expr {$wire + abs($bx0 - $ax0) + abs($by0 - $ay0)}]
      }
      set last $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain ends open at [$flop getName]"
        break
      }
    }
    set domains [dict keys $domains]
    if {[llength $domains] != 1 || [lindex $domains 0] ni {clk_pix clk_fab}} {
      lappend problems "chain $chain clocks: $domains"
    }
    if {$last ne "" && [string match $::env(CE_SYNC_FIRST) [$last getName]]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    # Chains stitched by location have short links
    set link [expr {$length > 1 ? $wire / ($length - 1) : 0.0}]
    if {$link > $::env(CE_SCAN_MAX_LINK)} {
      lappend problems [format "chain %d links average %.0f um" $chain $link]
    }
    lappend lengths [format "%d:%s:%d:%.0fum" $chain [lindex $domains 0] $length $link]
  }
  set missed 0
  dict for {name seen} $flops {
    if {!$seen} {
      incr missed
    }
  }
  result chains [expr {[llength $problems] == 0 && $missed == 0 && $other_flops == 0 && [llength $lengths] == $::env(CE_SCAN_CHAINS)}] \
    "[dict size $flops] scan flops, $missed outside a chain, $other_flops other flops; chain:clock:flops:mean link $lengths; [lrange $problems 0 3]"
}

# ====================================================================
# Routing layers
# ====================================================================

check routing-layers {
  set top [[[ord::get_db] getTech] findLayer TopMetal2]
  set on_top 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $top} {
          incr on_top
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [odb::dbWire_getShapes $wire] {
        if {[$shape getTechLayer] eq $top} {
          incr on_top
        }
      }
    }
  }
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set supply_layers [lsort [dict keys $supply_layers]]
  set range "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
  result routing-layers [expr {$on_top == 0 && $supply_layers eq {TopMetal1} && $range eq "Metal2-TopMetal1"}] \
    "signal layers $range, supply pins on $supply_layers, shapes on TopMetal2: $on_top"
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
