# ====================================================================
# congestion.tcl
# Global route of a saved stage, for its overflow
# ====================================================================

read_db $::env(REPORT_ODB)
source [file join [file dirname [info script]] routing.tcl]
global_route -congestion_report_file $::env(REPORT_CONGESTION) -allow_congestion -verbose
