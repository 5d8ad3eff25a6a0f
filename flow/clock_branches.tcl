# ====================================================================
# clock_branches.tcl
# Early and late clock branches of the built tree
# ====================================================================

# Both run on the built tree with the constraints read and clocks
# propagated, ahead of timing repair, which then sees the new clocks.
#
# Early: the plan takes the SRAM clock pins off the tree ahead of the
# registers, so that a macro's read has more of the cycle (design
# review, Table 5, C1). For each pin in CE_EARLY_CLOCK_PINS this script
# puts one buffer of the tree's own kind beside the pin, drives it from
# the tree level whose arrival, through that buffer, comes nearest to
# CE_EARLY_CLOCK_OFFSET ns ahead of the registers' mean late arrival,
# and moves the pin onto it.
#
# Late: the registers named by CE_LATE_CLOCK_CELLS (patterns) take
# their clock through one more buffer of the tree's kind on each leaf
# net, and through a second and third in series while their mean
# arrival stays short of CE_LATE_CLOCK_OFFSET ns after the registers'
# mean, so that an input that arrives late at them has more time.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_late {inst_name pin_name} {
  set value [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 960 "no clock arrival at $inst_name/$pin_name"
  }
  return $value
}

# Mean late arrival of the register clock pins of one clock
proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc buffer_terms {buffer} {
  set terms {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      dict set terms in $iterm
    } elseif {[$iterm isOutputSignal]} {
      dict set terms out $iterm
    }
  }
  return $terms
}

set mean [register_mean clk_pix]

# ====================================================================
# Early branches
# ====================================================================

set early_pins [expr {[info exists ::env(CE_EARLY_CLOCK_PINS)] ? $::env(CE_EARLY_CLOCK_PINS) : {}}]
if {[llength $early_pins]} {
  set offset [expr {double($::env(CE_EARLY_CLOCK_OFFSET))}]
  puts [format "Early clock branch: registers' mean late arrival %.3f ns, target %.3f ns" $mean [expr {$mean - $offset}]]
}
set index 0
foreach pin_path $early_pins {
  set slash [string last / $pin_path]
  set inst_name [string range $pin_path 0 [expr {$slash - 1}]]
  set pin_name  [string range $pin_path [expr {$slash + 1}] end]
  set macro [$block findInst $inst_name]
  if {$macro eq "NULL"} {
    utl::error FLW 961 "no instance $inst_name"
  }
  set clock_iterm [$macro findITerm $pin_name]
  set leaf_net [$clock_iterm getNet]
  set before [pin_late $inst_name $pin_name]

  # The tree's nets from the leaf up to the clock port
  set levels {}
  set net $leaf_net
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    set input ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
    lappend levels $net
  }
  if {[llength $levels] == 0} {
    utl::error FLW 962 "$pin_path has no buffered tree above it"
  }

  # One buffer of the leaf driver's kind beside the pin
  set master [[[net_driver $leaf_net] getInst] getMaster]
  set buffer [odb::dbInst_create $block $master early_clock_buffer_$index]
  set branch [odb::dbNet_create $block early_clock_net_$index]
  $branch setSigType CLOCK
  set box [$clock_iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2 * [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  set buffer_in ""
  set buffer_out ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_in $iterm
    } elseif {[$iterm isOutputSignal]} {
      set buffer_out $iterm
    }
  }
  $buffer_out connect $branch
  $clock_iterm disconnect
  $clock_iterm connect $branch

  # Try each level and keep the one nearest to the target
  set target [expr {$mean - $offset}]
  set best ""
  foreach net $levels {
    $buffer_in connect $net
    estimate_parasitics -placement
    set arrival [pin_late $inst_name $pin_name]
    puts [format "  %-40s from %-32s %.3f ns" $pin_path [$net getName] $arrival]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $arrival]
    }
    $buffer_in disconnect
  }
  $buffer_in connect [lindex $best 0]
  estimate_parasitics -placement
  set after [pin_late $inst_name $pin_name]
  puts [format "EARLY %s: %.3f ns before, %.3f ns after (offset %+.3f ns from the registers' mean), from %s" \
    $pin_path $before $after [expr {$after - $mean}] [[lindex $best 0] getName]]
  incr index
}

# ====================================================================
# Late branches
# ====================================================================

set late_patterns [expr {[info exists ::env(CE_LATE_CLOCK_CELLS)] ? $::env(CE_LATE_CLOCK_CELLS) : {}}]
if {[llength $late_patterns]} {
  set late_offset [expr {double($::env(CE_LATE_CLOCK_OFFSET))}]
  set target [expr {$mean + $late_offset}]

  # Clock pins of the named registers, by the leaf net that drives them
  set groups {}
  set late_pins {}
  foreach pin [all_registers -clock [get_clocks clk_pix] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    foreach pattern $late_patterns {
      if {[string match $pattern $name]} {
        set inst [$block findInst $name]
        set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        dict lappend groups [[$iterm getNet] getName] $iterm
        lappend late_pins $pin
        break
      }
    }
  }
  if {[llength $late_pins] == 0} {
    utl::error FLW 963 "no clk_pix register matches CE_LATE_CLOCK_CELLS ($late_patterns)"
  }

  proc late_mean {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  set before [late_mean $late_pins]
  puts [format "Late clock branch: %d registers on %d leaf nets, mean %.3f ns, target %.3f ns" \
    [llength $late_pins] [dict size $groups] $before $target]

  # Each round puts one buffer between every group and its driver
  set index 0
  set drivers {}
  dict for {net_name iterms} $groups {
    dict set drivers $net_name [$block findNet $net_name]
  }
  for {set round 1} {$round <= 3} {incr round} {
    dict for {net_name iterms} $groups {
      set net [dict get $drivers $net_name]
      set master [[[net_driver $net] getInst] getMaster]
      set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
      set branch [odb::dbNet_create $block late_clock_net_$index]
      $branch setSigType CLOCK
      set box [[lindex $iterms 0] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set terms [buffer_terms $buffer]
      [dict get $terms in] connect $net
      [dict get $terms out] connect $branch
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
      }
      dict set drivers $net_name $branch
      incr index
    }
    estimate_parasitics -placement
    set after [late_mean $late_pins]
    puts [format "  round %d: %d buffers, mean %.3f ns (offset %+.3f ns from the registers' mean)" \
      $round $index $after [expr {$after - $mean}]]
    if {$after >= $target} {
      break
    }
  }
  puts [format "LATE %d registers: %.3f ns before, %.3f ns after, offset %+.3f ns" \
    [llength $late_pins] $before $after [expr {$after - $mean}]]
}
