# ====================================================================
# eco_held_route.tcl
# Routes the ECO's nets around the held wiring
# ====================================================================

# A scratch session on the patched DEF. Every net that keeps its wiring
# is made special, with its shapes as special wires, so that the router
# takes them as fixed obstacles and lays only the nets of the change
# list, on Metal2 to Metal4 with Metal1 for pin access. Their wiring is
# spliced into the patched DEF afterwards (flow/eco_splice.py).

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set routed [dict create]
set source [open $::env(ECO_NETS) r]
gets $source
while {[gets $source line] >= 0} {
  dict set routed [string map {\\ {}} [lindex [split $line \t] 0]] 1
}
close $source

# ====================================================================
# Held nets as special wiring
# ====================================================================

set held 0
set boxes 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set box [odb::dbShape]
  while {[$shapes next $box]} {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getVia]
      }
      set outline [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "Held nets: $held as special wiring ($boxes shapes), [dict size $routed] nets to route"

# ====================================================================
# Routing of the change list
# ====================================================================

set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt -verbose

detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(ECO_MAX_LAYER) \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -or_seed 1 -verbose 1

# The held nets' own shapes break area and spacing rules as special
# wiring, which they never were, so only violations of a routed net
# count. A spare whose pin lies under one is blocked by the held wiring,
# and is listed for the next round's choice of spares.
set report [open $::env(ECO_REPORTS)/eco_route_drc.rpt r]
set violations 0
set blocked {}
set kind ""
set nets {}
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> kind]} {
    continue
  }
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    set nets [lmap source $sources { regsub {^net:} $source {} }]
    continue
  }
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    continue
  }
  set ours [lmap net $nets { expr {[dict exists $routed [string map {\\ {}} $net]] ? $net : [continue]} }]
  if {![llength $ours]} {
    continue
  }
  incr violations
  puts "Violation: $kind on $layer at $x1 $y1 of [join $nets {, }]"
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {int(($x1 + $x2) / 2 * $dbu)}]
  set y [expr {int(($y1 + $y2) / 2 * $dbu)}]
  foreach name $ours {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[string match spare_* [$inst getName]] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend blocked [$inst getName]
      }
    }
  }
}
close $report
set blocked [lsort -unique $blocked]
set list [open $::env(ECO_BLOCKED) w]
puts $list [join $blocked \n]
close $list
puts "Routing violations: $violations on the ECO's nets, spares under them: [join $blocked {, }]"
if {$violations > 0} {
  utl::error FLW 990 "the ECO's nets routed with $violations violations"
}

set unrouted {}
dict for {name -} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || ([$net getWire] eq "NULL" && [llength [$net getITerms]] > 1)} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 991 "unrouted: [join $unrouted {, }]"
}

# Only the routed nets leave this session. The held nets' shapes would
# not all pass the DEF writer as special wiring, so they go first.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
