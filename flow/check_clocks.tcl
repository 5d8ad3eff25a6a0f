# ====================================================================
# check_clocks.tcl
# Clock insertion delay and skew of a built tree
# ====================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# A hand-off DEF (CLOCKS_DEF) is read into a database of its own. The
# DEF carries no routing-layer ranges, and without them the estimate
# prices the clock trunks by set_wire_rc -clock rather than by their
# layers, 0.2 to 0.6 ns later at the sinks, so the flow's ranges are set
# again.
if {[info exists ::env(CLOCKS_DEF)]} {
  foreach lef $::env(CLOCKS_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCKS_DEF)
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
} else {
  read_db $::env(CHECK_ODB)
}
read_sdc $::env(CHECK_SDC)
source $::env(KIT_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ====================================================================
# Latency at the register clock pins and offsets of the macro pins
# ====================================================================

# The registers' insertion and skew are judged against the tree's
# limits. The SRAM clock pins are reported apart, each with its offset
# from the registers' mean late arrival, since a design may take them
# off the tree early on purpose. Each offset must lie within its stated
# design window: CE_SRAM_OFFSETS lists {pattern min max} in ns, and the
# first pattern that matches the pin's name gives its window.
set max_insertion $::env(CE_CLOCK_MAX_INSERTION)
set max_skew      $::env(CE_CLOCK_MAX_SKEW)
set windows       $::env(CE_SRAM_OFFSETS)
set failures 0

proc offset_window {windows name} {
  foreach window $windows {
    lassign $window pattern low high
    if {[string match $pattern $name]} {
      return [list $low $high]
    }
  }
  return ""
}

proc pin_arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    puts [format "FAIL %s has no %s" [get_full_name $pin] $property]
    return ""
  }
  return $value
}

foreach name {clk_pix clk_fab} {
  set early 1e9
  set late 0.0
  set late_sum 0.0
  set registers 0
  set macro_pins {}
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      lappend macro_pins $pin
      continue
    }
    set min [pin_arrival $pin arrival_min_rise]
    set max [pin_arrival $pin arrival_max_rise]
    if {$min eq "" || $max eq ""} {
      incr failures
      continue
    }
    set early [expr {min($early, $min)}]
    set late  [expr {max($late, $max)}]
    set late_sum [expr {$late_sum + $max}]
    incr registers
  }
  if {$registers == 0} {
    puts [format "FAIL %-8s no register clock pin found" $name]
    incr failures
    continue
  }
  set skew [expr {$late - $early}]
  set mean [expr {$late_sum / $registers}]

  # A clock without a tree reaches its pins almost at once
  set ok [expr {$early > 0.2 && $late <= $max_insertion && $skew <= $max_skew}]
  puts [format "%s %-8s insertion %.3f to %.3f ns (at most %.2f), skew %.3f ns (at most %.2f), %d registers, mean late %.3f ns" \
    [expr {$ok ? "PASS" : "FAIL"}] $name $early $late $max_insertion $skew $max_skew $registers $mean]
  if {!$ok} {
    incr failures
  }

  foreach pin $macro_pins {
    set max [pin_arrival $pin arrival_max_rise]
    if {$max eq ""} {
      incr failures
      continue
    }
    set offset [expr {$max - $mean}]
    set window [offset_window $windows [get_full_name $pin]]
    if {$window eq ""} {
      puts [format "FAIL %-8s SRAM pin %s has no stated offset" $name [get_full_name $pin]]
      incr failures
      continue
    }
    lassign $window offset_min offset_max
    set ok [expr {$offset >= $offset_min && $offset <= $offset_max && $max <= $max_insertion}]
    puts [format "%s %-8s SRAM pin %-48s late %.3f ns, offset %+.3f ns (stated %+.2f to %+.2f)" \
      [expr {$ok ? "PASS" : "FAIL"}] $name [get_full_name $pin] $max $offset $offset_min $offset_max]
    if {!$ok} {
      incr failures
    }
  }
}
if {$failures} {
  puts "$failures failed"
  exit 1
}
