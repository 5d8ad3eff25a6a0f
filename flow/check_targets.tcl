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

# A layout may be judged on some items alone (CHECK_ONLY), such as the
# routed one, whose flops the tree and repair have moved since the chain
# links were judged; the others are listed as skipped
proc result {name ok detail} {
  if {[info exists ::env(CHECK_ONLY)] && $name ni $::env(CHECK_ONLY)} {
    puts [format "%-4s %-22s %s (not judged on this layout)" SKIP $name $detail]
    return
  }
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
# Change list of a metal-only ECO
# ====================================================================

# An ECO on the spare cells lists each cell that it connects
# (CE_ECO_CELLS, a tab-separated file with the header below). The cells
# keep their names, so the spare and chain items take the used ones
# from their connections and hold them to this list.
proc read_change_list {path} {
  set handle [open $path]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  if {[lindex $lines 0] ne "cell\tmaster\tisland\tlane\tfunction"} {
    error "$path: the header is not cell, master, island, lane, function"
  }
  set listed {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    lassign $fields name master island lane function
    if {[llength $fields] != 5 || ![regexp {^spare_(\d\d)_([a-z]+)_\d+$} $name -> name_island kind]
        || $island ne $name_island || ![string is digit -strict $lane] || [string trim $function] eq ""} {
      error "$path:$number: unparsed row: $line"
    }
    if {[dict exists $listed $name]} {
      error "$path:$number: $name listed twice"
    }
    dict set listed $name [dict create master $master island $island kind $kind lane $lane]
  }
  if {[dict size $listed] == 0} {
    error "$path lists no cell"
  }
  return $listed
}

set eco_mode [info exists ::env(CE_ECO_CELLS)]
set eco_cells {}
set eco_error ""
if {$eco_mode && [catch {read_change_list $::env(CE_ECO_CELLS)} eco_cells]} {
  set eco_error $eco_cells
  set eco_cells {}
}

# An unreadable list fails every item that needs it
proc listed_cells {} {
  if {$::eco_error ne ""} {
    error $::eco_error
  }
  return $::eco_cells
}

# ====================================================================
# Scan chains
# ====================================================================

# Clock root of a net, through clock gates and buffers. Each net's root
# is kept, because a placed layout with pin cells has one clock net of
# every flop in the domain, and finding its driver once a flop is slow.
proc clock_root {net} {
  if {![info exists ::clock_roots($net)]} {
    set ::clock_roots($net) [clock_root_walk $net]
  }
  return $::clock_roots($net)
}

proc clock_root_walk {net} {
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

# Clock port of a net through buffers and inverters alone, or nothing
# where a clock gate or any other cell stands on the way
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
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
  # The spare islands' flops stay off the chains, so they are counted
  # apart from the functional flops
  set spares_apart [info exists ::env(CE_SPARE_ISLANDS)]
  set flops {}
  set spare_flops {}

  # Spare flops of the change list are functional scan flops
  set in_use {}
  if {$eco_mode} {
    dict for {name listed} [listed_cells] {
      if {[dict get $listed kind] eq "flop"} {
        dict set in_use $name 1
      }
    }
  }

  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
      if {$spares_apart && [regexp {^spare_\d+_flop_\d+$} [$inst getName]] && ![dict exists $in_use [$inst getName]]} {
        dict set spare_flops [$inst getName] 0
      } else {
        dict set flops [$inst getName] 0
      }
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
      if {[dict exists $spare_flops [$flop getName]]} {
        lappend problems "chain $chain takes the spare flop [$flop getName]"
        dict set spare_flops [$flop getName] 1
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
          lappend problems "chain $chain ends open at [$flop getName]"
          break
        }
        continue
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
    # Chains stitched by location have short links. A metal-only ECO
    # moves no flop, so its links were judged on the base's placement
    # and are only reported.
    set link [expr {$length > 1 ? $wire / ($length - 1) : 0.0}]
    if {$link > $::env(CE_SCAN_MAX_LINK) && !$eco_mode} {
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
  set spares ""
  if {$spares_apart} {
    set chained 0
    dict for {name seen} $spare_flops {
      incr chained $seen
    }
    set spares "spare flops counted apart [dict size $spare_flops], on a chain $chained; "
  }
  if {$eco_mode} {
    foreach name [dict keys $in_use] {
      if {![dict exists $flops $name]} {
        lappend problems "listed spare flop $name is not in the layout"
      } elseif {![dict get $flops $name]} {
        lappend problems "listed spare flop $name is in no chain"
      }
    }
    set spares "listed spare flops [dict size $in_use] counted as scan flops, unused spare flops counted apart [dict size $spare_flops], on a chain $chained; "
    foreach problem $problems {
      puts "  chains: $problem"
    }
  }
  result chains [expr {[llength $problems] == 0 && $missed == 0 && $other_flops == 0 && [llength $lengths] == $::env(CE_SCAN_CHAINS)}] \
    "[dict size $flops] scan flops, $missed outside a chain, $other_flops other flops; chain:clock:flops:mean link $lengths; $spares[lrange $problems 0 3]"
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
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      set path  [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          if {[odb::dbWirePathShape_layer_get $shape] eq $top} {
            incr on_top
          }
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

# ====================================================================
# Pin cells
# ====================================================================

proc clean_name {name} {
  return [string map {[ _ ] ""} $name]
}

proc pin_side {bterm} {
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [expr {$x < 1.0 ? "west" : $x > $::die_x1 - 1.0 ? "east" : $y < 1.0 ? "south" : $y > $::die_y1 - 1.0 ? "north" : "inside"}]
}

proc is_fixed {inst} {
  return [expr {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}}]
}

# Long lists go to the log, one offender a line, after a few in the
# result line
proc offenders {name list} {
  foreach item $list {
    puts "  $name: $item"
  }
  return "[llength $list] [lrange $list 0 5]"
}

if {[info exists ::env(CE_PIN_CELLS)]} {
  set signal_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend signal_ports $bterm
    }
  }
}

# An input pin's net holds the pin, its buffer and its diode, and an
# output pin's net the pin and its driver, a buffer or a register
if {[info exists ::env(CE_PIN_CELLS)]} {
  check pin-nets {
    set input_cell  [expr {[info exists ::env(CE_PIN_INPUT_CELL)] ? $::env(CE_PIN_INPUT_CELL) : "sg13g2_buf_1"}]
    set output_cell [expr {[info exists ::env(CE_PIN_OUTPUT_CELL)] ? $::env(CE_PIN_OUTPUT_CELL) : "sg13g2_buf_2"}]
    set wrong {}
    set inputs 0
    set outputs 0
    set by_register 0
    foreach bterm $signal_ports {
      set name  [$bterm getName]
      set clean [clean_name $name]
      set net   [$bterm getNet]
      if {$net eq "NULL"} {
        lappend wrong "$name unconnected"
        continue
      }
      if {[llength [$net getBTerms]] != 1} {
        lappend wrong "$name shares its net with another pin"
      }
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set pins [lsort $pins]
      if {[$bterm getIoType] eq "INPUT"} {
        incr inputs
        if {$pins ne [lsort [list pin_cell_$clean/A pin_diode_$clean/A]]} {
          lappend wrong "$name holds $pins"
          continue
        }
        set buffer [$block findInst pin_cell_$clean]
        set diode  [$block findInst pin_diode_$clean]
        set master [[$buffer getMaster] getName]
        # The clock pins drive the roots of the trees and may take a
        # larger buffer
        if {$name in {clk_pix clk_fab} ? ![string match sg13g2_buf_* $master] : $master ne $input_cell} {
          lappend wrong "$name buffer $master"
        }
        if {[[$diode getMaster] getName] ne "sg13g2_antennanp"} {
          lappend wrong "$name diode [[$diode getMaster] getName]"
        }
        foreach inst [list $buffer $diode] {
          if {![is_fixed $inst]} {
            lappend wrong "[$inst getName] [$inst getPlacementStatus]"
          }
        }
      } else {
        incr outputs
        if {[llength $pins] != 1} {
          lappend wrong "$name holds $pins"
          continue
        }
        set driver [lindex [$net getITerms] 0]
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$driver getMTerm] getName]
        if {[$inst getName] eq "pin_cell_$clean" && $pin eq "X" && $master eq $output_cell} {
          if {![is_fixed $inst]} {
            lappend wrong "[$inst getName] [$inst getPlacementStatus]"
          }
        } elseif {[string match sg13g2_*df* $master] && $pin eq "Q"} {
          incr by_register
        } else {
          lappend wrong "$name driven by [lindex $pins 0] ($master)"
        }
      }
    }
    result pin-nets [expr {[llength $wrong] == 0 && $inputs + $outputs > 0}] \
      "$inputs inputs with buffer ($input_cell) and diode alone, $outputs outputs with one driver ($output_cell or a register, $by_register by a register); wrong: [offenders pin-nets $wrong]"
  }
}

