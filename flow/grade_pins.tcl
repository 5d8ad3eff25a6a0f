# ====================================================================
# grade_pins.tcl
# Pins of the speed grade: release 1.1's, before global placement
# ====================================================================

# The speed grade keeps release 1.1's pin names, shapes, layers and
# order, so each signal pin takes its place from that release's routed
# DEF (CE_PIN_DEF). The pin placer's result on the same edges served
# only the first global placement, which the chains are stitched on.

source [file join [file dirname [info script]] outline_def.tcl]

set kept [outline_def_pins $::env(CE_PIN_DEF)]
set block [ord::get_db_block]

set placed 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ ""} [$bterm getName]]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $kept $name]} {
    utl::error FLW 950 "pin $name has no place in $::env(CE_PIN_DEF)"
  }
  lassign [dict get $kept $name] layer x y width height
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
if {$placed != [dict size $kept]} {
  utl::error FLW 951 "$placed pins placed, $::env(CE_PIN_DEF) has [dict size $kept]"
}
puts "Pins kept from $::env(CE_PIN_DEF): $placed"
