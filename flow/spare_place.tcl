# ====================================================================
# spare_place.tcl
# Pins, pin cells and spare islands before global placement
# ====================================================================

source [file join [file dirname [info script]] compact_pins.tcl]
source [file join [file dirname [info script]] pin_cells.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