# Wire length from a pin to its cell: the routed length of the pin net
# on a routed layout, else the Manhattan distance from the pin's centre
# to the cell's pin
proc routed_length {wire} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set length 0
  while {[$paths getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set point [odb::dbWirePathShape_point_get $shape]
      if {![[odb::dbWirePathShape_shape_get $shape] isVia]} {
        incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
      }
      set x [$point getX]
      set y [$point getY]
    }
  }
  return [um $length]
}

if {[info exists ::env(CE_PIN_CELLS)]} {
  check pin-distance {
    set wired 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        incr wired
      }
    }
    set routed [expr {$wired > 0}]
    set measure [expr {$routed ? "routed length of the pin net" : "Manhattan distance from the pin's centre to the cell's pin, as placed"}]

    # Longer stated figures, as port=figure, by the port's name or its
    # name without brackets
    set long {}
    set stale {}
    if {[info exists ::env(CE_PIN_DISTANCE_LONG)]} {
      foreach entry [regexp -all -inline {[^\s,]+} $::env(CE_PIN_DISTANCE_LONG)] {
        if {![regexp {^(.+)=([0-9.]+)$} $entry -> port figure]} {
          error "unparsed entry $entry in CE_PIN_DISTANCE_LONG"
        }
        dict set long [clean_name $port] $figure
        dict set stale [clean_name $port] 1
      }
    }

    set table_name [expr {[info exists ::env(CE_PIN_DISTANCE_TABLE)] ? $::env(CE_PIN_DISTANCE_TABLE) \
                        : [info exists ::env(CHECK_LOG)] ? [file join [file dirname $::env(CHECK_LOG)] pin_distances.txt] : ""}]
    if {$table_name eq ""} {
      error "neither CE_PIN_DISTANCE_TABLE nor CHECK_LOG names a place for the table"
    }
    set table [open $table_name w]
    puts $table [format "# %s\n# %-22s %-6s %-30s %9s %7s %s" $measure port side cell figure limit verdict]

    set wrong {}
    set sides {}
    foreach bterm $signal_ports {
      set name  [$bterm getName]
      set clean [clean_name $name]
      set side  [pin_side $bterm]
      set limit_name CE_PIN_DISTANCE_[string toupper $side]
      set limit [expr {[info exists ::env($limit_name)] ? $::env($limit_name) : $::env(CE_PIN_DISTANCE)}]
      if {[dict exists $long $clean]} {
        set limit [dict get $long $clean]
        dict unset stale $clean
      }
      set net [$bterm getNet]
      set cell_pin ""
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$bterm getIoType] eq "INPUT" ? [$inst getName] eq "pin_cell_$clean" : [$iterm isOutputSignal]} {
            set cell_pin $iterm
          }
        }
      }
      if {$cell_pin eq ""} {
        lappend wrong "$name without its cell"
        puts $table [format "  %-22s %-6s %-30s %9s %7.1f FAIL" $name $side - - $limit]
        continue
      }
      set cell "[[$cell_pin getInst] getName]/[[$cell_pin getMTerm] getName]"
      if {$routed} {
        if {[$net getWire] eq "NULL"} {
          lappend wrong "$name unrouted"
          puts $table [format "  %-22s %-6s %-30s %9s %7.1f FAIL" $name $side $cell unrouted $limit]
          continue
        }
        set figure [routed_length [$net getWire]]
      } else {
        set box [$bterm getBBox]
        lassign [$cell_pin getAvgXY] found x y
        if {!$found} {
          set cell_box [[$cell_pin getInst] getBBox]
          set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
          set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        }
        set figure [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
      }
      set ok [expr {$figure <= $limit}]
      if {!$ok} {
        lappend wrong [format "%s %.1f > %s" $name $figure $limit]
      }
      dict lappend sides $side [list $figure $name]
      puts $table [format "  %-22s %-6s %-30s %9.1f %7.1f %s" $name $side $cell $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
    }
    close $table
    foreach port [dict keys $stale] {
      lappend wrong "CE_PIN_DISTANCE_LONG names no pin $port"
    }

    set lines {}
    foreach side [lsort [dict keys $sides]] {
      set values [lsort -real -index 0 -decreasing [dict get $sides $side]]
      set total 0.0
      foreach value $values {
        set total [expr {$total + [lindex $value 0]}]
      }
      set limit_name CE_PIN_DISTANCE_[string toupper $side]
      lappend lines [format "%s %d pins worst %.1f (%s) mean %.1f limit %s" $side [llength $values] \
        {*}[lindex $values 0] [expr {$total / [llength $values]}] \
        [expr {[info exists ::env($limit_name)] ? $::env($limit_name) : $::env(CE_PIN_DISTANCE)}]]
    }
    result pin-distance [expr {[llength $wrong] == 0 && [dict size $sides] > 0}] \
      "$measure, um: [join $lines {, }]; [dict size $long] longer stated figures; over: [offenders pin-distance $wrong]; table $table_name"
  }
}

