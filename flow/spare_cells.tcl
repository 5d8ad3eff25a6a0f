# ====================================================================
# spare_cells.tcl
# Spare-cell islands on a grid, fixed before placement
# ====================================================================

# An island holds the cells of the usual metal-only fixes, with its own
# tie cells (at most 8 pins each, the kit's fanout limit). The islands
# stand on a grid over the standard-cell area, each moved to the nearest
# free sites off the macros, keep-outs, the candidate FIFO region and
# the other regions' edges, and further islands fill any place left
# beyond the reach. Free sites come from flow/free_sites.tcl, which the
# pin cells have initialized.

# The flow sources this file inside a procedure
global island_rows island_width island_height fifo_box region_boxes islands flop_places min_channel spare_fixed

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {int($::env(CE_SPARE_PITCH) * $dbu)}]
set reach [expr {int($::env(CE_SPARE_REACH) * $dbu)}]
set min_channel [expr {int($::env(CE_CHANNEL) * $dbu)}]

# Kinds in the two rows of an island: name, master, count
set island_rows {
  {{flop sg13g2_sdfrbp_1 1} {tiehi sg13g2_tiehi 1} {tielo sg13g2_tielo 2} {inv sg13g2_inv_2 2}
   {buf sg13g2_buf_2 1} {nand sg13g2_nand2_2 2} {xor sg13g2_xor2_1 1}}
  {{flop sg13g2_sdfrbp_1 1} {tielo sg13g2_tielo 2} {nor sg13g2_nor2_2 2} {aoi sg13g2_a21oi_1 1}
   {oai sg13g2_o21ai_1 1} {mux sg13g2_mux2_1 1}}
}
set island_width 0
foreach row $island_rows {
  set width 0
  foreach kind $row {
    lassign $kind name master_name count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 965 "no master $master_name for the spare islands"
    }
    incr width [expr {[$master getWidth] * $count}]
  }
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {2 * $::free_row_height}]

# ====================================================================
# Places an island may not take
# ====================================================================

set fifo_box {}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$region getName] eq "fifo"} {
      set fifo_box $corners
    } else {
      lappend region_boxes $corners
    }
  }
}
if {[llength $fifo_box] == 0} {
  utl::error FLW 966 "no candidate FIFO region to keep the islands out of"
}

proc straddles {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set overlaps [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
    set inside [expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}]
    if {$overlaps && !$inside} {
      return 1
    }
  }
  return 0
}

# Free height at a span: the run of rows above and below in which the
# span is free, so that an island in a channel narrower than the
# floorplan's channel width is refused
proc free_height {index x0 x1} {
  set free_ys {}
  set y [lindex $::free_rows $index 0]
  foreach row $::free_rows {
    if {abs([lindex $row 0] - $y) > $::min_channel + $::free_row_height} {
      continue
    }
    foreach gap [free_sites::gaps $row] {
      if {[lindex $gap 0] <= $x0 && [lindex $gap 1] >= $x1} {
        dict set free_ys [lindex $row 0] 1
      }
    }
  }
  set low $y
  while {[dict exists $free_ys [expr {$low - $::free_row_height}]] && $y - $low < $::min_channel} {
    incr low -$::free_row_height
  }
  set high $y
  while {[dict exists $free_ys [expr {$high + $::free_row_height}]] && $high - $low < $::min_channel} {
    incr high $::free_row_height
  }
  return [expr {$high + $::free_row_height - $low}]
}

# Gaps split where a region's side crosses the island's rows, so that no
# island takes both sides of it
proc split_at_edges {gaps box y} {
  lassign $box x0 y0 x1 y1
  if {$y0 >= $y + $::island_height || $y1 <= $y} {
    return $gaps
  }
  set result {}
  foreach gap $gaps {
    lassign $gap g0 g1
    set cuts [lsort -integer [lmap edge [list $x0 $x1] {expr {$edge > $g0 && $edge < $g1 ? $edge : [continue]}}]]
    foreach edge $cuts {
      lappend result [list $g0 $edge]
      set g0 $edge
    }
    lappend result [list $g0 $g1]
  }
  return $result
}

