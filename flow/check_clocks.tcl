# ====================================================================
# check_clocks.tcl
# Clock insertion delay and skew of a built tree
# ====================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(KIT_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ====================================================================
# Latency at the register clock pins
# ====================================================================

with_output_to_variable text {
  report_clock_latency -digits 3
}
set max_insertion $::env(CE_CLOCK_MAX_INSERTION)
set max_skew      $::env(CE_CLOCK_MAX_SKEW)
set failures 0
set clocks {}
set clock ""
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    dict set clocks $clock {}
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
    dict lappend clocks $clock [list $early $late]
  }
}
foreach name {clk_pix clk_fab} {
  if {![dict exists $clocks $name] || [llength [dict get $clocks $name]] == 0} {
    puts [format "FAIL %-8s no latency reported" $name]
    incr failures
    continue
  }
  set early 1e9
  set late 0.0
  foreach pair [dict get $clocks $name] {
    set early [expr {min($early, [lindex $pair 0])}]
    set late  [expr {max($late, [lindex $pair 1])}]
  }
  set skew [expr {$late - $early}]

  # A clock without a tree reaches its pins almost at once
  set ok [expr {$early > 0.2 && $late <= $max_insertion && $skew <= $max_skew}]
  puts [format "%s %-8s insertion %.3f to %.3f ns (at most %.2f), skew %.3f ns (at most %.2f)" \
    [expr {$ok ? "PASS" : "FAIL"}] $name $early $late $max_insertion $skew $max_skew]
  if {!$ok} {
    incr failures
  }
}
if {$failures} {
  puts "$failures failed"
  exit 1
}
