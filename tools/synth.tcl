# ====================================================================
# synth.tcl
# gatesyn synthesis of the compare engine
# ====================================================================

set out_dir $::env(SYNTH_DIR)
set top     $::env(DESIGN_NAME)

set_thread_count $::env(SYNTH_THREADS)

# ====================================================================
# Libraries
# ====================================================================

# Standard cells first, since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ====================================================================
# Rules
# ====================================================================

# Registers keep their names and stored polarity, so that the register
# check of sign-off and the scan swap in layout find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ====================================================================
# Design
# ====================================================================

read_rtl -top $top -parameter TAPS=$::env(TAPS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

# ====================================================================
# Results
# ====================================================================

report_results                  > $out_dir/results.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_cell_usage               > $out_dir/cells.txt
report_checks -path_count 20    > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v

# Counts with and without buffers and tie cells
set total    0
set buffers  0
set ties     0
set flops    0
set macros   0
foreach cell [get_cells *] {
  incr total
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $master]} {
    incr ties
  } elseif {[string match sg13g2_*df* $master]} {
    incr flops
  } elseif {[get_property $cell is_macro]} {
    incr macros
  }
}
set counts [open $out_dir/counts.txt w]
puts $counts [format "%-24s %8d" cells            $total]
puts $counts [format "%-24s %8d" buffers          $buffers]
puts $counts [format "%-24s %8d" ties             $ties]
puts $counts [format "%-24s %8d" without_buffers  [expr {$total - $buffers - $ties}]]
puts $counts [format "%-24s %8d" flops            $flops]
puts $counts [format "%-24s %8d" macros           $macros]
close $counts
