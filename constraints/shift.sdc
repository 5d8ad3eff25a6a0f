# ====================================================================
# shift.sdc
# Scan shift and capture constraints of the compare engine
# ====================================================================

# ====================================================================
# Clocks
# ====================================================================

create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]

set_clock_uncertainty -setup 1.2   [get_clocks {clk_pix clk_fab}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_pix clk_fab}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ====================================================================
# Mode
# ====================================================================

# Test mode is held high. Scan enable stays free, so the shift cycles,
# the capture cycles and the fall of scan_en before capture are timed.
set_case_analysis 1 [get_ports test_mode]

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

# Pixel domain ports and chains 0 to 13
set pix_inputs  [get_ports {pix_in_data[*] pix_in_valid cand_ready run_enable rst_pix_n
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set pix_outputs [get_ports {pix_in_ready cand_data[*] cand_valid run_busy
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$pix_outside -max 16.0 $pix_inputs
set_input_delay  {*}$pix_outside -min 0.0  $pix_inputs
set_output_delay {*}$pix_outside -max 16.0 $pix_outputs
set_output_delay {*}$pix_outside -min 0.0  $pix_outputs

# Fabric domain ports and chains 14 to 15
set fab_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready rst_fab_n scan_in[14] scan_in[15]}]
set fab_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[14] scan_out[15]}]
set_input_delay  {*}$fab_outside -max 16.0 $fab_inputs
set_input_delay  {*}$fab_outside -min 0.0  $fab_inputs
set_output_delay {*}$fab_outside -max 16.0 $fab_outputs
set_output_delay {*}$fab_outside -min 0.0  $fab_outputs

# Test mode and scan enable reach both domains
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$pix_outside -max 16.0 $test_inputs
set_input_delay {*}$pix_outside -min 0.0  $test_inputs
set_input_delay {*}$fab_outside -max 16.0 $test_inputs -add_delay
set_input_delay {*}$fab_outside -min 0.0  $test_inputs -add_delay

# Both clock ports run from the tester's one 25 MHz clock in this mode,
# so scan_en is timed into each domain against either budget, with no
# exception between them.

# ====================================================================
# Crossings between clk_fab and clk_pix
# ====================================================================

source [file join [file dirname [info script]] crossings.sdc]
