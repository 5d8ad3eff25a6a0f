# ====================================================================
# pins.tcl
# Pin edges by interface
# ====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# ====================================================================
# Edges from the placed macros
# ====================================================================

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set south_x1 0.0
set north_y0 $die_y1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[string match RM_IHPSG13_1P_256x64_* $master]} {
    if {$y1 > $die_y1 - 50.0} {
      set north_y0 [expr {min($north_y0, $y0)}]
    } elseif {$y0 < 50.0} {
      set south_x1 [expr {max($south_x1, [$box xMax] / double($dbu))}]
    } elseif {[$inst getOrient] eq "MX"} {
      set pair_y1 $y1
    }
  }
  if {[string match RM_IHPSG13_2P_256x32_* $master]} {
    if {[$inst getOrient] eq "MX"} {
      set fifo_y0 $y1
    } else {
      set fifo_y1 $y0
    }
  }
}

# ====================================================================
# Interfaces
# ====================================================================

# Pixel input, west edge between the west pair and the north row
set_io_pin_constraint -pin_names [ports_like $block {pix_in_*}] \
  -region [format "left:%.2f-%.2f" $pair_y1 $north_y0]

# Candidate output, east edge in the channel between the FIFO pair
set_io_pin_constraint -pin_names [ports_like $block {cand_*}] \
  -region [format "right:%.2f-%.2f" $fifo_y0 $fifo_y1]

# AHB-Lite target, run control, clocks, resets, test and scan, south
# edge in the gap east of the south row
set_io_pin_constraint -pin_names [ports_like $block {h* clk_fab rst_fab_n run_* clk_pix rst_pix_n test_mode scan_*}] \
  -region [format "bottom:%.2f-%.2f" $south_x1 $die_x1]
