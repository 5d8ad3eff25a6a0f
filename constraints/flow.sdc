# ====================================================================
# flow.sdc
# Synthesis and layout constraints of the compare engine
# ====================================================================

source [file join [file dirname [info script]] func.sdc]

# Test mode and scan enable are freed here, so the layout repairs the
# shift paths for hold as well. Sign-off holds them in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]

# Each test input carries a budget on both clocks. The budget on one
# clock applies to the registers of that clock alone, so the paths that
# it would time into the other domain are false.
set_false_path -from [get_clocks clk_fab] -through [get_ports {test_mode scan_en}] -to [get_clocks clk_pix]
set_false_path -from [get_clocks clk_pix] -through [get_ports {test_mode scan_en}] -to [get_clocks clk_fab]

# In shift one tester clock drives both trees, and sign-off also holds
# the fabric budget, which counts from the fabric tree's earlier mean
# arrival (0.80 ns earlier at slow, 0.33 ns at fast), against the pixel
# registers. The layout therefore holds the test inputs 0.9 ns earlier
# than the pixel budget says. Without this, scan_en missed hold by up to
# 0.14 ns at 18 to 45 scan enables in shift (sign-off of run route_05).
set_input_delay {*}$pix_outside -min -0.9 [get_ports {test_mode scan_en}] -add_delay

# Test inputs switch only in scan operation, whose clocks run at 40 ns,
# and so does the pixel reset where it passes the synchronizer's test
# bypass. The layout gives these paths five pixel periods (39.2 ns) or
# four fabric periods. Sign-off holds the test inputs by case analysis
# in func and times them at 40 ns in shift. The bound on rst_pix_n into
# its synchronizers still holds, as a delay bound outranks a multicycle.
set test_inputs [get_ports {test_mode scan_en}]
set_multicycle_path 5 -setup -from [concat $test_inputs [get_ports rst_pix_n]] -to [get_clocks clk_pix]
set_multicycle_path 4 -hold  -from [concat $test_inputs [get_ports rst_pix_n]] -to [get_clocks clk_pix]
set_multicycle_path 4 -setup -from $test_inputs -to [get_clocks clk_fab]
set_multicycle_path 3 -hold  -from $test_inputs -to [get_clocks clk_fab]

# A slew limit well under the library's 2.5 ns makes repair give long
# nets a strong driver before timing repair starts
set_max_transition 0.75 [current_design]

# The pixel reset also passes the synchronizer's test bypass into the
# fabric's pixel reset status synchronizer. As an asynchronous input
# into a synchronizer it takes the crossing bound of one pixel period
# and no hold check, as in the crossing constraints.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_pix_n] -to $fab_sync_first
set_false_path -hold -from [get_ports rst_pix_n] -to $fab_sync_first
