# ====================================================================
# config_low_power.mk
# Layout flow settings of the low-power respin
# ====================================================================

# The respin is release 1.5's function with clock gates, laid out anew
# in the spare-cell base's outline, floorplan, macro places, pin cells,
# spare islands and supply grid. It takes every setting of the base and
# changes only what follows.

include $(dir $(lastword $(MAKEFILE_LIST)))config_spare.mk

# ====================================================================
# Floorplan
# ====================================================================

# The clock gates take the enable multiplexers out of 2,900 register
# bits, so the synthesized area is 8% smaller than the base's: 0.673 of
# the same core
export CE_UTILIZATION = 0.67

# The macros keep release 1.4's places and orientations. Computed from
# the respin's own cell areas, the bands would move the region map.
export CE_MACRO_DEF = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/spare/6_final.def

# The spare islands keep release 1.4's places too, so that the next
# metal-only change finds them on the same grid
export CE_SPARE_DEF = $(CE_MACRO_DEF)
