# ====================================================================
# eco_bad_pixel.tcl
# Metal-only ECO on the spare-cell base: bad-pixel flags
# ====================================================================

# Each lane's flag is the AND of its sorter's eight pixel_out bits,
# read from the registers' unloaded Q_N pins through a tree of spare
# gates, held in a spare scan flop with the RTL's polarity and reset,
# and it takes the hit register's D to the tie-low through a spare
# MUX2. No cell is added, moved or resized. The netlist edits are made
# here and written as the patched DEF, with the wiring of every changed
# net removed, for the routing session of flow/eco_held_route.tcl.

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set max_fanout  $::env(CE_ECO_MAX_FANOUT)
set repeat_span [expr {int($::env(CE_ECO_REPEAT_SPAN) * $dbu)}]
set changes     [open $::env(ECO_CELLS) w]
puts $changes "cell\tmaster\tisland\tlane\tfunction"

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  return [expr {[llength [$net getITerms]] - ([driver_of $net] ne "NULL") + [llength [$net getBTerms]]}]
}

# Layers of a net's routed wiring
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set box [odb::dbShape]
  while {[$shapes next $box]} {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [[$box getVia] getTechVia]
      }
      if {$via ne "NULL"} {
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict set layers [$layer getName] 1
        }
        dict set layers [$via getName] 1
      }
    } else {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# An existing net that the ECO may choose is routed again on Metal1 to
# Metal4, so it must carry no wiring above them
proc above {net} {
  return [llength [lsearch -all -inline -regexp [wire_layers $net] {^Metal5|^Via4|^TopMetal|^TopVia}]]
}

# ====================================================================
# Pins under held wiring
# ====================================================================

# A pin that the base leaves open may lie under another net's Metal2 or
# Via1, which the router can't move, so such a pin is never chosen. The
# shapes are indexed on a 10 um grid around the spares and the pixel
# registers.
set grid  [expr {10 * $dbu}]
set areas [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match {g_sorter*pixel_out*} [$inst getName]]} {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $grid}]} {$x <= [$box xMax] / $grid} {incr x} {
      for {set y [expr {[$box yMin] / $grid}]} {$y <= [$box yMax] / $grid} {incr y} {
        dict set areas $x,$y 1
      }
    }
  }
}

set covers [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set box [odb::dbShape]
  while {[$shapes next $box]} {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
        continue
      }
    } elseif {[[$box getTechLayer] getName] ne "Metal2"} {
      continue
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $grid}]} {$x <= [$box xMax] / $grid} {incr x} {
      for {set y [expr {[$box yMin] / $grid}]} {$y <= [$box yMax] / $grid} {incr y} {
        if {[dict exists $areas $x,$y]} {
          dict lappend covers $x,$y [list $net {*}$corners]
        }
      }
    }
  }
}

# A buffer's, inverter's, MUX2's or flop's output is one narrow Metal1 strip, which
# another net's Metal2 or Via1 over it blocks. The gates' outputs are
# wider and left to the router, and a spare whose pin the router finds
# blocked is avoided in the next round.
proc pin_covered {inst pin} {
  global covers grid
  set iterm [$inst findITerm $pin]
  set own [$iterm getNet]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      [$inst getTransform] apply $rect
      for {set x [expr {[$rect xMin] / $grid}]} {$x <= [$rect xMax] / $grid} {incr x} {
        for {set y [expr {[$rect yMin] / $grid}]} {$y <= [$rect yMax] / $grid} {incr y} {
          if {![dict exists $covers $x,$y]} {
            continue
          }
          foreach cover [dict get $covers $x,$y] {
            lassign $cover net x1 y1 x2 y2
            if {$net ne $own && $x1 < [$rect xMax] && $x2 > [$rect xMin] && $y1 < [$rect yMax] && $y2 > [$rect yMin]} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# ====================================================================
# Spare cells by island
# ====================================================================

# Free cells by island and kind. A flop is free only on a clk_pix leaf,
# since the flags run on the ungated pixel clock.
proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {[string match pin_net_* [$net getName]]} {
      return [string range [$net getName] 8 end]
    }
  }
}

# Spares whose pins an earlier round found under held wiring
set avoid {}
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
  set source [open $::env(ECO_AVOID) r]
  set avoid [split [string trim [read $source]]]
  close $source
}

set free    [dict create]
set ties    [dict create]
set covered [dict create]
set place [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d\d)_([a-z]+)_(\d+)$} [$inst getName] -> island kind index]} {
    continue
  }
  if {$kind in {tielo tiehi}} {
    set output [$inst findITerm [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]]
    dict lappend ties $island,$kind [$output getNet]
    continue
  }
  if {$kind eq "flop" && [clock_root [[$inst findITerm CLK] getNet]] ne "clk_pix"} {
    continue
  }
  if {[$inst getName] in $avoid} {
    continue
  }
  set output [expr {$kind in {flop mux buf inv} ? [dict get {flop Q mux X buf X inv Y} $kind] : {}}]
  if {$output ne "" && [pin_covered $inst $output]} {
    dict lappend covered $kind [$inst getName]
    continue
  }
  dict lappend free $island,$kind $inst
  dict set place $island [centre $inst]
}

