# ====================================================================
# pin_cells.tcl
# Fixed buffer and antenna diode at every signal pin
# ====================================================================

# Every input pin drives one buffer with an antenna diode beside it, and
# every output pin is driven by one buffer, each fixed on the nearest
# free sites before global placement. The pin's net then holds that
# cell (and the diode) alone, so its load and its metal to the first
# gate are set by the floorplan. The pin nets are dont_touch, so that
# no repair step adds a load to them.

source [file join [file dirname [info script]] free_sites.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
free_sites::init $block

set input_cell  [[ord::get_db] findMaster $::env(CE_PIN_INPUT_CELL)]
set clock_cell  [[ord::get_db] findMaster $::env(CE_PIN_CLOCK_CELL)]
set output_cell [[ord::get_db] findMaster $::env(CE_PIN_OUTPUT_CELL)]
set diode_cell  [[ord::get_db] findMaster sg13g2_antennanp]
foreach {name master} [list input $input_cell clock $clock_cell output $output_cell diode $diode_cell] {
  if {$master eq "NULL"} {
    utl::error FLW 960 "no master for the $name pin cell"
  }
}

set die [$block getDieArea]
proc pin_side {box die} {
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return north
}

proc clean_name {name} {
  return [string map {[ _ ] ""} $name]
}

# ====================================================================
# Pins in order along each side
# ====================================================================

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clocks [get_full_name $source] 1
  }
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set side [pin_side $box $die]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$side in {west east} ? $y : $x}]
  lappend pins [list $side $along $bterm $x $y]
}
set pins [lsort -integer -index 1 $pins]
set pins [lsort -index 0 $pins]

# Pins that stand far from every free site (in a corner past the core
# or beside a keep-out) take their sites first, so that the pins around
# them do not fill the few sites near them
set ranked {}
foreach pin $pins {
  lassign $pin side along bterm px py
  set place [free_sites::near_point $px $py [$input_cell getWidth]]
  lappend ranked [list [lindex $place 2] $pin]
}
set pins [lmap item [lsort -integer -decreasing -index 0 $ranked] {lindex $item 1}]

# ====================================================================
# Cells and nets
# ====================================================================

set distances {}
foreach pin $pins {
  lassign $pin side along bterm px py
  set name  [$bterm getName]
  set clean [clean_name $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  if {[llength [$net getBTerms]] > 1} {
    utl::error FLW 963 "pin $name shares its net with another pin"
  }
  set loads [$net getITerms]
  set inner [odb::dbNet_create $block pin_net_$clean]
  $inner setSigType [$net getSigType]

  if {[$bterm getIoType] eq "INPUT"} {
    set master [expr {[dict exists $clocks $name] ? $clock_cell : $input_cell}]
    set buffer [odb::dbInst_create $block $master pin_cell_$clean]
    set diode  [odb::dbInst_create $block $diode_cell pin_diode_$clean]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    [$diode findITerm A] connect $net
    set cells [expr {$side eq "east" ? [list $buffer $diode] : [list $diode $buffer]}]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set buffer [odb::dbInst_create $block $output_cell pin_cell_$clean]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    set cells [list $buffer]
  } else {
    utl::error FLW 961 "pin $name is neither an input nor an output"
  }

  # Place the cells side by side on the nearest free sites
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set place [free_sites::near_point $px $py $width]
  if {[llength $place] == 0} {
    utl::error FLW 962 "no free sites for the cells of pin $name"
  }
  lassign $place index x distance
  foreach cell $cells {
    free_sites::fix $cell $index $x
    incr x [[$cell getMaster] getWidth]
    $cell setDoNotTouch 1
  }
  $net setDoNotTouch 1
  dict lappend distances $side [expr {double($distance) / $dbu}]
}

global_connect

puts "Pin cells, distance from pin to cell (Manhattan, um)"
puts [format "  %-6s %5s %8s %8s" side pins mean worst]
foreach side [lsort [dict keys $distances]] {
  set values [dict get $distances $side]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts [format "  %-6s %5d %8.1f %8.1f" $side [llength $values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
