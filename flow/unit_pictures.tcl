# ====================================================================
# unit_pictures.tcl
# Unit and congestion tables of a routed DEF
# ====================================================================

# The congestion table is the global route of the routed DEF, made here
# with its wires removed and the layers and adjustments of routing.tcl
# (Metal2 to TopMetal1). Each gcell holds usage over capacity in tracks,
# the larger of the horizontal and the vertical layers. Tracks lost to
# macros, straps and the adjustments count as used.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(PICTURE_DIR)
set stem  [file rootname [file tail $::env(PICTURE_DEF)]]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ====================================================================
# Units
# ====================================================================

source [file join [file dirname [info script]] units.tcl]

# Clock port behind a register, back through the tree buffers
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 40 && $iterm ne "NULL"} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set source [$driver getInst]
        set iterm [$source findITerm CLK]
        if {$iterm eq "NULL"} {
          set iterm [$source findITerm A]
        }
        break
      }
    }
  }
  return ""
}

# The crossing units hold registers of both clocks. Each register
# outside the synchronizer cells joins the fabric side or the pixel side
# by the clock port that it is fed from.
array set side {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_(config|status)_sync\.} $name] || [regexp {\.u_sync_} $name]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  switch [clock_port $inst] {
    clk_fab { set side($name) fabric }
    clk_pix { set side($name) synchronizer }
    default { utl::error FLW 951 "no clock port found behind $name" }
  }
}

# The floorplan's units are coarser than the picture's, so the name
# rules of units.tcl are replaced before its fan-in walk runs
proc unit_of_name {name} {
  if {[info exists ::side($name)]} {
    return $::side($name)
  }
  if {[regexp {^g_bank\D*(\d+)} $name -> bank]} {
    return bank[expr {$bank < 4 ? $bank : $bank + 1}]
  }
  if {[regexp {^g_aligner\D*(\d+)} $name -> tap]} {
    return aligner$tap
  }
  foreach {pattern unit} {
    {^g_segment}                                  segment
    {^g_sorter}                                   sorter
    {^u_defect_compare}                           compare
    {^u_region_map}                               region_map
    {^u_candidate_(packer|fifo)}                  candidate
    {^u_(ahb_target|config_registers)}            fabric
    {^u_(reset_pix|clear_pix)\.}                  synchronizer
    {^u_(config|status)_sync\.(\S*\.)?u_sync_}    synchronizer
    {^u_(run_control|tap_setup|pixel_input)}      control
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

unit_labels $block

# One line a cell, fill cells left out. Clock tree cells take no unit.
set table [open $out/${stem}_units.txt w]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set corners "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  if {[$master isBlock]} {
    puts $table "macro [string map {\\ {}} [$inst getName]] $corners"
    dict incr counts macro
    continue
  }
  set unit [unit_of $inst]
  if {[string match clk* [$inst getName]]} {
    set unit other
  }
  puts $table "$unit $corners"
  dict incr counts $unit
}
set die [$block getDieArea]
puts $table "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
close $table

foreach unit [lsort [dict keys $counts]] {
  puts [format "cells  %-14s %7d" $unit [dict get $counts $unit]]
}

# ====================================================================
# Spare islands and pin cells
# ====================================================================

# With PICTURE_SPARES=1 the picture also marks each spare island by the
# box around its cells, and the pin cells and diodes
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES) eq "1"} {
  set islands {}
  set table [open $out/${stem}_spares.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[regexp {^spare_(\d\d)_[a-z]+_\d+$} $name -> island]} {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] x0 y0 x1 y1
        set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
      dict set islands $island $corners
    } elseif {[regexp {^pin_(cell|diode)_} $name]} {
      puts $table "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
  if {[dict size $islands] == 0} {
    utl::error FLW 952 "PICTURE_SPARES is set, but the layout has no spare island"
  }
  foreach island [lsort [dict keys $islands]] {
    lassign [dict get $islands $island] x0 y0 x1 y1
    puts $table "island $island [um $x0] [um $y0] [um $x1] [um $y1]"
  }
  close $table
  puts [format "spare islands %d" [dict size $islands]]
}

# ====================================================================
# Global route congestion
# ====================================================================

# Global route skips a net that is already wired and takes its wires
# for blockages, so every signal wire is removed first.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

source [file join [file dirname [info script]] routing.tcl]
global_route -allow_congestion -verbose

gui::set_heatmap Routing Layer     All
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing Type      Congestion
gui::dump_heatmap Routing $out/${stem}_congestion.csv
