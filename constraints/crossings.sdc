# ====================================================================
# crossings.sdc
# Clock domain crossing bounds, shared by every mode
# ====================================================================

# One pixel period bounds each crossing: the standard grade's, unless a
# speed grade passes its own as CE_CROSSING_BOUND (func.sdc reads the
# same variable, since it bounds the pixel reset before this file)
set crossing_bound 7.843
if {[info exists ::env(CE_CROSSING_BOUND)]} {
  set crossing_bound $::env(CE_CROSSING_BOUND)
}

proc crossing_registers {clock pattern} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# ====================================================================
# Synchronizers
# ====================================================================

# First stage of every two-stage synchronizer
set pix_sync_first [crossing_registers clk_pix {*u_sync_*stage1*}]
set fab_sync_first [crossing_registers clk_fab {*u_sync_*stage1*}]

# Launching registers of each domain. The bounds start at registers
# alone, so that input ports timed against a clock (scan_en and the
# bypassed reset in shift) keep their own port timing.
set fab_launch [all_registers -clock clk_fab -clock_pins]
set pix_launch [all_registers -clock clk_pix -clock_pins]

# Each crossing into a synchronizer is bounded by one pixel period so
# that the synchronizer gets a full settling cycle. It has no hold
# check, because the destination clock is asynchronous to the source.
set_max_delay $crossing_bound -ignore_clock_latency -from $fab_launch -to $pix_sync_first
set_false_path -hold -from $fab_launch -to $pix_sync_first
set_max_delay $crossing_bound -ignore_clock_latency -from $pix_launch -to $fab_sync_first
set_false_path -hold -from $pix_launch -to $fab_sync_first

# ====================================================================
# Qualified data
# ====================================================================

# Request, configuration and map words captured in clk_pix
set pix_qualified {}
foreach pattern {pixel_map map_write map_addr map_wdata applied_pitch applied_coef} {
  lappend pix_qualified {*}[crossing_registers clk_pix "*u_config_sync\[./\]$pattern*"]
}

# Accepted bit and read data captured in clk_fab
set fab_qualified {}
foreach pattern {request_okay request_rdata} {
  lappend fab_qualified {*}[crossing_registers clk_fab "*u_config_sync\[./\]$pattern*"]
}

# Qualified words are stable for at least two destination cycles
# before the synchronized request or acknowledge lets them be sampled.
# The bound of one pixel period keeps them ahead of that qualifier.
set_max_delay $crossing_bound -ignore_clock_latency -from $fab_launch -to $pix_qualified
set_false_path -hold -from $fab_launch -to $pix_qualified
set_max_delay $crossing_bound -ignore_clock_latency -from $pix_launch -to $fab_qualified
set_false_path -hold -from $pix_launch -to $fab_qualified
