# ====================================================================
# congestion.tcl
# Global route of a saved stage, for its overflow
# ====================================================================

read_db $::env(REPORT_ODB)
source [file join [file dirname [info script]] routing.tcl]

# A trial may set other layer adjustments than routing.tcl, as pairs of
# layer and adjustment, to judge them at global route before a layout
# takes them
if {[info exists ::env(REPORT_LAYER_ADJUSTMENT)]} {
  foreach {layer adjustment} $::env(REPORT_LAYER_ADJUSTMENT) {
    puts "Trial adjustment: $layer $adjustment"
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_report_file $::env(REPORT_CONGESTION) -allow_congestion -verbose
