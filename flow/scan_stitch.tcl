# ====================================================================
# scan_stitch.tcl
# Scan chains by location, one clock domain each
# ====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count [expr {int($::env(CE_SCAN_CHAINS))}]
set fab_count   [expr {int($::env(CE_SCAN_FAB_CHAINS))}]
set sync_first  $::env(CE_SYNC_FIRST)

# Chains 0 up hold clk_pix, the last ones clk_fab
set domains [list clk_pix 0 [expr {$chain_count - $fab_count}] \
                  clk_fab [expr {$chain_count - $fab_count}] $fab_count]

# ====================================================================
# Flops of each domain
# ====================================================================

# A layout with spare islands (CE_SPARE_PITCH) keeps its unused spare
# flops off the chains: their inputs are tied and they drive nothing.
set spare_pattern [expr {[info exists ::env(CE_SPARE_PITCH)] ? "spare_*_flop_*" : ""}]
set spares 0

set assigned {}
set flops {}
foreach {clock first count} $domains {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
      continue
    }
    if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
      incr spares
      continue
    }
    if {[dict exists $assigned [$inst getName]]} {
      utl::error FLW 940 "[$inst getName] is clocked by clk_pix and clk_fab"
    }
    dict set assigned [$inst getName] $clock
    lappend found $inst
  }
  dict set flops $clock $found
}

set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
    incr total
  }
}
set total [expr {$total - $spares}]
if {[dict size $assigned] != $total} {
  utl::error FLW 941 "[expr {$total - [dict size $assigned]}] scan flops are on neither clock"
}

# ====================================================================
# Order by location
# ====================================================================

# A serpentine over strips of 20 um keeps each chain in one patch of the
# die and its links short.
# A layout may set another strip height for the fabric's chains
# (CE_SCAN_FAB_STRIP, um), whose flops stand further apart.
set strip [expr {20.0 * $dbu}]
set fab_strip $strip
if {[info exists ::env(CE_SCAN_FAB_STRIP)]} {
  set fab_strip [expr {$::env(CE_SCAN_FAB_STRIP) * $dbu}]
}
proc serpentine_key {inst strip} {
  lassign [$inst getLocation] x y
  set row [expr {int($y / $strip)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# ====================================================================
# Stitching
# ====================================================================

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

puts "Scan chains"
if {$spare_pattern ne ""} {
  puts "  $spares spare flops left off the chains"
}
puts [format "  %-6s %-8s %6s  %s" chain clock flops "last flop"]
foreach {clock first count} $domains {
  set keyed {}
  set clock_strip [expr {$clock eq "clk_fab" ? $fab_strip : $strip}]
  foreach inst [dict get $flops $clock] {
    lappend keyed [list {*}[serpentine_key $inst $clock_strip] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

  set size [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set start [expr {$size * $index / $count}]
    set end   [expr {$size * ($index + 1) / $count - 1}]
    set members [lrange $ordered $start $end]

    # A chain never ends on a synchronizer's first stage, whose output
    # may still be settling when the last bit is shifted out.
    set last [lindex $members end]
    if {[string match $sync_first [$last getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 $last]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    # With pin cells (CE_PIN_CELLS) the pin's net holds its buffer and
    # diode alone, and the chain starts at the buffer's output.
    set pin_cell [$block findInst "pin_cell_scan_in_$chain"]
    if {[info exists ::env(CE_PIN_CELLS)] && $pin_cell ne "NULL"} {
      set net [[$pin_cell findITerm X] getNet]
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [output_net $block [$inst findITerm Q] "scan_chain_${chain}_[llength $members]_[$inst getId]"]
    }

    # The scan output leaves its tie cell for the last flop's output. Once
    # the port has a buffer of its own, the buffer takes the new last
    # flop, and the port stays on the buffer's net.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    set port_buffer ""
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
          set port_buffer [$iterm getInst]
        }
      }
    }
    if {$port_buffer ne ""} {
      set keep [$port_buffer isDoNotTouch]
      $port_buffer setDoNotTouch 0
      [$port_buffer findITerm A] connect $net
      $port_buffer setDoNotTouch $keep
    } else {
      $scan_out disconnect
      $scan_out connect $net
      if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
          set driver [$iterm getInst]
          if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        if {[llength [$tied getITerms]] == 0} {
          odb::dbNet_destroy $tied
        }
      }
    }
    puts [format "  %-6d %-8s %6d  %s" $chain $clock [llength $members] [[lindex $members end] getName]]
  }
}
