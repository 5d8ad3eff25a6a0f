# ====================================================================
# free_sites.tcl
# Free row sites for cells fixed before placement
# ====================================================================

# The pin cells and the spare islands are fixed before global placement,
# so they must stand on legal sites that no macro, keep-out, fixed cell
# or earlier fixed cell holds. The row segments and their taken spans
# are kept in ::free_rows as {y x0 x1 orient taken}, all in DBU, sorted
# by y; taken is a sorted list of {x0 x1} spans.

namespace eval free_sites {}

proc free_sites::init {block} {
  set ::free_site [[lindex [$block getRows] 0] getSite]
  set ::free_site_width [$::free_site getWidth]
  set ::free_row_height [$::free_site getHeight]

  set obstacles {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[[$inst getMaster] isBlock] || $status in {FIRM FIXED LOCKED COVER}} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 < $y + $::free_row_height && $y1 > $y && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        lappend taken [list $x0 $x1]
      }
    }
    lappend rows [list $y [$box xMin] [$box xMax] [$row getOrient] [free_sites::merge $taken]]
  }
  set ::free_rows [lsort -integer -index 0 $rows]
}

proc free_sites::merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Free gaps of one row segment as {x0 x1} spans
proc free_sites::gaps {row} {
  lassign $row y row_x0 row_x1 orient taken
  set gaps {}
  set x $row_x0
  foreach span $taken {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend gaps [list $x [expr {min($x0, $row_x1)}]]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $row_x1} {
    lappend gaps [list $x $row_x1]
  }
  return $gaps
}

# Site-aligned left edge nearest to want in the gaps, for a width, or ""
proc free_sites::nearest_x {gaps row_x0 want width} {
  set site $::free_site_width
  set best ""
  foreach gap $gaps {
    lassign $gap x0 x1
    set low  [expr {$row_x0 + int(ceil(double($x0 - $row_x0) / $site)) * $site}]
    set high [expr {$row_x0 + int(floor(double($x1 - $width - $row_x0) / $site)) * $site}]
    if {$high < $low} {
      continue
    }
    set x [expr {$row_x0 + int(round(double($want - $row_x0) / $site)) * $site}]
    set x [expr {min(max($x, $low), $high)}]
    if {$best eq "" || abs($x - $want) < abs($best - $want)} {
      set best $x
    }
  }
  return $best
}

proc free_sites::intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend result [list $x0 $x1]
      }
    }
  }
  return $result
}

proc free_sites::take {index x0 x1} {
  set row [lindex $::free_rows $index]
  set taken [lindex $row 4]
  lappend taken [list $x0 $x1]
  lset ::free_rows $index 4 [free_sites::merge $taken]
}

# Place an instance at a row segment's site and fix it there
proc free_sites::fix {inst index x} {
  set row [lindex $::free_rows $index]
  $inst setOrient [lindex $row 3]
  $inst setLocation $x [lindex $row 0]
  $inst setPlacementStatus FIRM
  free_sites::take $index $x [expr {$x + [[$inst getMaster] getWidth]}]
}

# Best place for a span of one row near a point (DBU): {index x distance}
proc free_sites::near_point {px py width {excluded {}}} {
  set best {}
  set best_distance ""
  set index 0
  foreach row $::free_rows {
    lassign $row y row_x0
    set dy [expr {abs($y + $::free_row_height / 2 - $py)}]
    if {$best_distance ne "" && $dy >= $best_distance} {
      incr index
      continue
    }
    set gaps [free_sites::gaps $row]
    foreach box $excluded {
      set gaps [free_sites::cut $gaps $box $y]
    }
    set x [free_sites::nearest_x $gaps $row_x0 [expr {$px - $width / 2}] $width]
    if {$x ne ""} {
      set distance [expr {$dy + abs($x + $width / 2 - $px)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $index $x $distance]
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# Gaps of a row at y without the part that a box {x0 y0 x1 y1} covers
proc free_sites::cut {gaps box y} {
  lassign $box x0 y0 x1 y1
  if {$y0 >= $y + $::free_row_height || $y1 <= $y} {
    return $gaps
  }
  set result {}
  foreach gap $gaps {
    lassign $gap g0 g1
    if {$x1 <= $g0 || $x0 >= $g1} {
      lappend result $gap
      continue
    }
    if {$x0 > $g0} {
      lappend result [list $g0 $x0]
    }
    if {$x1 < $g1} {
      lappend result [list $x1 $g1]
    }
  }
  return $result
}