# Cell area over free row area in the rows within 50 um of the south
# pins, between the pins' x extent and from the core's edge up
if {[info exists ::env(CE_PIN_CELLS)]} {
  check south-density {
    set xs {}
    set ys {}
    foreach bterm $signal_ports {
      if {[pin_side $bterm] eq "south"} {
        set box [$bterm getBBox]
        lappend xs [um [$box xMin]] [um [$box xMax]]
        lappend ys [um [$box yMax]]
      }
    }
    if {[llength $xs] == 0} {
      error "no south pin"
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [um [$core yMin]]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + 50.0}]

    set obstacles {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    foreach inst $macros {
      lappend obstacles [box_of $inst]
    }
    set free 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set rx0 [expr {max($x0, [um [$box xMin]])}]
      set rx1 [expr {min($x1, [um [$box xMax]])}]
      set ry0 [expr {max($y0, [um [$box yMin]])}]
      set ry1 [expr {min($y1, [um [$box yMax]])}]
      if {$rx1 <= $rx0 || $ry1 <= $ry0} {
        continue
      }
      set spans {}
      foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$ox0 < $rx1 && $ox1 > $rx0 && $oy0 < $ry1 && $oy1 > $ry0} {
          lappend spans [list [expr {max($ox0, $rx0)}] [expr {min($ox1, $rx1)}]]
        }
      }
      set width [expr {$rx1 - $rx0}]
      set end $rx0
      foreach span [lsort -real -index 0 $spans] {
        lassign $span sx0 sx1
        set sx0 [expr {max($sx0, $end)}]
        if {$sx1 > $sx0} {
          set width [expr {$width - ($sx1 - $sx0)}]
          set end $sx1
        }
      }
      set free [expr {$free + $width * ($ry1 - $ry0)}]
    }
    if {$free <= 0.0} {
      error [format "no free row area in x %.1f to %.1f, y %.1f to %.1f um" $x0 $x1 $y0 $y1]
    }

    set area 0.0
    set pin_area 0.0
    foreach inst $cells {
      lassign [box_of $inst] cx0 cy0 cx1 cy1
      set dx [expr {min($cx1, $x1) - max($cx0, $x0)}]
      set dy [expr {min($cy1, $y1) - max($cy0, $y0)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area + $dx * $dy}]
        if {[string match pin_* [$inst getName]]} {
          set pin_area [expr {$pin_area + $dx * $dy}]
        }
      }
    }
    set density [expr {$area / $free}]
    set ceiling $::env(CE_SOUTH_PIN_DENSITY_MAX)
    result south-density [expr {$density <= $ceiling}] \
      [format "rows in x %.1f to %.1f, y %.1f to %.1f um: free %.0f um2, cells %.0f um2 (pin cells and diodes %.0f), density %.3f (at most %.2f)" \
         $x0 $x1 $y0 $y1 $free $area $pin_area $density $ceiling]
  }
}

