# ====================================================================
# spare.mk
# Spare-cell base of the compact derivative (release 1.4)
# ====================================================================

# The base is a layout of the compact derivative (compact/compact.mk)
# under its own name, settings file and build folder: release 1.3's
# design, outline, floorplan, macros, pins and grid, with a fixed cell
# at every pin and spare-cell islands (flow/config_spare.mk). Each
# spare-STEP target runs the derivative's compact-STEP for the base.

SPARE = spare
SPARE_PLACE_SCRIPTS = $(addprefix flow/,spare_place.tcl free_sites.tcl pin_cells.tcl spare_cells.tcl)
SPARE_MAKE = $(MAKE) --no-print-directory COMPACT=$(SPARE) COMPACT_FLOW_CONFIG=flow/config_spare.mk \
             COMPACT_EXTRA_CONFIGS=flow/config_spare.mk COMPACT_EXTRA_PLACE_INPUTS="$(SPARE_PLACE_SCRIPTS)" \
             SCAN_SPARES='spare_*_flop_*'

# Unused spare flops stand in no chain, and the scan simulation counts
# them apart (SCAN_SPARES)

SPARE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(SPARE)
SPARE_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(SPARE)
SPARE_LOGS    = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(SPARE)

SPARE_STEPS = synth floorplan place cts route final timing grt classes congestion check equiv scan-sim x-sim \
              check-clocks early routed power-sources

$(addprefix spare-,$(SPARE_STEPS)): spare-%:
	$(SPARE_MAKE) compact-$*

.PHONY: $(addprefix spare-,$(SPARE_STEPS))

# ====================================================================
# Pin table, pictures and release checks of the base
# ====================================================================

# Each signal pin's place and antenna figures from the base's committed
# LEF, with release 1.3's figures beside them (doc/pins_spare.rst); the
# check fails if the committed table is not the one that the LEFs give
SPARE_PIN_TABLE = python3 flow/pin_table.py views/$(SPARE)/$(DESIGN_NAME).lef \
                  --beside views/compact/$(DESIGN_NAME).lef --beside-label "release 1.3" \
                  --title "Pins of the spare-cell base"

spare-pin-table:
	$(SPARE_PIN_TABLE) -o doc/pins_$(SPARE).rst

spare-check-pin-table:
	mkdir -p $(SPARE_REPORTS)
	$(SPARE_PIN_TABLE) -o $(SPARE_REPORTS)/pins_$(SPARE).rst
	cmp $(SPARE_REPORTS)/pins_$(SPARE).rst doc/pins_$(SPARE).rst
	@echo "spare-check-pin-table: doc/pins_$(SPARE).rst is the committed LEF's"

# Layout picture of the routed base, and placement by unit with the
# islands and the congestion map (PICTURE_RUN names the run)
spare-pictures: spare-final
	klayout -zz -r flow/layout_picture.py -rd layout=$(SPARE_RESULTS)/6_final.def \
	  -rd lefs="$(CHECK_LEFS)" -rd out=$(SPARE_REPORTS)/6_final.png
	$(MAKE) --no-print-directory pictures-routed PICTURE_DEF=$(SPARE_RESULTS)/6_final.def REPORTS=$(SPARE_REPORTS) \
	  LOGS=$(SPARE_LOGS) PICTURE_SPARES=1

# The base must leave releases 1.0 to 1.3 as they were built
spare-check-release: spare-final
	$(MAKE) --no-print-directory check-release check-release-1-1 check-release-1-2 check-release-1-3

.PHONY: spare-pin-table spare-check-pin-table spare-pictures spare-check-release

# Placed and routed DEFs of the base, for the checks and pictures
spare-defs:
	$(SPARE_MAKE) $(SPARE_RESULTS)/3_place.def $(SPARE_RESULTS)/6_final.odb

.PHONY: spare-defs

# ====================================================================
# Hand-off views of the base
# ====================================================================

# GDS, LEF, netlist, SPEF and SDC as for the derivative, and Liberty by
# mode and corner with the reset arcs (spare/views.mk). The views'
# single-mode Liberty, which times the resets as data, is not kept.
SPARE_VIEWS     = $(DESIGN_HOME)/build/$(SPARE)/views
SPARE_VIEW_VARS = FINAL=$(SPARE_RESULTS) VIEWS=$(SPARE_VIEWS) VIEWS_COMMITTED=views/$(SPARE)

spare-views: spare-final
	$(SPARE_MAKE) compact-views
	rm -f $(addprefix $(SPARE_VIEWS)/$(DESIGN_NAME)_,slow.lib fast.lib)
	$(MAKE) --no-print-directory spare-views-liberty $(SPARE_VIEW_VARS)

spare-check-views spare-check-views-negative: spare-%: spare-final
	$(MAKE) --no-print-directory spare-$*-by-mode $(SPARE_VIEW_VARS)

spare: spare-views

# No withdrawn macro in the netlists, the GDS or the views by mode
spare-check-netlists: spare-final
	$(MAKE) --no-print-directory check-netlists $(SPARE_VIEW_VARS) FINAL_SYNTH=$(DESIGN_HOME)/build/$(SPARE)/synth/$(DESIGN_NAME).v \
	  VIEW_LIB_ENDS="$(foreach mode,func shift,_$(mode)_slow.lib _$(mode)_fast.lib)"

.PHONY: spare spare-views spare-check-views spare-check-views-negative spare-check-netlists

include spare/views.mk

# ====================================================================
# Placed-design check on the routed base
# ====================================================================

# The pin distances are routed lengths there. The items that judge the
# placement (utilization, regions, chain links, the south pin area's
# density) are reported and skipped, since the tree and repair have
# added cells and moved flops since (spare/checks.mk holds the negative
# cases and the spare table).
SPARE_ROUTED_ITEMS = die routing-layers pin-sides pin-nets pin-distance spare-islands spare-ties \
                     spare-clocks spare-keep-outs spare-reach

spare-check-routed: spare-final
	$(SPARE_CHECK) CHECKED_DEF=$(SPARE_RESULTS)/6_final.def CHECK_LOG=$(SPARE_REPORTS)/check_targets_routed.log \
	  CHECK_ONLY="$(SPARE_ROUTED_ITEMS)"
	grep -E "^SKIP" $(SPARE_REPORTS)/check_targets_routed.log | cut -c1-160

.PHONY: spare-check-routed

include spare/checks.mk

# ====================================================================
# Sign-off of the base
# ====================================================================

SPARE_SIGNOFF = build/signoff/$(SPARE)

# Latency by pitch of the base's bench, from a whole sign-off run
spare-latency-table: $(ECO_DESIGN)
	python3 -B $(ECO_SRC)/tests/latency_table.py $(SPARE_SIGNOFF) --design $(ECO_DESIGN) --root . \
	  -o runs/latency_by_pitch_$(SPARE).rst

signoff-spare: spare-final spare-check spare-check-negative spare-check-routed spare-check-clocks spare-views \
               spare-check-views spare-check-views-negative spare-check-netlists spare-scan-sim spare-x-sim spare-equiv \
               spare-check-pin-table spare-check-table spare-check-release $(ECO_DESIGN)
	signoff run signoff/compare_engine_$(SPARE).toml -j $(SIGNOFF_CORES) --out $(SPARE_SIGNOFF)

.PHONY: spare-latency-table signoff-spare