# Nearest place of an island to a point within a radius: {index x distance}
proc island_place {px py radius} {
  set best {}
  set best_distance ""
  set count [llength $::free_rows]
  for {set index 0} {$index < $count} {incr index} {
    set row [lindex $::free_rows $index]
    lassign $row y row_x0
    set dy [expr {abs($y + $::island_height / 2 - $py)}]
    if {$dy > $radius || ($best_distance ne "" && $dy >= $best_distance)} {
      continue
    }
    # The row above, in the same span
    set above ""
    for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
      set candidate [lindex $::free_rows $next]
      if {[lindex $candidate 0] == $y + $::free_row_height} {
        lappend above $candidate
      } elseif {[lindex $candidate 0] > $y + $::free_row_height} {
        break
      }
    }
    set gaps {}
    foreach upper $above {
      lappend gaps {*}[free_sites::intersect [free_sites::gaps $row] [free_sites::gaps $upper]]
    }
    set gaps [free_sites::cut $gaps $::fifo_box $y]
    set gaps [free_sites::cut $gaps $::fifo_box [expr {$y + $::free_row_height}]]
    foreach box $::region_boxes {
      set gaps [split_at_edges $gaps $box $y]
    }
    set x [free_sites::nearest_x $gaps $row_x0 [expr {$px - $::island_width / 2}] $::island_width]
    if {$x eq ""} {
      continue
    }
    set x1 [expr {$x + $::island_width}]
    set distance [expr {$dy + abs($x + $::island_width / 2 - $px)}]
    if {$distance > $radius || ($best_distance ne "" && $distance >= $best_distance)} {
      continue
    }
    if {[straddles $x $y $x1 [expr {$y + $::island_height}] $::region_boxes]} {
      continue
    }
    if {[free_height $index $x $x1] < $::min_channel} {
      continue
    }
    set best [list $index $x $distance]
    set best_distance $distance
  }
  return $best
}

# ====================================================================
# Clock domain of each place
# ====================================================================

# A spare flop takes the clock of the registers around it, so that a fix
# that uses it joins the domain it stands in. The fabric's registers
# stand among the pixel registers and are nowhere the most of the 16
# nearest, so an island with at least 2 of them gets one flop on each
# clock. The clock net is the one that the clock pin's cell drives,
# from which the tree is built.
set fabric {}
foreach cell [all_registers -clock clk_fab -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL"} {
    dict set fabric [$inst getName] 1
  }
}
if {[dict size $fabric] == 0} {
  utl::error FLW 970 "no register on clk_fab"
}
set flop_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
    lassign [$inst getLocation] x y
    lappend flop_places [list $x $y [dict exists $fabric [$inst getName]]]
  }
}
proc island_clocks {px py} {
  set nearest {}
  foreach place $::flop_places {
    lassign $place x y is_fabric
    lappend nearest [list [expr {abs($x - $px) + abs($y - $py)}] $is_fabric]
  }
  set fabric_count 0
  foreach item [lrange [lsort -integer -index 0 $nearest] 0 15] {
    incr fabric_count [lindex $item 1]
  }
  if {$fabric_count > 8} {
    return {clk_fab clk_fab}
  } elseif {$fabric_count >= 2} {
    return {clk_pix clk_fab}
  }
  return {clk_pix clk_pix}
}

# ====================================================================
# Islands
# ====================================================================