# ====================================================================
# Spare islands
# ====================================================================

# Kinds of an island: master and count
set spare_kinds {
  inv   {sg13g2_inv_2    2}
  buf   {sg13g2_buf_2    1}
  nand  {sg13g2_nand2_2  2}
  nor   {sg13g2_nor2_2   2}
  aoi   {sg13g2_a21oi_1  1}
  oai   {sg13g2_o21ai_1  1}
  mux   {sg13g2_mux2_1   1}
  xor   {sg13g2_xor2_1   1}
  flop  {sg13g2_sdfrbp_1 2}
  tielo {sg13g2_tielo    4}
  tiehi {sg13g2_tiehi    1}
}

if {[info exists ::env(CE_SPARE_ISLANDS)]} {
  set islands {}
  set misnamed {}
  foreach inst $cells {
    set name [$inst getName]
    if {[regexp {^spare_(\d\d)_([a-z]+)_(\d+)$} $name -> island kind]} {
      dict lappend islands $island [list $kind $inst]
    } elseif {[string match spare_* $name]} {
      lappend misnamed $name
    }
  }
  set islands [lsort -stride 2 -index 0 $islands]

  proc island_box {members} {
    set boxes {}
    foreach member $members {
      lappend boxes [box_of [lindex $member 1]]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    return [list $x0 $y0 $x1 $y1]
  }

  proc no_islands {} {
    if {[dict size $::islands] == 0} {
      error "no spare island (spare_NN_KIND_K) in the layout"
    }
  }

  # A spare is in use where an output drives a load or an input is off
  # the tie nets of its island. A flop's clock and an open input do not
  # count.
  proc spare_uses {island kind inst} {
    set name [$inst getName]
    if {![info exists ::spare_use_cache($name)]} {
      set uses {}
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || ($kind eq "flop" && $pin eq "CLK")} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            lappend uses "$pin drives [$net getName]"
          }
        } elseif {[$iterm isInputSignal]} {
          set driver [net_driver $net]
          if {$driver eq "" || ![regexp "^spare_${island}_tie(lo|hi)_\\d+$" [$driver getName]]} {
            lappend uses "$pin on [$net getName]"
          }
        }
      }
      set ::spare_use_cache($name) $uses
    }
    return $::spare_use_cache($name)
  }

  proc in_use {island kind inst} {
    return [expr {$::eco_mode && $kind ni {tielo tiehi} && [llength [spare_uses $island $kind $inst]] > 0}]
  }

  proc kind_counts {counts} {
    set text {}
    foreach kind [dict keys $::spare_kinds] {
      if {[dict exists $counts $kind]} {
        lappend text "$kind [dict get $counts $kind]"
      }
    }
    return [join $text ", "]
  }
}

