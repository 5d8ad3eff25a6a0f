# ====================================================================
# config_compact.mk
# Layout flow settings of the compact derivative
# ====================================================================

# The compact derivative is release 1.1's design at the standard grade
# in an outline of at most 3,536,000 um2, with release 1.1's pins and a
# floorplan of its own. It takes every setting of the standard grade
# and changes only what follows.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ====================================================================
# Outline
# ====================================================================

# As wide as release 1.1, so that its south pins keep their places, and
# 365 rows high: 2504.64 x 1409.94 um, 3,531,392 um2, 89.9% of release
# 1.1's die. The aspect ratio and the starting utilization are the
# figures that this outline gives with the synthesized area
# (flow/compact_floorplan.tcl reports both, and stops if the
# utilization is not the stated one).
export CE_DIE_WIDTH       = 2504.64
export CE_DIE_HEIGHT      = 1409.94
export CE_MAX_DIE_AREA    = 3.536e6
export CE_ASPECT          = 1.776
export CE_UTILIZATION     = 0.69
export CE_MAX_DIE_WIDTH   = 2504.64
export CE_MAX_DIE_HEIGHT  = 1568.70

# The placed design may add at most this utilization of the core
export CE_MAX_PLACED_UTILIZATION = 0.78

export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/compact_floorplan.tcl

# ====================================================================
# Floorplan
# ====================================================================

# The west column (south row, south band, tap 5's logic under the pair,
# the west pair, north band, north row) does not fit 157 um lower with
# the pixel under test's logic over the pair. That logic stands east
# of the pair instead, between the line of the region map's pin halo
# and the north band, where the pixel under test leaves for the compare
# stage; the region map moves a channel east of it and the sorters take
# the room under that line (flow/macros.tcl, flow/regions.tcl).
export CE_TAP4_BESIDE = 1

# The FIFO pair stands 80 um off the east core edge. Flush with it
# (run compact_02), the vertical nets between the south pins and the
# logic north of the pair had only the 15 um core margin under
# TopMetal1, and global routing overflowed there (90 of 154 edges at
# placement). With 40 and 60 um the channel along the edge still
# overflowed on Metal2 at global route (33 edges each, runs compact_06
# and compact_07); with 80 um 6 edges on TopMetal1 were left, none
# along the edge.
export CE_FIFO_EDGE_GAP = 80

# The candidate output registers stand in the FIFO pair's channel, at
# the cand_* pins. In run compact_03 the placer drew the 64 cand_data
# registers and their port buffers 250 to 600 um north of their pins
# along the east edge, and cand_data nets were on most of the
# overflowing edges there at global route. With the whole candidate
# FIFO in the channel (run compact_04), its 1,422 cells crowded the
# channel's west mouth and global routing overflowed on 3,893 edges.
# The region holds the output registers alone (flow/regions.tcl).
export CE_FIFO_REGION_CELLS = u_candidate_fifo.cand_*

# The FIFO pair's channel holds the pair's read data registers, the
# candidate FIFO's logic and output registers and the ends of the 66
# cand_* pins. With 80 um between the pin halos (runs compact_03 and
# compact_05), global routing overflowed at its east end. The middle
# between the bands leaves room for 120 um.
export CE_FIFO_CHANNEL = 120

# Planned standard cells as placed, from the first placements (runs
# compact_01 and compact_02: 94,957 and 95,129), read within 10%
export CE_PLACED_CELLS = 95000

# The standard-cell room is about 17% smaller for the same cells, so the
# placer and the bands work at a higher density
export PLACE_DENSITY = 0.70

# The fabric's 825 scan flops spread over about 1,500 x 500 um of the
# middle. In strips of 20 um their two chains' links averaged 42 and
# 38 um (run compact_01), over the 40 um target; in strips of 40 um,
# 36 and 29 um in run compact_03 but 42 and 31 um once the FIFO pair
# moved (run compact_08). Ordered by the same serpentine over that
# run's placed flops, strips of 80 um gave 32 and 32 um, the most even
# of 20 to 100 um, and are taken.
export CE_SCAN_FAB_STRIP = 80

# Release 1.1's pins, fitted to the derivative's edges
export CE_RELEASE_DEF ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/care_mask/6_final.def
export CE_PIN_DEF      = $(CE_RELEASE_DEF)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/compact_pins.tcl

# Settings of the clock tree stage onwards, kept apart so that a change
# to them redoes only those stages
include $(dir $(lastword $(MAKEFILE_LIST)))config_compact_cts.mk