set islands {}
set spare_fixed {}
proc build_island {block index row_index x} {
  set y [lindex $::free_rows $row_index 0]
  set clocks [island_clocks [expr {$x + $::island_width / 2}] [expr {$y + $::island_height / 2}]]
  foreach clock $clocks {
    if {[$block findNet pin_net_$clock] eq "NULL"} {
      utl::error FLW 967 "no net pin_net_$clock for the spare flops"
    }
  }
  set stem [format "spare_%02d" $index]
  set cells {}
  set row_offset 0
  foreach row $::island_rows {
    set target [expr {$row_index + $row_offset}]
    if {$row_offset > 0} {
      set target ""
      set count [llength $::free_rows]
      for {set next [expr {$row_index + 1}]} {$next < $count} {incr next} {
        lassign [lindex $::free_rows $next] next_y next_x0 next_x1
        if {$next_y == $y + $::free_row_height && $next_x0 <= $x && $next_x1 >= $x + $::island_width} {
          set target $next
          break
        }
      }
    }
    set cell_x $x
    foreach kind $row {
      lassign $kind name master_name count
      for {set copy 0} {$copy < $count} {incr copy} {
        set number [llength [lsearch -all -glob [dict keys $cells] ${stem}_${name}_*]]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${stem}_${name}_$number]
        free_sites::fix $inst $target $cell_x
        incr cell_x [[$inst getMaster] getWidth]
        dict set cells [$inst getName] $inst
      }
    }
    incr row_offset
  }

  # Ties: every input low but the flops' resets, at most 8 pins a tie
  set low {}
  set high {}
  foreach {name inst} $cells {
    set kind [lindex [split $name _] 2]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect [$block findNet pin_net_[lindex $clocks [lindex [split $name _] 3]]]
      } elseif {$kind eq "flop" && $pin eq "RESET_B"} {
        lappend high $iterm
      } elseif {$kind ni {tielo tiehi}} {
        lappend low $iterm
      }
    }
    if {$kind ne "flop"} {
      lappend ::spare_fixed $inst
    }
  }
  foreach {kind pins port} [list tielo $low L_LO tiehi $high L_HI] {
    set ties [lsort [lsearch -all -inline -glob [dict keys $cells] ${stem}_${kind}_*]]
    if {[llength $pins] > 8 * [llength $ties]} {
      utl::error FLW 968 "$stem: [llength $pins] pins for [llength $ties] $kind cells"
    }
    set tie_index 0
    foreach tie $ties {
      set net [odb::dbNet_create $block ${tie}_net]
      [[dict get $cells $tie] findITerm $port] connect $net
      foreach iterm [lrange $pins [expr {$tie_index * 8}] [expr {$tie_index * 8 + 7}]] {
        $iterm connect $net
      }
      lappend ::spare_fixed $net
      incr tie_index
    }
  }
  return [list $stem $x $y [join $clocks /] [llength [dict keys $cells]]]
}

# Grid points from the core's lower left corner, half a pitch in
set core [$block getCoreArea]
set points {}
for {set py [expr {[$core yMin] + $pitch / 2}]} {$py < [$core yMax]} {incr py $pitch} {
  for {set px [expr {[$core xMin] + $pitch / 2}]} {$px < [$core xMax]} {incr px $pitch} {
    lappend points [list $px $py]
  }
}

proc island_distance {px py island} {
  lassign $island stem x y
  set dx [expr {max(0, $x - $px, $px - ($x + $::island_width))}]
  set dy [expr {max(0, $y - $py, $py - ($y + $::island_height))}]
  return [expr {$dx + $dy}]
}

proc point_free {px py} {
  foreach row $::free_rows {
    lassign $row y
    if {$py < $y || $py >= $y + $::free_row_height} {
      continue
    }
    foreach gap [free_sites::gaps $row] {
      if {$px >= [lindex $gap 0] && $px < [lindex $gap 1]} {
        return 1
      }
    }
  }
  return 0
}

# A grid point on a macro or a keep-out is dropped, and the reach is
# made good below. A free one moves at most half a pitch, and is dropped
# if it lands within half a pitch of an island already placed.
set moved 0
set dropped 0
foreach point $points {
  lassign $point px py
  if {![point_free $px $py]} {
    incr dropped
    continue
  }
  set place [island_place $px $py [expr {$pitch / 2}]]
  if {[llength $place] == 0} {
    incr dropped
    continue
  }
  lassign $place row_index x distance
  set y [lindex $::free_rows $row_index 0]
  set center_x [expr {$x + $island_width / 2}]
  set center_y [expr {$y + $island_height / 2}]
  set near 0
  foreach island $islands {
    if {[island_distance $center_x $center_y $island] < $pitch / 2} {
      set near 1
    }
  }
  if {$near} {
    incr dropped
    continue
  }
  if {$distance > $::free_row_height} {
    incr moved
  }
  lappend islands [build_island $block [llength $islands] $row_index $x]
}
set grid_islands [llength $islands]