# Islands against the planned count, their kinds, counts and masters
if {[info exists ::env(CE_SPARE_ISLANDS)]} {
  check spare-islands {
    set planned $::env(CE_SPARE_ISLANDS)
    set wrong $misnamed
    set loose {}
    dict for {island members} $islands {
      set counts {}
      foreach member $members {
        lassign $member kind inst
        dict incr counts $kind
        if {![dict exists $spare_kinds $kind]} {
          lappend wrong "[$inst getName] of no kind"
        } elseif {[[$inst getMaster] getName] ne [lindex [dict get $spare_kinds $kind] 0]} {
          lappend wrong "[$inst getName] is [[$inst getMaster] getName]"
        }
        if {![is_fixed $inst]} {
          lappend loose "[$inst getName] [$inst getPlacementStatus]"
        }
      }
      dict for {kind expected} $spare_kinds {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$count != [lindex $expected 1]} {
          lappend wrong "island $island has $count $kind"
        }
      }
    }
    set count [dict size $islands]
    result spare-islands [expr {$count > 0 && abs($count - $planned) <= 0.2 * $planned && [llength $wrong] == 0 && [llength $loose] == 0}] \
      "$count islands, planned about $planned (within 20%); kinds or counts wrong: [offenders spare-islands $wrong]; not fixed: [offenders spare-islands $loose]"
  }
}

# The spare cells in use are exactly the listed ones, with the listed
# masters, and no input of a used cell is left open
if {[info exists ::env(CE_ECO_CELLS)]} {
  check spare-use {
    no_islands
    set listed [listed_cells]
    set wrong {}
    set seen {}
    set used {}
    set lanes {}
    set left {}
    dict for {island members} $islands {
      foreach member $members {
        lassign $member kind inst
        set name [$inst getName]
        dict set seen $name 1
        if {$kind in {tielo tiehi}} {
          if {[dict exists $listed $name]} {
            lappend wrong "$name listed, but a tie cell"
          }
          continue
        }
        set uses [spare_uses $island $kind $inst]
        if {![dict exists $listed $name]} {
          if {[llength $uses]} {
            lappend wrong "$name in use but not listed: [join [lrange $uses 0 2] {, }]"
          } else {
            dict incr left $kind
          }
          continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $listed $name master]} {
          lappend wrong "$name is $master, listed as [dict get $listed $name master]"
        }
        if {[llength $uses] == 0} {
          lappend wrong "$name listed, but on its ties alone"
          dict incr left $kind
          continue
        }
        dict incr used $kind
        dict incr lanes [dict get $listed $name lane]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend wrong "$name/[[$iterm getMTerm] getName] open"
          }
        }
      }
    }
    foreach name [dict keys $listed] {
      if {![dict exists $seen $name]} {
        lappend wrong "$name listed, but no island cell"
      }
    }
    set lane_text [join [lmap lane [lsort -integer [dict keys $lanes]] {string cat [dict get $lanes $lane] " in lane " $lane}] ", "]
    result spare-use [expr {[llength $wrong] == 0}] \
      "[dict size $listed] cells listed in $::env(CE_ECO_CELLS); in use: [kind_counts $used]; by lane: $lane_text; unused: [kind_counts $left]; wrong: [offenders spare-use $wrong]"
  }
}

