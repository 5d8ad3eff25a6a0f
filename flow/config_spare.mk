# ====================================================================
# config_spare.mk
# Layout flow settings of the spare-cell base
# ====================================================================

# The base is the compact derivative laid out again in its outline,
# floorplan, macro places, pins and supply grid, with a fixed cell at
# every pin and spare-cell islands. It takes every setting of the
# derivative and changes only what follows.

include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

# ====================================================================
# Placement
# ====================================================================

export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_place.tcl

# The pin cells are the port buffers. The flow's own port buffering
# would put an unfixed buffer between each pin and all its loads, the
# diode included.
export DONT_BUFFER_PORTS = 1

# Pin cells (flow/pin_cells.tcl). The clock pins drive the roots of
# the trees, so their cells are the tree builder's buffer size.
export CE_PIN_CELLS       = 1
export CE_PIN_INPUT_CELL  = sg13g2_buf_1
export CE_PIN_CLOCK_CELL  = sg13g2_buf_8
export CE_PIN_OUTPUT_CELL = sg13g2_buf_2

# Routed length from each pin to its cell, per side
export CE_PIN_DISTANCE = 50

# The 14 west pins below y = 901 um stand beside segment 4's 40 um pin
# keep-out. Their nearest legal sites lie 41.5 um above the lowest pin
# and 15.4 um in from the edge, and their cells stack on the first five
# rows above the keep-out, up to 70 um from the pin (run spare_02). A
# pocket in those rows would not help, since the 14 cell pairs span
# 47 um of one row.
export CE_PIN_DISTANCE_LONG = pix_in_data[3]=75,pix_in_data[5]=75,pix_in_data[7]=75,pix_in_data[10]=75,pix_in_data[15]=75,pix_in_data[17]=75,pix_in_data[18]=75,pix_in_data[22]=75,pix_in_data[26]=75,pix_in_data[27]=75,pix_in_data[30]=75,pix_in_data[31]=75,pix_in_valid=75,pix_in_ready=75

# The rows within 50 um of the south pins hold the pin cells, the reset
# synchronizers and the south nets' way north, and are held to the
# core's placed-utilization ceiling
export CE_SOUTH_PIN_DENSITY_MAX = 0.78

# Spare islands (flow/spare_cells.tcl): a grid of 200 um puts every
# standard-cell site within 200 um (Manhattan) of an island
export CE_SPARE_PITCH   = 200
export CE_SPARE_REACH   = 200

# The room stands in bands 240 to 300 um tall between the macro rows,
# where the reach needs islands closer along a band than the grid puts
# them: about 60 islands, not the 50 that the room's area gives
export CE_SPARE_ISLANDS = 60

# Release 1.3's planned cells as placed, with the islands' cells and the
# pin diodes
export CE_PLACED_CELLS = 96300
