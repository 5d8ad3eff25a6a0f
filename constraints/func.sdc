# ====================================================================
# func.sdc
# Functional mode constraints of the compare engine
# ====================================================================

# ====================================================================
# Clocks
# ====================================================================

# The pixel period and the crossing bound are the standard grade's.
# A speed grade passes its own as CE_PIX_PERIOD and CE_CROSSING_BOUND,
# from its sign-off mode's variables or from its flow's environment.
set pix_period 7.843
if {[info exists ::env(CE_PIX_PERIOD)]} {
  set pix_period $::env(CE_PIX_PERIOD)
}
set crossing_bound 7.843
if {[info exists ::env(CE_CROSSING_BOUND)]} {
  set crossing_bound $::env(CE_CROSSING_BOUND)
}

create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_fab -period 10.0  [get_ports clk_fab]

set_clock_uncertainty -setup 0.235 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.300 [get_clocks clk_fab]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_pix clk_fab}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ====================================================================
# Mode
# ====================================================================

# Test mode and scan enable are held low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ====================================================================
# Drivers and loads
# ====================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ====================================================================
# Port budgets
# ====================================================================

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival clk_pix]
set fab_outside [at_mean_arrival clk_fab]

# Pixel input, west edge
set pix_in_inputs [get_ports {pix_in_data[*] pix_in_valid}]
set_input_delay  {*}$pix_outside -max 5.10 $pix_in_inputs
set_input_delay  {*}$pix_outside -min 0.0  $pix_in_inputs
set_output_delay {*}$pix_outside -max 5.10 [get_ports pix_in_ready]
set_output_delay {*}$pix_outside -min 0.0  [get_ports pix_in_ready]

# Candidate output, east edge
set cand_outputs [get_ports {cand_data[*] cand_valid}]
set_input_delay  {*}$pix_outside -max 3.53 [get_ports cand_ready]
set_input_delay  {*}$pix_outside -min 0.0  [get_ports cand_ready]
set_output_delay {*}$pix_outside -max 3.53 $cand_outputs
set_output_delay {*}$pix_outside -min 0.0  $cand_outputs

# AHB-Lite target, south edge
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay  {*}$fab_outside -max 5.0 $ahb_inputs
set_input_delay  {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# Run control, south edge
set_input_delay  {*}$pix_outside -max 3.1 [get_ports run_enable]
set_input_delay  {*}$pix_outside -min 0.0 [get_ports run_enable]
set_output_delay {*}$pix_outside -max 3.1 [get_ports run_busy]
set_output_delay {*}$pix_outside -min 0.0 [get_ports run_busy]

# Resets
set_input_delay  {*}$pix_outside -max 3.1 [get_ports rst_pix_n]
set_input_delay  {*}$pix_outside -min 0.0 [get_ports rst_pix_n]
set_input_delay  {*}$fab_outside -max 3.1 [get_ports rst_fab_n]
set_input_delay  {*}$fab_outside -min 0.0 [get_ports rst_fab_n]

# Test ports. Chains 0 to 13 run on clk_pix and 14 to 15 on clk_fab.
set pix_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set fab_scan_in  [get_ports {scan_in[14] scan_in[15]}]
set fab_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay  {*}$pix_outside -max 3.1 $pix_scan_in
set_input_delay  {*}$pix_outside -min 0.0 $pix_scan_in
set_input_delay  {*}$fab_outside -max 3.1 $fab_scan_in
set_input_delay  {*}$fab_outside -min 0.0 $fab_scan_in

# Test mode and scan enable reach both domains
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay  {*}$pix_outside -max 3.1 $test_inputs
set_input_delay  {*}$pix_outside -min 0.0 $test_inputs
set_input_delay  {*}$fab_outside -max 3.1 $test_inputs -add_delay
set_input_delay  {*}$fab_outside -min 0.0 $test_inputs -add_delay
set_output_delay {*}$pix_outside -max 3.1 $pix_scan_out
set_output_delay {*}$pix_outside -min 0.0 $pix_scan_out
set_output_delay {*}$fab_outside -max 3.1 $fab_scan_out
set_output_delay {*}$fab_outside -min 0.0 $fab_scan_out

# ====================================================================
# Pixel reset
# ====================================================================

# rst_pix_n is asynchronous to clk_pix and reaches the two reset
# synchronizers alone in this mode. Each path is bounded by one pixel
# period (the crossing bound) and has no hold check, since the synchronizer settles a late
# edge.
set reset_synchronizers [get_cells {u_reset_pix.* u_clear_pix.*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_pix_n] -to $reset_synchronizers
set_false_path -hold -from [get_ports rst_pix_n] -to $reset_synchronizers

# ====================================================================
# Crossings between clk_fab and clk_pix
# ====================================================================

source [file join [file dirname [info script]] crossings.sdc]
