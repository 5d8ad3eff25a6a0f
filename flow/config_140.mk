# ====================================================================
# config_140.mk
# Layout flow settings of the 140 MHz speed grade
# ====================================================================

# The grade is release 1.1's design laid out again at a 7.142 ns pixel
# clock in release 1.1's outline. It takes every setting of the
# standard grade and changes only what follows.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Period and crossing bound, read by the constraints
export CE_PIX_PERIOD     = 7.142
export CE_CROSSING_BOUND = 7.142

# Release 1.1's routed DEF gives the die and core, the macro places and
# orientations and the pins (flow/outline_def.tcl)
export CE_RELEASE_DEF ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/care_mask/6_final.def
export CE_OUTLINE_DEF  = $(CE_RELEASE_DEF)
export CE_MACRO_DEF    = $(CE_RELEASE_DEF)
export CE_PIN_DEF      = $(CE_RELEASE_DEF)

export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/grade_floorplan.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/grade_pins.tcl

# Settings of the clock tree stage onwards, kept apart so that a change
# to them redoes only those stages
include $(dir $(lastword $(MAKEFILE_LIST)))config_140_cts.mk