# Free sites beyond the reach, sampled along the rows, get islands of
# their own, the farthest first
set step [expr {int(20.0 * $dbu)}]
proc farthest_site {step} {
  set worst {}
  set worst_distance -1
  set row_number 0
  foreach row $::free_rows {
    incr row_number
    if {$row_number % 3} {
      continue
    }
    lassign $row y
    foreach gap [free_sites::gaps $row] {
      lassign $gap x0 x1
      for {set x $x0} {$x < $x1} {incr x $step} {
        set nearest ""
        foreach island $::islands {
          set distance [island_distance $x $y $island]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $worst_distance} {
          set worst_distance $nearest
          set worst [list $x $y]
        }
      }
    }
  }
  return [list {*}$worst $worst_distance]
}
# The sites are sampled 20 um apart on every third row, so the islands
# are added until the farthest sample is 10 um inside the reach.
set added 0
while 1 {
  lassign [farthest_site $step] px py worst
  if {$worst <= $reach - 10 * $dbu} {
    break
  }
  set place [island_place $px $py $reach]
  if {[llength $place] == 0} {
    utl::error FLW 969 "no island fits within [expr {$reach / $dbu}] um of [expr {$px / $dbu}] [expr {$py / $dbu}] um"
  }
  lassign $place row_index x
  lappend islands [build_island $block [llength $islands] $row_index $x]
  incr added
}

# A respin keeps the islands of the release that it replaces
# (CE_SPARE_DEF): each cell takes its released place, and each flop
# its released clock. Bands sized from
# the respin's own cell areas would shift the computed islands, and the
# islands added for the reach come in another order.
if {[info exists ::env(CE_SPARE_DEF)]} {
  source [file join [file dirname [info script]] outline_def.tcl]
  set kept_spares [outline_def_cells $::env(CE_SPARE_DEF) spare_*]
  set spare_insts [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]
  if {[llength $spare_insts] != [dict size $kept_spares]} {
    utl::error FLW 970 "[llength $spare_insts] spare cells, [dict size $kept_spares] in $::env(CE_SPARE_DEF)"
  }
  set origins {}
  foreach name $spare_insts {
    if {![dict exists $kept_spares $name]} {
      utl::error FLW 971 "$name has no place in $::env(CE_SPARE_DEF)"
    }
    lassign [dict get $kept_spares $name] kept_x kept_y orient
    set kept_x [expr {round($kept_x * $dbu)}]
    set kept_y [expr {round($kept_y * $dbu)}]
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $kept_x $kept_y
    $inst setPlacementStatus FIRM
    set stem [join [lrange [split $name _] 0 1] _]
    if {[dict exists $origins $stem]} {
      lassign [dict get $origins $stem] x y
      dict set origins $stem [list [expr {min($x, $kept_x)}] [expr {min($y, $kept_y)}]]
    } else {
      dict set origins $stem [list $kept_x $kept_y]
    }
  }
  set kept_clocks [outline_def_spare_clocks $::env(CE_SPARE_DEF)]
  set changed 0
  foreach island $islands {
    lassign $island stem
    foreach index {0 1} {
      set flop [$block findInst ${stem}_flop_$index]
      if {![dict exists $kept_clocks ${stem}_flop_$index]} {
        utl::error FLW 973 "${stem}_flop_$index has no clock in $::env(CE_SPARE_DEF)"
      }
      set net [$block findNet pin_net_[dict get $kept_clocks ${stem}_flop_$index]]
      if {[[$flop findITerm CLK] getNet] ne $net} {
        [$flop findITerm CLK] connect $net
        incr changed
      }
    }
  }
  set islands [lmap island $islands {
    lassign $island stem - - - cells
    lassign [dict get $origins $stem] x y
    list $stem $x $y [join [lmap index {0 1} {
      string map {pin_net_ ""} [[[[$block findInst ${stem}_flop_$index] findITerm CLK] getNet] getName]
    }] /] $cells
  }]
  puts "Spare cells at their released places: [llength $spare_insts], flop clocks changed: $changed"
}

# The spares but the flops are dont_touch, once their supplies are
# connected. A dont_touch flop would stop the tree builder.
global_connect
foreach object $spare_fixed {
  $object setDoNotTouch 1
}

puts "Spare islands"
puts [format "  %-9s %8s %8s %-16s %5s" island x y clocks cells]
foreach island $islands {
  lassign $island stem x y clock cells
  puts [format "  %-9s %8.2f %8.2f %-16s %5d" $stem [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $cells]
}
puts [format "  %d islands: %d on grid points (%d moved, %d dropped), %d added for the reach" \
  [llength $islands] $grid_islands $moved $dropped $added]
puts [format "  farthest sampled free site: %.1f um from an island" [expr {double($worst) / $dbu}]]