# Every input of a spare cell on a tie net of its own island, the
# flops' resets high and the rest low, at most 8 pins a tie net. The
# flops' clocks are the next item's.
if {[info exists ::env(CE_SPARE_ISLANDS)]} {
  check spare-ties {
    no_islands
    set wrong {}
    set tied 0
    set tie_nets 0
    set most 0
    set used 0
    dict for {island members} $islands {
      foreach member $members {
        lassign $member kind inst
        if {[in_use $island $kind $inst]} {
          incr used
          continue
        }
        if {$kind in {tielo tiehi}} {
          set output [$inst findITerm [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]]
          set net [$output getNet]
          if {$net eq "NULL"} {
            continue
          }
          incr tie_nets
          set loads 0
          foreach iterm [$net getITerms] {
            if {$iterm eq $output} {
              continue
            }
            incr loads
            if {![string match spare_${island}_* [[$iterm getInst] getName]]} {
              lappend wrong "[$net getName] reaches [[$iterm getInst] getName]"
            }
          }
          if {[llength [$net getBTerms]]} {
            lappend wrong "[$net getName] reaches a pin"
          }
          set most [expr {max($most, $loads)}]
          if {$loads > 8} {
            lappend wrong "[$net getName] has $loads pins"
          }
          continue
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {$kind eq "flop" && $pin eq "CLK"} {
            continue
          }
          set tie [expr {$kind eq "flop" && $pin eq "RESET_B" ? "tiehi" : "tielo"}]
          set net [$iterm getNet]
          set driver ""
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
              }
            }
          }
          if {[regexp "^spare_${island}_${tie}_\\d+$" $driver]} {
            incr tied
          } else {
            lappend wrong "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $tie"
          }
        }
      }
    }
    set apart [expr {$eco_mode ? "$used cells in use judged by spare-use; " : ""}]
    result spare-ties [expr {[llength $wrong] == 0}] \
      "$tied spare inputs on their island's tie nets, $tie_nets tie nets, at most $most pins on one (limit 8); ${apart}wrong: [offenders spare-ties $wrong]"
  }
}

# A spare flop is clocked from a tree, so that its D input is a timed
# endpoint, and drives nothing
if {[info exists ::env(CE_SPARE_ISLANDS)]} {
  check spare-clocks {
    no_islands
    set wrong {}
    set domains {}
    set used 0
    dict for {island members} $islands {
      foreach member $members {
        lassign $member kind inst
        if {$kind ne "flop"} {
          continue
        }
        set net [[$inst findITerm CLK] getNet]
        set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
        if {$root ni {clk_pix clk_fab}} {
          lappend wrong "[$inst getName]/CLK on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        } else {
          dict incr domains $root
        }

        # A used flop replaces a pixel register on the ungated clock
        if {[in_use $island $kind $inst]} {
          incr used
          set driver [net_driver $net]
          if {$net eq "NULL" || [llength [$net getBTerms]] || $driver eq "" || [string match pin_cell_* [$driver getName]]
              || [ungated_root $net] ne "clk_pix"} {
            lappend wrong "[$inst getName]/CLK in use on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not an ungated clk_pix leaf"
          }
          set output [[$inst findITerm Q] getNet]
          if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
            lappend wrong "[$inst getName]/Q in use, drives nothing"
          }
          continue
        }

        foreach pin {Q Q_N} {
          set output [$inst findITerm $pin]
          set net [$output getNet]
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend wrong "[$inst getName]/$pin drives [$net getName]"
          }
        }
      }
    }
    set apart [expr {$eco_mode ? "$used in use, each held to an ungated clk_pix leaf and a load on Q; " : ""}]
    result spare-clocks [expr {[llength $wrong] == 0 && [dict size $domains] > 0}] \
      "spare flops by clock: $domains; ${apart}tied, floating, off a tree or driving: [offenders spare-clocks $wrong]"
  }
}