dict for {kind names} $covered {
  puts "Covered outputs: [llength $names] $kind cells left out"
}

# Nearest island to a point that still has a free cell of one of the
# kinds, skipping islands given
proc take {point kinds {skip {}}} {
  global free place
  set best ""
  dict for {island centre} $place {
    if {$island in $skip} {
      continue
    }
    foreach kind $kinds {
      if {[dict exists $free $island,$kind] && [llength [dict get $free $island,$kind]]} {
        set span [distance $point $centre]
        if {$best eq "" || $span < [lindex $best 0]} {
          set best [list $span $island $kind]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 980 "no free spare of kind $kinds"
  }
  lassign $best span island kind
  set cells [dict get $free $island,$kind]
  dict set free $island,$kind [lrange $cells 1 end]
  return [list [lindex $cells 0] $kind $island]
}

# The free buffer, or pair of inverters, within the span of a point
# that leaves the shortest way to the end
proc hop {from to} {
  global free place repeat_span
  set best ""
  dict for {island centre} $place {
    foreach {kind count} {buf 1 inv 2} {
      if {![dict exists $free $island,$kind] || [llength [dict get $free $island,$kind]] < $count} {
        continue
      }
      set cell [lindex [dict get $free $island,$kind] 0]
      set reach [distance $from [centre $cell]]
      set left [distance [centre $cell] $to]
      if {$reach > $repeat_span || $left >= [distance $from $to]} {
        continue
      }
      if {$best eq "" || $left < [lindex $best 0]} {
        set best [list $left $island $kind $count]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 979 "no free buffer within [um $repeat_span] um of [um [lindex $from 0]] [um [lindex $from 1]] on the way to [um [lindex $to 0]] [um [lindex $to 1]]"
  }
  lassign $best left island kind count
  set cells [dict get $free $island,$kind]
  dict set free $island,$kind [lrange $cells $count end]
  return [list [lrange $cells 0 [expr {$count - 1}]] $island]
}

# ====================================================================
# Connections
# ====================================================================

set new_nets     [dict create]
set changed_nets [dict create]

proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  return $net
}

proc changed {net} {
  global changed_nets
  if {$net ne "NULL" && ![dict exists $::new_nets [$net getName]]} {
    dict set changed_nets [$net getName] $net
  }
}

# Moves one pin to a net, marking both nets as changed
proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 981 "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    changed $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  changed $net
}

proc tie_net {island kind} {
  global ties
  return [lindex [dict get $ties $island,$kind] 0]
}

proc record {inst island lane function} {
  puts $::changes "[$inst getName]\t[[$inst getMaster] getName]\t$island\t$lane\t$function"
}

# A two-input gate of the tree: NOR2, NAND2, OAI21 as NOR2 (B1 high),
# AOI21 as NAND2 (B1 low), OAI21 as NAND2 (A2 low). An OAI21 with B1 low
# is stuck at 1 and never serves.
proc gate {cell a b output lane function} {
  lassign $cell inst kind island
  switch $kind {
    nor - nand {
      move $inst A $a
      move $inst B $b
      move $inst Y $output
    }
    oai {
      move $inst A1 $a
      move $inst A2 $b
      move $inst B1 [tie_net $island tiehi]
      move $inst Y $output
    }
    aoi {
      move $inst A1 $a
      move $inst A2 $b
      move $inst Y $output
    }
  }
  record $inst $island $lane "$function ([dict get {nor NOR2 nand NAND2 oai {OAI21 as NOR2} aoi {AOI21 as NAND2}} $kind])"
}

# ====================================================================
# Branches of the reset and scan-enable trees
# ====================================================================

# Nets of the tree that drives a given net, through buffers up to its
# root and down again
proc tree_nets {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# The nearest branch of a tree with room for one more load and no wiring
# above Metal4
proc branch {nets point what} {
  global max_fanout
  set best ""
  foreach net $nets {
    if {[string match pin_net_* [$net getName]] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    if {[loads_of $net] + 1 > $max_fanout} {
      continue
    }
    if {[above $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set span [distance $point [centre [$iterm getInst]]]
        if {$best eq "" || $span < [lindex $best 0]} {
          set best [list $span $net]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 982 "no branch of the $what tree has room for a load"
  }
  return [lindex $best 1]
}

# A forced branch for lane 0, to see the fanout check stop the stage
proc forced_branch {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 983 "no net $name"
  }
  return $net
}

# ====================================================================
# Chain link
# ====================================================================

# The nearest link between two clk_pix scan flops whose net has no
# wiring above Metal4: the spare takes the link's scan input and drives
# the next flop's
proc chain_link {point} {
  global block
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1" || [string match spare_* [$inst getName]]} {
      continue
    }
    set scd [$inst findITerm SCD]
    set net [$scd getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
      continue
    }
    set previous [$driver getInst]
    if {[string match spare_* [$previous getName]]} {
      continue
    }
    set span [distance $point [centre $inst]]
    if {$best ne "" && $span >= [lindex $best 0]} {
      continue
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk_pix" || [clock_root [[$previous findITerm CLK] getNet]] ne "clk_pix"} {
      continue
    }
    if {[above $net]} {
      continue
    }
    set best [list $span $inst $net]
  }
  if {$best eq ""} {
    utl::error FLW 984 "no chain link near [um [lindex $point 0]] [um [lindex $point 1]]"
  }
  return [lrange $best 1 2]
}

# ====================================================================
# Lanes
# ====================================================================

set used_islands {}
for {set lane 0} {$lane < 4} {incr lane} {
  set prefix eco_bad_pixel_$lane

  # Pixel registers, their unloaded Q_N pins and their centre
  set bits {}
  set sx 0
  set sy 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set net [$block findNet "g_sorter\[$lane\].u_sorter.pixel_out\[$bit\]"]
    if {$net eq "NULL"} {
      utl::error FLW 985 "no pixel_out net of lane $lane bit $bit"
    }
    set register [[driver_of $net] getInst]
    set qn [$register findITerm Q_N]
    if {$qn eq "NULL" || [$qn getNet] ne "NULL" } {
      utl::error FLW 986 "[$register getName] has no free Q_N"
    }
    lappend bits $register
    lassign [centre $register] x y
    incr sx $x
    incr sy $y
  }
  set sorter [list [expr {$sx / 8}] [expr {$sy / 8}]]

  # Hit register and its D net
  set hit_net [$block findNet "u_defect_compare.hit\[$lane\]"]
  set hit [[driver_of $hit_net] getInst]
  set hit_d [[$hit findITerm D] getNet]
  set target [centre $hit]
  puts "Lane $lane: pixel registers around [um [lindex $sorter 0]] [um [lindex $sorter 1]] um,\
        [$hit getName] at [um [lindex $target 0]] [um [lindex $target 1]] um, D on [$hit_d getName]"

  # Q_N nets of the pixel registers
  set inverted {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set register [lindex $bits $bit]
    set net [new_net ${prefix}_pixel_n_$bit]
    [$register findITerm Q_N] connect $net
    lappend inverted $net
  }

  # Four NOR2 give bit pairs, two NAND2 the inverted nibbles and a last
  # NOR2 the flag
  set pairs {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set net [new_net ${prefix}_pair_$pair]
    gate [take $sorter {nor oai}] [lindex $inverted [expr {2 * $pair}]] [lindex $inverted [expr {2 * $pair + 1}]] \
      $net $lane "pixel bits [expr {2 * $pair + 1}]:[expr {2 * $pair}] both high"
    lappend pairs $net
  }
  set nibbles {}
  for {set nibble 0} {$nibble < 2} {incr nibble} {
    set net [new_net ${prefix}_nibble_n_$nibble]
    gate [take $sorter {nand aoi}] [lindex $pairs [expr {2 * $nibble}]] [lindex $pairs [expr {2 * $nibble + 1}]] \
      $net $lane "pixel bits [expr {4 * $nibble + 3}]:[expr {4 * $nibble}] not all high"
    lappend nibbles $net
  }
  set last [take $sorter {nor oai}]
  set flag [new_net ${prefix}_flag]
  gate $last {*}$nibbles $flag $lane "pixel == 255"

  # Flag register on a clk_pix leaf nearest the hit register, and the
  # hit register's MUX2
  lassign [take $target flop] flop - flop_island
  lassign [take $target mux] mux - mux_island

  # Buffers on the way from the tree to the flop, each hop within the
  # span and each buffer the one that leaves the shortest way on
  set from [centre [lindex $last 0]]
  set to   [centre $flop]
  set signal $flag
  set step 0
  while {[distance $from $to] > $repeat_span} {
    lassign [hop $from $to] cells island
    incr step
    foreach cell $cells {
      set net [new_net ${prefix}_flag_$step[expr {[llength $cells] > 1 && $cell eq [lindex $cells 0] ? "_n" : ""}]]
      move $cell A $signal
      move $cell [expr {[llength $cells] > 1 ? "Y" : "X"}] $net
      record $cell $island $lane "repeater $step of the flag[expr {[llength $cells] > 1 ? " (inverter pair)" : ""}]"
      set signal $net
    }
    set from [centre [lindex $cells end]]
  }

  # Reset and scan enable from branches of the trees that serve the
  # neighbouring defect_compare registers
  set pixel_reset [[[$block findInst {u_defect_compare.valid_out$_DFF_PP0_}] findITerm RESET_B] getNet]
  if {[info exists ::env(ECO_FORCE_RESET_NET)] && $lane == 0} {
    set reset [forced_branch $::env(ECO_FORCE_RESET_NET)]
  } else {
    set reset [branch [tree_nets $pixel_reset] [centre $flop] reset]
  }
  set scan_enable [branch [tree_nets [[$hit findITerm SCE] getNet]] [centre $flop] scan_en]

  lassign [chain_link [centre $flop]] next link
  set flag_q [new_net ${prefix}_flag_q]
  move $flop D $signal
  move $flop RESET_B $reset
  move $flop SCE $scan_enable
  move $flop SCD $link
  move $flop Q $flag_q
  move $next SCD $flag_q
  record $flop $flop_island $lane "flag register, scan link before [$next getName]"

  # Old D on A0 for a flag of 0, the tie-low on A1
  set hit_new [new_net ${prefix}_hit_d]
  move $mux A0 $hit_d
  move $mux S $flag_q
  move $mux X $hit_new
  move $hit D $hit_new
  record $mux $mux_island $lane "hit D select"
}
close $changes

# ====================================================================
# Changed nets
# ====================================================================

# Every net whose pins changed is routed again on Metal1 to Metal4, so
# none may carry wiring above them, and every one stays within the
# fanout limit
set list [open $::env(ECO_NETS) w]
puts $list "net\tstate\tfanout\tpins"
set wrong {}
foreach {state nets} [list new $new_nets changed $changed_nets] {
  dict for {name net} $nets {
    set fanout [loads_of $net]
    set pins [lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]]
    puts $list "$name\t$state\t$fanout\t[join $pins { }]"
    if {$fanout > $max_fanout} {
      lappend wrong "$name has a fanout of $fanout (limit $max_fanout)"
    }
    if {$state eq "changed" && [above $net]} {
      lappend wrong "$name has wiring on [join [wire_layers $net] {, }]"
    }
    if {$fanout == 0 && [driver_of $net] eq "NULL"} {
      lappend wrong "$name has no pins"
    }
  }
}
close $list
puts "Changed nets: [dict size $new_nets] new, [dict size $changed_nets] changed"
if {[llength $wrong]} {
  foreach line $wrong {
    puts "ECO FAIL $line"
  }
  utl::error FLW 987 "[llength $wrong] changed nets break the rules"
}

# The router lays every changed net again
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $::env(ECO_PATCHED_DEF)
write_db $::env(ECO_PATCHED_ODB)
