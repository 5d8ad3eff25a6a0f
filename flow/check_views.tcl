# ====================================================================
# check_views.tcl
# Port slacks of the routed block or of its model
# ====================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(CHECK_WRAPPER)]} {
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)
} else {
  read_db $::env(CHECK_ODB)
}

# Port budgets count from the clock edge at the port in this session,
# because the wrapper has no registers whose mean arrival they could
# take. Both sides of the comparison read the same figures.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
}
if {[info exists ::env(CHECK_WRITTEN_SDC)]} {
  write_sdc -digits 6 $::env(CHECK_WRITTEN_SDC)
}

# ====================================================================
# Worst slack at each port
# ====================================================================

proc worst_slack {args} {
  set worst none
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set out [open $::env(CHECK_SLACKS) w]

foreach port [all_inputs] {
  set name [get_full_name $port]
  puts $out "$name setup [worst_slack -from $port -path_delay max]"
  puts $out "$name hold [worst_slack -from $port -path_delay min]"
}

foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $out "$name max [worst_slack -to $port -path_delay max]"
  puts $out "$name min [worst_slack -to $port -path_delay min]"
}

# ====================================================================
# Mean clock arrival at the registers
# ====================================================================

if {![info exists ::env(CHECK_WRAPPER)]} {
  foreach clock [all_clocks] {
    set early 0.0
    set late  0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
      set late  [expr {$late + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {$count > 0} {
      puts $out "[get_full_name $clock] latency [expr {$early / $count}] [expr {$late / $count}]"
    }
  }
}

close $out

# ====================================================================
# Reset checks and clear arcs
# ====================================================================

# Worst slack of each reset's checks by clock, with the count of each
# kind of check, and then the delay from each reset's falling edge to
# the outputs that it clears, in the mode that CHECK_CLEAR_CASE holds
if {[info exists ::env(CHECK_RESETS)]} {
  set resets [open $::env(CHECK_RESETS) w]

  # With CHECK_RESET_BY_CLOCK each clock is searched alone. A model pin
  # checked against two clocks has one endpoint for both, and its recovery
  # and removal share the asynchronous path group, so a single search
  # keeps only the worse clock.
  set searches [list {}]
  if {[info exists ::env(CHECK_RESET_BY_CLOCK)]} {
    set searches [lmap clock [all_clocks] {list -to $clock}]
  }

  foreach reset $::env(CHECK_RESET_PORTS) {
    foreach kind {max min} {
      set worst {}
      set counts {}
      foreach search $searches {
        foreach end [find_timing_paths -from [get_ports $reset] {*}$search -path_delay $kind \
                       -group_path_count 100000 -endpoint_path_count 1] {
          set clock [get_name [get_property $end endpoint_clock]]
          set slack [get_property $end slack]
          dict incr counts "$clock [$end check_role]"
          if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
          }
        }
      }
      dict for {clock slack} $worst {
        set roles {}
        dict for {key count} $counts {
          if {[lindex $key 0] eq $clock} {
            lappend roles [lindex $key 1]=$count
          }
        }
        puts $resets "check $reset $clock $kind $slack [join $roles ,]"
      }
    }
  }

  if {$::env(CHECK_CLEAR_PORTS) ne ""} {
    if {$::env(CHECK_CLEAR_CASE) ne ""} {
      set_case_analysis [lindex $::env(CHECK_CLEAR_CASE) 1] [get_ports [lindex $::env(CHECK_CLEAR_CASE) 0]]
    }
    set ::sta_preset_clear_arcs_enabled 1
    foreach reset $::env(CHECK_CLEAR_PORTS) {
      foreach kind {max min} {
        foreach end [find_timing_paths -fall_from [get_ports $reset] -to [all_outputs] -path_delay $kind \
                       -group_path_count 10000 -endpoint_path_count 1] {
          set points [get_property $end points]
          set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set edge [expr {[$end end_transition] eq "v" ? "fall" : "rise"}]
          puts $resets "clear $reset [get_full_name [get_property $end endpoint]] $kind $delay $edge"
        }
      }
    }
  }

  close $resets
}