# No island cell on a placement blockage, a macro or the candidate FIFO
# region
if {[info exists ::env(CE_SPARE_ISLANDS)]} {
  check spare-keep-outs {
    no_islands
    set fifo {}
    set record [open $::env(CHECK_REGIONS)]
    while {[gets $record line] >= 0} {
      if {[lindex $line 0] eq "fifo" && [llength $line] == 5} {
        set fifo [lrange $line 1 4]
      }
    }
    close $record
    if {[llength $fifo] == 0} {
      error "no fifo region in $::env(CHECK_REGIONS)"
    }
    set keep_outs [list [list fifo {*}$fifo]]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend keep_outs [list blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    foreach inst $macros {
      lappend keep_outs [list [string map {\\ {}} [$inst getName]] {*}[box_of $inst]]
    }
    set inside {}
    dict for {island members} $islands {
      foreach member $members {
        set inst [lindex $member 1]
        lassign [box_of $inst] cx0 cy0 cx1 cy1
        foreach keep_out $keep_outs {
          lassign $keep_out name kx0 ky0 kx1 ky1
          if {$cx0 < $kx1 - 0.001 && $kx0 + 0.001 < $cx1 && $cy0 < $ky1 - 0.001 && $ky0 + 0.001 < $cy1} {
            lappend inside "[$inst getName] in $name"
          }
        }
      }
    }
    result spare-keep-outs [expr {[llength $inside] == 0}] \
      "[expr {[llength $keep_outs] - 1 - [llength $macros]}] blockages, [llength $macros] macros, fifo region $fifo; island cells inside: [offenders spare-keep-outs $inside]"
  }
}

# Worst Manhattan distance from a standard-cell site to the nearest
# island box, sampled along the rows
proc farthest_site {rows islands obstacles step} {
  set worst -1.0
  set worst_at {}
  set samples 0
  set sampled {}
  set last_y -1e9
  foreach y [lsort -real -unique [lmap row $rows {lindex $row 1}]] {
    if {$y - $last_y >= $step} {
      dict set sampled $y 1
      set last_y $y
    }
  }
  foreach row $rows {
    lassign $row rx0 ry rx1
    if {![dict exists $sampled $ry]} {
      continue
    }
    set blocked {}
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 <= $ry && $oy1 > $ry} {
        lappend blocked $ox0 $ox1
      }
    }
    set spans {}
    foreach island $islands {
      lassign $island ix0 iy0 ix1 iy1
      lappend spans $ix0 $ix1 [expr {max(0.0, $iy0 - $ry, $ry - $iy1)}]
    }
    for {set x [expr {$rx0 + $step / 2.0}]} {$x < $rx1} {set x [expr {$x + $step}]} {
      set free 1
      foreach {ox0 ox1} $blocked {
        if {$x >= $ox0 && $x < $ox1} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      incr samples
      set nearest 1e9
      foreach {ix0 ix1 dy} $spans {
        set distance [expr {$dy + ($x < $ix0 ? $ix0 - $x : $x > $ix1 ? $x - $ix1 : 0.0)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $ry]
      }
    }
  }
  return [list $worst $worst_at $samples]
}

if {[info exists ::env(CE_SPARE_ISLANDS)]} {
  check spare-reach {
    no_islands
    set reach $::env(CE_SPARE_REACH)
    set step 5.0
    set boxes {}
    dict for {island members} $islands {
      lappend boxes [island_box $members]
    }
    set obstacles {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    foreach inst $macros {
      lappend obstacles [box_of $inst]
    }
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend rows [list [um [$box xMin]] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}] [um [$box xMax]]]
    }
    lassign [farthest_site $rows $boxes $obstacles $step] worst at samples
    if {$samples == 0} {
      error "no free row site sampled"
    }
    result spare-reach [expr {$worst <= $reach}] \
      [format "worst %.1f um (at most %s) from a row site to the nearest island, at %.1f %.1f um; %d sites sampled every %.0f um" \
         $worst $reach {*}$at $samples $step]
  }
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
