# ====================================================================
# eco_care_mask.tcl
# Functional ECO of the released layout: threshold 255 masks
# ====================================================================

# The fan-in cone of the hit registers is taken from the synthesized
# patched RTL and replaces the released one. Every released cell stays
# where it is, the new cells go into free sites beside their cone, and
# only nets whose pins or cells changed are routed again.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE)

set ::clock_tree_built 1
read_sdc $::env(CE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tag   eco_cm

proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Worst paths into the registers that the ECO feeds, and of the block
proc report_slack {stage} {
  global eco_roots
  set pins [lmap root $eco_roots { get_pins "[lindex $root 0]/[lindex $root 1]" }]
  puts "Slack $stage"
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -to $pins -format end -digits 3
    report_checks -path_delay min -corner $corner -to $pins -format end -digits 3
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

source $::env(ECO_CONE)

extract_routed $::env(ECO_SPEF)
report_slack "before the ECO"

# ====================================================================
# Connections and places before the ECO
# ====================================================================

set pins_before [dict create]
set places_before [dict create]
set masters_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# ====================================================================
# New cone
# ====================================================================

# Nets at the cone's edge are the released ones, found by their driver
set nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name driver pin
  if {$driver eq ""} {
    set net [[$block findBTerm $pin] getNet]
  } else {
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
      error "ECO: leaf driver $driver is not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "ECO: leaf $driver/$pin drives no net"
  }
  dict set nets $name $net
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] "${tag}_[string trim $name _]"]
  if {$inst eq "NULL"} {
    error "ECO: can't create $name ($master)"
  }
  lappend added $inst
  foreach {pin name} $connections {
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block "${tag}_net_[string trim $name _]"]
    }
    [$inst findITerm $pin] connect [dict get $nets $name]
  }
}

# The hit registers take the new cone, and the old one is left open
set released {}
foreach root $eco_roots {
  lassign $root name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  lappend released [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
}

# ====================================================================
# Dead gates of the released cone
# ====================================================================

# A gate goes once no cell or port reads its output. Antenna diodes
# read nothing and go with their net.
proc is_sink {iterm} {
  set type [[[$iterm getInst] getMaster] getType]
  return [expr {[$iterm getIoType] ne "OUTPUT" && $type ne "CORE_ANTENNACELL"}]
}

set removed {}
set destroyed [dict create]
set pending $released
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set read 0
  foreach iterm [$net getITerms] {
    if {[is_sink $iterm]} {
      set read 1
    }
  }
  if {$read} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend removed [list [$inst getName] [$master getName]]
      odb::dbInst_destroy $inst
      continue
    }
    if {[regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      error "ECO: [$inst getName] ([$master getName]) drives a dead net [$net getName]"
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}

# An edge net that the new loads take over the fanout limit gets a
# buffer in front of those loads
set fanout_buffers 0
foreach name [lsort -unique [lmap leaf $eco_leaves { lindex $leaf 0 }]] {
  set net [dict get $nets $name]
  set sinks 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[is_sink $iterm]} {
      incr sinks
      if {[lsearch -exact $added [$iterm getInst]] >= 0} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {$sinks > $::env(CE_ECO_MAX_FANOUT)} {
    set buffer [insert_buffer -buffer_cell $::env(CE_ECO_BUFFER) -load_pins $loads \
      -buffer_name ${tag}_fanout_$fanout_buffers -net_name ${tag}_fanout_net_$fanout_buffers]
    lappend added [$block findInst [get_full_name $buffer]]
    incr fanout_buffers
    puts "ECO fanout buffer on [$net getName]: $sinks loads, [llength $loads] of them new"
  }
}
puts "ECO cells added [llength $added], removed [llength $removed]"

# ====================================================================
# Placement of the new cells
# ====================================================================

# Each new cell starts at the mean place of the cells that it connects
# to, which settles in a few rounds, and is then legalized with every
# other cell locked.
set location [dict create]
foreach inst $added {
  dict set location $inst {0 0}
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $location $neighbour]} {
          if {$round == 0} {
            continue
          }
          lassign [dict get $location $neighbour] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set location $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $location $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ====================================================================
# Incremental global route
# ====================================================================

# A net is routed again when its pins changed or one of its cells moved
proc touched_nets {} {
  global block pins_before places_before
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne [$inst getLocation]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}

set touched [touched_nets]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets routed again [llength $touched]"

# Without -allow_congestion the route stops on any overflow that is
# left
global_route -end_incremental -verbose

# The new nets are judged on global-route estimates before detailed
# routing. A miss at the ECO's registers stops the stage here.
estimate_parasitics -global_routing
report_slack "at global route"
foreach root $eco_roots {
  set pin [get_pins "[lindex $root 0]/[lindex $root 1]"]
  foreach property {slack_max slack_min} {
    if {[get_property $pin $property] < 0} {
      error "ECO: [get_full_name $pin] misses $property at global route"
    }
  }
}

# ====================================================================
# Detailed route
# ====================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -or_seed 1 \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_routed $::env(ECO_SPEF)
report_slack "after the ECO"

# ====================================================================
# Timing repair where the extracted layout misses
# ====================================================================

# Runs only on a miss, and routes again only the nets that it touched
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  puts "ECO timing repair"
  set pins_before [dict create]
  set places_before_repair $places_before
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
  }
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin $::env(CE_ECO_HOLD_MARGIN) -verbose
  detailed_placement
  set repaired [touched_nets]
  foreach net $repaired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO nets routed again after repair [llength $repaired]"
  lappend touched {*}$repaired
  global_route -end_incremental -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_repair_drc.rpt -or_seed 1 \
    -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_repair_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set places_before $places_before_repair
  extract_routed $::env(ECO_SPEF)
  report_slack "after the repair"
}

# ====================================================================
# Record
# ====================================================================

set record [open $::env(ECO_RECORD) w]
foreach inst $added {
  puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach cell $removed {
  puts $record "removed\t[lindex $cell 0]\t[lindex $cell 1]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    puts $record "resized\t$name\t[[$inst getMaster] getName]"
  }
  if {[dict get $places_before $name] ne [$inst getLocation]} {
    puts $record "moved\t$name\t[[$inst getMaster] getName]"
  }
}
foreach net $touched {
  puts $record "rerouted\t[$net getName]"
}

# Fill cells that the new cells displaced, and new fill in freed sites
set removed_names [lmap cell $removed { lindex $cell 0 }]
dict for {name place} $places_before {
  set inst [$block findInst $name]
  if {[lsearch -exact $removed_names $name] >= 0 || ![string match sg13g2_fill_* [dict get $masters_before $name]]} {
    continue
  }
  if {$inst eq "NULL" || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    puts $record "fill_removed\t$name\t[dict get $masters_before $name]"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || [lsearch -exact $added $inst] >= 0} {
    continue
  }
  if {![dict exists $places_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    puts $record "fill_added\t$name\t[[$inst getMaster] getName]"
  }
}
close $record

write_db $::env(ECO_OUTPUT)
