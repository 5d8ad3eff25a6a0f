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

set north_y0 0.0
set east_x0  $die_x1
set fifo_y0  $die_y1
set fifo_y1  0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_1P_256x64_* $master]} {
    set north_y0 [expr {max($north_y0, [$box yMax] / double($dbu))}]
  }
  if {[string match RM_IHPSG13_2P_256x32_* $master]} {
    set east_x0 [expr {min($east_x0, [$box xMin] / double($dbu) - $::env(CE_CHANNEL))}]
    set fifo_y0 [expr {min($fifo_y0, [$box yMin] / double($dbu))}]
    set fifo_y1 [expr {max($fifo_y1, [$box yMax] / double($dbu))}]
  }
}

# ====================================================================
# Interfaces
# ====================================================================

# Pixel input, west edge in the north band
set_io_pin_constraint -pin_names [ports_like $block {pix_in_*}] \
  -region [format "left:%.2f-%.2f" $north_y0 $die_y1]

# Candidate output, east edge at the FIFO pair
set_io_pin_constraint -pin_names [ports_like $block {cand_*}] \
  -region [format "right:%.2f-%.2f" $fifo_y0 $fifo_y1]

# Scan chains of each domain leave from under that domain
set pix_chains [expr {$::env(CE_SCAN_CHAINS) - $::env(CE_SCAN_FAB_CHAINS)}]
set pix_scan {}
set fab_scan {}
for {set chain 0} {$chain < $::env(CE_SCAN_CHAINS)} {incr chain} {
  if {$chain < $pix_chains} {
    lappend pix_scan "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  } else {
    lappend fab_scan "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  }
}

# AHB-Lite target and fabric clock, south edge under the east column
set_io_pin_constraint -pin_names [ports_like $block [concat {h* clk_fab rst_fab_n} $fab_scan]] \
  -region [format "bottom:%.2f-%.2f" $east_x0 $die_x1]

# Run control, pixel clock, pixel reset and test, south edge
set_io_pin_constraint -pin_names [ports_like $block [concat {run_* clk_pix rst_pix_n test_mode scan_en} $pix_scan]] \
  -region [format "bottom:%.2f-%.2f" 0.0 $east_x0]
