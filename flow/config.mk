# ====================================================================
# config.mk
# Layout flow settings of the compare engine
# ====================================================================

DESIGN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(DESIGN_HOME)/flow

export DESIGN_NAME     = compare_engine
export DESIGN_NICKNAME = compare_engine
export PLATFORM        = ihp-sg13g2

export WORK_HOME ?= $(DESIGN_HOME)/build/flow
export NUM_CORES  = 8
export OR_SEED    = 1

# ====================================================================
# Memory set
# ====================================================================

# Only these three macros are taken from the PDK, so an instance of a
# withdrawn memory fails to link in synthesis and in the layout.
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist

SRAM_LEFS      = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
SRAM_GDS       = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
SRAM_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)

# ====================================================================
# Libraries and corners
# ====================================================================

KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_GDS  = $(SRAM_GDS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Scan flops come from the swap in the floorplan, so synthesis and
# repair never pick one, and flops other than sdfrbp_1 stay unused.
export DONT_USE_CELLS = sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 \
                        sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_dl?r* sg13g2_dlhq_1 \
                        sg13g2_ebufn_* sg13g2_einvn_*

# ====================================================================
# Synthesis hand-off
# ====================================================================

SYNTH_DIR ?= $(WORK_HOME)/synth

export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_FILE            = $(SYNTH_DIR)/$(DESIGN_NAME).sdc

# The flow's own copy of the constraints is rewritten at each stage, so
# the hooks read the committed file under this name.
export CE_SDC_FILE = $(DESIGN_HOME)/constraints/flow.sdc

# ====================================================================
# Floorplan
# ====================================================================

export CE_UTILIZATION   = 0.62
export CE_ASPECT        = 1.6
export CE_MAX_DIE_AREA  = 7.0e6
export CE_CORE_MARGIN   = 15.0
export CE_CHANNEL       = 30.0
export CE_PIN_HALO      = 40.0
export CE_SIDE_HALO     = 10.0
export CE_PLACED_CELLS  = 105000

export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export MAKE_TRACKS          = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_SCRIPTS)/routing.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# ====================================================================
# Placement
# ====================================================================

export CE_SCAN_CHAINS     = 16
export CE_SCAN_FAB_CHAINS = 2
export CE_SYNC_FIRST     ?= *u_sync_*stage1*
export CE_SCAN_MAX_LINK   = 40.0

# The chains are stitched once for pin placement and again on the final
# global placement, since cells move to their regions in between.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/global_place.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/dont_use.tcl

# Timing-driven global placement buffers nets inside the regions, and
# those buffers, which join no group, were pushed out of every region.
export PLACE_DENSITY     = 0.65
export GPL_TIMING_DRIVEN = 0

# ====================================================================
# Clock tree
# ====================================================================

export CTS_CLUSTER_SIZE       = 8
export CE_CLOCK_MAX_INSERTION = 2.5
export CE_CLOCK_MAX_SKEW      = 0.5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1
export TNS_END_PERCENT        = 100

# ====================================================================
# Routing and finishing
# ====================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/routing.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# Hold repair on the extracted routed layout (flow/eco_hold.tcl)
export CE_ECO_HOLD_MARGIN   = 0.05
