# ====================================================================
# report_timing.tcl
# Setup and hold of a saved stage at each corner
# ====================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(KIT_DIR)/setRC.tcl
if {[info exists ::env(REPORT_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ====================================================================
# Worst and total negative slack by corner and clock
# ====================================================================

puts [format "%-6s %-6s %-14s %10s %12s %10s" corner check group wns tns endpoints]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable text {
      report_checks -scenes $corner -path_delay $delay -format end -endpoint_path_count 1 \
        -group_path_count 1000000 -slack_max 0.0 -no_line_splits
    }
    set groups {}
    foreach line [split $text "\n"] {
      if {[regexp {^\S+ group (\S+)$} [string trim $line] -> group]} {
        set current $group
      } elseif {[regexp {(-?[0-9.]+) \(VIOLATED\)$} [string trim $line] -> slack]} {
        dict lappend groups $current $slack
      }
    }
    if {![dict size $groups]} {
      puts [format "%-6s %-6s %-14s %10s %12s %10d" $corner $check all 0.000 0.000 0]
    }
    dict for {group slacks} $groups {
      puts [format "%-6s %-6s %-14s %10.3f %12.3f %10d" $corner $check $group \
        [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks] [llength $slacks]]
    }
  }
}

# Worst slack of each kind, for the placed-timing check
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ====================================================================
# Worst paths at the slow corner
# ====================================================================

report_checks -scenes slow -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 3
