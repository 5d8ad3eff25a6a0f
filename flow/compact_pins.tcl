# ====================================================================
# compact_pins.tcl
# Pins of the compact derivative: release 1.1's, fitted to its edges
# ====================================================================

# The derivative keeps release 1.1's pin names, layers, shapes, sides
# and order per side. Its die is as wide as release 1.1's and its south
# row ends at the same place, so the south pins keep their places. The
# west pins (pix_in_*) stand between the west pair and the north row,
# and the east pins (cand_*) in the channel of the FIFO pair, as in
# release 1.1; on those edges each pin keeps its order, and the gaps
# between pins are fitted to the derivative's span: gaps of two tracks
# or less stay as they are, and the wider ones scale to fill the rest.

source [file join [file dirname [info script]] outline_def.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set kept  [outline_def_pins $::env(CE_PIN_DEF)]
set release_macros [outline_def_macros $::env(CE_PIN_DEF) {RM_IHPSG13_*}]
set release_die [dict get [outline_def_areas $::env(CE_PIN_DEF)] die]
set track 0.42
set close_gap [expr {2.0 * $track + 0.001}]

# Pin spans from the macros: west from the top of the west pair to the
# north row, east between the FIFO pair. places: name {x y orient}.
proc pin_spans {places heights die_y1} {
  set north_y0 $die_y1
  foreach {name place} $places {
    lassign $place x y orient
    set top [expr {$y + [dict get $heights $name]}]
    if {[string match *g_segment* $name]} {
      if {$top > $die_y1 - 50.0} {
        set north_y0 [expr {min($north_y0, $y)}]
      } elseif {$y > 50.0 && $orient in {MX FS}} {
        set pair_y1 $top
      }
    } elseif {[string match *u_candidate_fifo* $name]} {
      if {$orient in {MX FS}} {
        set fifo_y0 $top
      } else {
        set fifo_y1 $y
      }
    }
  }
  foreach var {pair_y1 fifo_y0 fifo_y1} {
    if {![info exists $var]} {
      utl::error FLW 952 "no macro gives the pin span's $var"
    }
  }
  return [dict create west [list $pair_y1 $north_y0] east [list $fifo_y0 $fifo_y1]]
}

set heights {}
set places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  dict set heights $name [expr {double([$master getHeight]) / $dbu}]
  set box [$inst getBBox]
  dict set places $name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
set die [$block getDieArea]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set new_spans [pin_spans $places $heights $die_y1]
set old_spans [pin_spans $release_macros $heights [lindex $release_die 3]]

# Pins by side in release 1.1
set release_x1 [lindex $release_die 2]
set sides {west {} east {} south {}}
foreach {name pin} $kept {
  lassign $pin layer x y
  if {$y < 1.0} {
    dict lappend sides south $name
  } elseif {$x < 1.0} {
    dict lappend sides west $name
  } elseif {$x > $release_x1 - 1.0} {
    dict lappend sides east $name
  } else {
    utl::error FLW 953 "pin $name of $::env(CE_PIN_DEF) is on no west, east or south edge"
  }
}

# New places along y for one side: the span's ends and the gaps between
# pins, with the wide gaps scaled
proc fitted_places {kept names old_span new_span close_gap track} {
  lassign $old_span old_lo old_hi
  lassign $new_span new_lo new_hi
  set ys [lsort -real [lmap name $names {lindex [dict get $kept $name] 2}]]
  set order [lsort -real -index 1 [lmap name $names {list $name [lindex [dict get $kept $name] 2]}]]
  set gaps [list [expr {[lindex $ys 0] - $old_lo}]]
  foreach a [lrange $ys 0 end-1] b [lrange $ys 1 end] {
    lappend gaps [expr {$b - $a}]
  }
  lappend gaps [expr {$old_hi - [lindex $ys end]}]
  set close 0.0
  set wide 0.0
  foreach gap [lrange $gaps 1 end-1] {
    if {$gap <= $close_gap} {
      set close [expr {$close + $gap}]
    } else {
      set wide [expr {$wide + $gap}]
    }
  }
  set wide [expr {$wide + [lindex $gaps 0] + [lindex $gaps end]}]
  set factor [expr {($new_hi - $new_lo - $close) / $wide}]
  if {$factor <= 0.0} {
    utl::error FLW 954 "the pins need [format %.1f $close] um, the span has [format %.1f [expr {$new_hi - $new_lo}]] um"
  }
  set result {}
  set y [expr {$new_lo + [lindex $gaps 0] * $factor}]
  set last ""
  set index 1
  foreach item $order {
    lassign $item name -
    set snapped [expr {round($y / $track) * $track}]
    if {$last ne "" && $snapped - $last < 2.0 * $track - 0.001} {
      set snapped [expr {$last + 2.0 * $track}]
    }
    dict set result $name $snapped
    set last $snapped
    set gap [lindex $gaps $index]
    set y [expr {$y + ($gap <= $close_gap ? $gap : $gap * $factor)}]
    incr index
  }
  if {$last > $new_hi} {
    utl::error FLW 955 "the last pin at [format %.2f $last] um leaves the span ending at [format %.2f $new_hi] um"
  }
  return [list $result $factor]
}

set placed 0
puts "Pins fitted from $::env(CE_PIN_DEF)"
foreach side {west east south} {
  set names [dict get $sides $side]
  if {$side eq "south"} {
    set fitted {}
    foreach name $names {
      dict set fitted $name [lindex [dict get $kept $name] 2]
    }
    puts [format "  %-6s %3d pins, places kept" $side [llength $names]]
  } else {
    lassign [fitted_places $kept $names [dict get $old_spans $side] [dict get $new_spans $side] $close_gap $track] fitted factor
    puts [format "  %-6s %3d pins, span %.2f-%.2f um (release 1.1: %.2f-%.2f um), wide gaps scaled by %.3f" $side [llength $names] \
      {*}[dict get $new_spans $side] {*}[dict get $old_spans $side] $factor]
  }
  foreach name $names {
    lassign [dict get $kept $name] layer x y width height
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 956 "pin $name of $::env(CE_PIN_DEF) is not a port of the design"
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [dict get $fitted $name]] -pin_size [list $width $height]
    incr placed
  }
}

set signal 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal
  }
}
if {$placed != $signal} {
  utl::error FLW 957 "$placed pins placed, the design has $signal signal ports"
}
