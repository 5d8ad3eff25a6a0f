# ====================================================================
# units.tcl
# Units of the compare engine by instance name and fan-in
# ====================================================================

# Each reference tap k has its line segment k (k > 0), its aligner and
# its interpolator bank. Taps 0 to 3 sit in the north band, taps 6 to 8
# in the south band. The pixel under test (tap 4) sits over the west
# pair and tap 5 under it. The banks are numbered over the reference
# taps alone (0 to 3 and 5 to 8).
set ::tap_band {0 north 1 north 2 north 3 north 4 upper 5 lower 6 south 7 south 8 south}

# Unit of an instance by its name, or "" for gates and repair cells
proc unit_of_name {name} {
  if {[regexp {^g_bank\D*(\d+)} $name -> bank]} {
    return bank[expr {$bank < 4 ? $bank : $bank + 1}]
  }
  if {[regexp {^g_(aligner|segment)\D*(\d+)} $name -> kind tap]} {
    return $kind$tap
  }
  foreach {pattern unit} {
    {^u_pixel_input}                                   pixel_input
    {^g_sorter}                                        sorter
    {^u_(ahb_target|config_registers|config_sync|status_sync)} fabric
    {^u_(region_map|defect_compare|candidate_)}        back
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc unit_tap {unit} {
  if {[regexp {^(?:bank|aligner|segment)(\d+)$} $unit -> tap]} {
    return $tap
  }
  return -1
}

proc unit_band {unit} {
  set tap [unit_tap $unit]
  if {$tap >= 0} {
    return [dict get $::tap_band $tap]
  }
  switch $unit {
    pixel_input { return north }
    sorter      { return sorter }
    fabric      { return fabric }
    back        { return back }
  }
  return other
}

# Synthesis names registers by their unit but not the gates between
# them. A gate takes the unit of the first named instance that it feeds,
# found by a walk back from every named instance through its fan-in.
proc unit_labels {block} {
  if {[info exists ::unit_label]} {
    return
  }
  set queue {}
  foreach inst [$block getInsts] {
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
      set ::unit_label([$inst getId]) $unit
      lappend queue $inst
    }
  }
  array set seen {}
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set unit $::unit_label([$inst getId])
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [info exists seen([$net getId])]} {
          continue
        }
        set seen([$net getId]) 1
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {![info exists ::unit_label([$source getId])]} {
            set ::unit_label([$source getId]) $unit
            lappend next $source
          }
        }
      }
    }
    set queue $next
  }
  unit_follow_loads $block {*applied_coef*}
}

# The pixel-side copy of the coefficients (applied_coef) is written
# once a run and read by one bank, so each bit joins the unit that reads
# it rather than the handshake that loads it.
proc unit_follow_loads {block pattern} {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          dict incr votes [unit_of [$load getInst]]
        }
      }
    }
    if {[dict size $votes]} {
      set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      set ::unit_label([$inst getId]) $unit
      unit_pull_inputs $inst $unit 3
    }
  }
}

# The gates that load such a register (its hold and enable choice) go
# with it, a few levels deep
proc unit_pull_inputs {inst unit depth} {
  if {$depth == 0} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && [unit_of_name [$source getName]] eq ""} {
        set ::unit_label([$source getId]) $unit
        unit_pull_inputs $source $unit [expr {$depth - 1}]
      }
    }
  }
}

proc unit_of {inst} {
  if {[info exists ::unit_label([$inst getId])]} {
    return $::unit_label([$inst getId])
  }
  return other
}

# Cell area by band and by unit (unit.NAME), every flop counted as a
# scan flop
proc unit_areas {block} {
  unit_labels $block
  set dbu  [$block getDbUnitsPerMicron]
  set scan [[ord::get_db] findMaster sg13g2_sdfrbp_1]
  set scan_area [expr {double([$scan getWidth]) * [$scan getHeight] / ($dbu * $dbu)}]
  set areas {}
  foreach key {north upper lower south sorter fabric back other} {
    dict set areas $key 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match sg13g2_*df* [$master getName]]} {
      set area $scan_area
    }
    set unit [unit_of $inst]
    set band [unit_band $unit]
    dict set areas $band [expr {[dict get $areas $band] + $area}]
    if {![dict exists $areas unit.$unit]} {
      dict set areas unit.$unit 0.0
    }
    dict set areas unit.$unit [expr {[dict get $areas unit.$unit] + $area}]
  }
  return $areas
}
