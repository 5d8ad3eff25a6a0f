# ====================================================================
# compact.mk
# Compact derivative: release 1.1's design in an outline of at most
# 3,536,000 um2 (release 1.3)
# ====================================================================

# The derivative synthesizes the patched copy of release 1.1
# (eco/eco.mk) at the standard grade's period in a build folder of its
# own and lays it out again in its own outline, with release 1.1's pins
# and a floorplan of its own (flow/config_compact.mk). Each stage is
# saved and redone when the content of its inputs changes.

# A trial layout may run beside the derivative under another name
COMPACT        ?= compact
COMPACT_HOME    = $(DESIGN_HOME)/build/$(COMPACT)
COMPACT_SYNTH   = $(COMPACT_HOME)/synth
COMPACT_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(COMPACT)
COMPACT_LOGS    = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(COMPACT)
COMPACT_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(COMPACT)
COMPACT_VIEWS   = $(COMPACT_HOME)/views
COMPACT_CONFIG  = signoff/compare_engine_$(COMPACT).toml

# Release 1.1's routed DEF: the pins that the derivative keeps
COMPACT_RELEASE_DEF = $(ECO_RESULTS)/6_final.def

# A layout built on the derivative (the spare-cell base, spare/spare.mk)
# names its own settings file, which includes the derivative's, and the
# files and scripts that it adds
COMPACT_FLOW_CONFIG ?= flow/config_compact.mk
COMPACT_EXTRA_CONFIGS ?=
COMPACT_EXTRA_PLACE_INPUTS ?=

# A layout of other RTL (the low-power respin, lowpower/low_power.mk)
# names its copy's files and design file
COMPACT_RTL_FILES ?= $(ECO_RTL_FILES)
COMPACT_DESIGN    ?= $(ECO_DESIGN)

# The flow's stages of one call run in order (-j1), also when make runs
# the derivative beside another layout
COMPACT_ORFS = $(ORFS) -j1 DESIGN_CONFIG=$(DESIGN_HOME)/$(COMPACT_FLOW_CONFIG) SYNTH_DIR=$(COMPACT_SYNTH) \
               FLOW_VARIANT=$(COMPACT) CE_RELEASE_DEF=$(COMPACT_RELEASE_DEF)

COMPACT_CONFIGS     = flow/config.mk flow/config_compact.mk $(COMPACT_EXTRA_CONFIGS)
COMPACT_CTS_CONFIGS = $(COMPACT_CONFIGS) flow/config_compact_cts.mk

# The derivative's settings that the project's own checks read: the
# stated outline, utilization and placed-utilization ceiling
COMPACT_SETTINGS = $(shell sed -n 's/^export \(CE_[A-Z_]*\) *= *\([^ ]*\)$$/\1=\2/p' flow/config_compact.mk $(COMPACT_EXTRA_CONFIGS))

# ====================================================================
# Content of each stage's inputs
# ====================================================================

COMPACT_SYNTH_INPUTS = $(COMPACT_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/flow.mk flow/config.mk
COMPACT_FLOORPLAN_INPUTS = $(COMPACT_SYNTH)/$(DESIGN_NAME).v $(wildcard constraints/*.sdc) $(COMPACT_CONFIGS) \
                           $(addprefix flow/,compact_floorplan.tcl scan_swap.tcl tracks.tcl routing.tcl units.tcl macros.tcl regions.tcl pdn.tcl)
COMPACT_PLACE_INPUTS = $(COMPACT_RESULTS)/2_floorplan.odb $(COMPACT_RESULTS)/2_floorplan.sdc $(COMPACT_RELEASE_DEF) $(COMPACT_CONFIGS) \
                       $(addprefix flow/,compact_pins.tcl outline_def.tcl scan_stitch.tcl global_place.tcl pins.tcl dont_use.tcl) \
                       $(COMPACT_EXTRA_PLACE_INPUTS)
COMPACT_CTS_INPUTS   = $(COMPACT_RESULTS)/3_place.odb $(COMPACT_RESULTS)/3_place.sdc $(COMPACT_CTS_CONFIGS) flow/post_cts.tcl \
                       flow/clock_branches.tcl $(wildcard constraints/*.sdc)
COMPACT_ROUTE_INPUTS = $(COMPACT_RESULTS)/4_cts.odb $(COMPACT_RESULTS)/4_cts.sdc $(COMPACT_CTS_CONFIGS) flow/routing.tcl flow/eco_hold.tcl \
                       $(wildcard constraints/*.sdc)
COMPACT_FINAL_INPUTS = $(COMPACT_RESULTS)/5_route.odb $(COMPACT_RESULTS)/5_route.sdc $(COMPACT_CTS_CONFIGS)

$(HASHES)/$(COMPACT)_synth.sha: FORCE | $(COMPACT_DESIGN)
	$(call content_hash,$(COMPACT_SYNTH_INPUTS),TAPS=$(TAPS))
$(HASHES)/$(COMPACT)_floorplan.sha: FORCE | $(COMPACT_SYNTH)/$(DESIGN_NAME).v
	$(call content_hash,$(COMPACT_FLOORPLAN_INPUTS))
$(HASHES)/$(COMPACT)_place.sha: FORCE | $(COMPACT_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/6_final.odb
	$(call content_hash,$(COMPACT_PLACE_INPUTS))
$(HASHES)/$(COMPACT)_cts.sha: FORCE | $(COMPACT_RESULTS)/3_place.odb
	$(call content_hash,$(COMPACT_CTS_INPUTS))
$(HASHES)/$(COMPACT)_route.sha: FORCE | $(COMPACT_RESULTS)/4_cts.odb
	$(call content_hash,$(COMPACT_ROUTE_INPUTS),$(strip $(COMPACT_ECO_SETUP_MARGIN) $(COMPACT_ECO_RECOVER_POWER) $(COMPACT_ECO_HOLD_SETUP_MARGIN) $(COMPACT_ECO_SHIFT_SDC) $(COMPACT_ECO_SHIFT_HOLD_MARGIN)))
$(HASHES)/$(COMPACT)_final.sha: FORCE | $(COMPACT_RESULTS)/5_route.odb
	$(call content_hash,$(COMPACT_FINAL_INPUTS))

# ====================================================================
# Stages
# ====================================================================

$(COMPACT_SYNTH)/$(DESIGN_NAME).v: $(HASHES)/$(COMPACT)_synth.sha
	$(call run_synthesis,$(COMPACT_SYNTH),$(COMPACT_RTL_FILES))
	grep -E "^(cells|buffers|without_buffers|flops)" $(COMPACT_SYNTH)/counts.txt

$(COMPACT_RESULTS)/2_floorplan.odb: $(HASHES)/$(COMPACT)_floorplan.sha
	echo "source $(CE_SDC_FILE)" > $(COMPACT_SYNTH)/$(DESIGN_NAME).sdc
	$(COMPACT_ORFS) do-yosys do-1_synth do-floorplan
	grep -A10 "^Floorplan of the compact derivative" $(COMPACT_LOGS)/2_1_floorplan.log
	grep -A12 "^Bands" $(COMPACT_LOGS)/2_2_floorplan_macro.log
	grep -A13 "^Region densities" $(COMPACT_LOGS)/2_2_floorplan_macro.log

# Placement ends with a timing repair on the legal placement
$(COMPACT_RESULTS)/3_place.odb: $(HASHES)/$(COMPACT)_place.sha
	$(COMPACT_ORFS) do-place do-3_6_place_repair_timing
	cp $(COMPACT_RESULTS)/3_6_place_repair_timing.odb $@

$(COMPACT_RESULTS)/4_cts.odb: $(HASHES)/$(COMPACT)_cts.sha
	$(COMPACT_ORFS) do-cts

# Detailed routing, then hold repair on the extracted routed layout
$(COMPACT_RESULTS)/5_route.odb: $(HASHES)/$(COMPACT)_route.sha
	$(COMPACT_ORFS) do-route
	$(if $(COMPACT_ECO_SETUP_MARGIN),CE_ECO_SETUP_MARGIN=$(COMPACT_ECO_SETUP_MARGIN)) \
	  $(if $(COMPACT_ECO_RECOVER_POWER),CE_ECO_RECOVER_POWER=$(COMPACT_ECO_RECOVER_POWER)) \
	  $(if $(COMPACT_ECO_HOLD_SETUP_MARGIN),CE_ECO_HOLD_SETUP_MARGIN=$(COMPACT_ECO_HOLD_SETUP_MARGIN)) \
	  ECO_INPUT=$(COMPACT_RESULTS)/5_2_route.odb ECO_OUTPUT=$@ ECO_SPEF=$(COMPACT_RESULTS)/5_4_eco.spef \
	  REPORTS_DIR=$(COMPACT_REPORTS) PLATFORM_DIR=$(KIT_DIR) \
	  $(LAYOUT_RUN) flow/eco_hold.tcl > $(COMPACT_LOGS)/5_4_eco_hold.log 2>&1 \
	  || { tail -20 $(COMPACT_LOGS)/5_4_eco_hold.log; exit 1; }
	grep -A2 "^Slack" $(COMPACT_LOGS)/5_4_eco_hold.log
ifneq ($(COMPACT_ECO_SHIFT_SDC),)
	mv $@ $(COMPACT_RESULTS)/5_4_eco.odb
	CE_SDC_FILE=$(COMPACT_ECO_SHIFT_SDC) CE_ECO_HOLD_MARGIN=$(COMPACT_ECO_SHIFT_HOLD_MARGIN) \
	  ECO_INPUT=$(COMPACT_RESULTS)/5_4_eco.odb ECO_OUTPUT=$@ ECO_SPEF=$(COMPACT_RESULTS)/5_5_eco.spef \
	  REPORTS_DIR=$(COMPACT_REPORTS) PLATFORM_DIR=$(KIT_DIR) \
	  $(LAYOUT_RUN) flow/eco_hold.tcl > $(COMPACT_LOGS)/5_5_eco_hold_shift.log 2>&1 \
	  || { tail -20 $(COMPACT_LOGS)/5_5_eco_hold_shift.log; exit 1; }
	grep -A2 "^Slack" $(COMPACT_LOGS)/5_5_eco_hold_shift.log
endif

$(COMPACT_RESULTS)/6_final.odb: $(HASHES)/$(COMPACT)_final.sha
	$(COMPACT_ORFS) do-finish do-gds
	cp $(COMPACT_RESULTS)/6_1_fill.odb $@

compact-synth:     $(COMPACT_SYNTH)/$(DESIGN_NAME).v
compact-floorplan: $(COMPACT_RESULTS)/2_floorplan.odb
compact-place:     $(COMPACT_RESULTS)/3_place.odb
compact-cts:       $(COMPACT_RESULTS)/4_cts.odb
compact-route:     $(COMPACT_RESULTS)/5_route.odb
compact-final:     $(COMPACT_RESULTS)/6_final.odb

# Timing of a saved stage of the derivative, such as
# make compact-timing STAGE=3_place
compact-timing:
	$(MAKE) --no-print-directory timing RESULTS=$(COMPACT_RESULTS) REPORTS=$(COMPACT_REPORTS)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-final compact-timing

# ====================================================================
# Judging a stage: classes, congestion, global route
# ====================================================================

# Global route alone on the tree's database, to judge a change before
# detailed routing
compact-grt: $(COMPACT_RESULTS)/4_cts.odb
	$(COMPACT_ORFS) do-5_1_grt
	grep -E "^(Total|Metal|TopMetal)" $(COMPACT_LOGS)/5_1_grt.log | tail -8

# Worst setup slack by class at the slow corner (flow/class_slack.tcl)
# of a saved stage: CLASS_STAGE=3_place with ideal clocks, 4_cts and
# 5_1_grt with the tree, the last on the router's estimates
CLASS_STAGE ?= 3_place
compact-classes:
	mkdir -p $(COMPACT_REPORTS)
	CLASS_ODB=$(COMPACT_RESULTS)/$(CLASS_STAGE).odb CLASS_SDC=$(COMPACT_RESULTS)/$(CLASS_STAGE).sdc \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" KIT_DIR=$(KIT_DIR) \
	  $(if $(filter 4_% 5_%,$(CLASS_STAGE)),CLASS_PROPAGATED=1) $(if $(filter 5_%,$(CLASS_STAGE)),CLASS_GLOBAL_ROUTE=1) \
	  $(LAYOUT_RUN) flow/class_slack.tcl > $(COMPACT_REPORTS)/$(CLASS_STAGE)_classes.log 2>&1 \
	  || { tail -5 $(COMPACT_REPORTS)/$(CLASS_STAGE)_classes.log; exit 1; }
	sed -n '/^class /,$$p' $(COMPACT_REPORTS)/$(CLASS_STAGE)_classes.log

# Global route congestion of a saved stage, overflow by layer. A trial
# adjustment, such as CONGESTION_ADJUST="TopMetal1 0", is judged under
# the name CONGESTION_TRIAL, beside the stage's own report.
CONGESTION_TRIAL ?= $(if $(CONGESTION_ADJUST),trial)
CONGESTION_STEM   = $(CLASS_STAGE)$(if $(CONGESTION_TRIAL),_$(CONGESTION_TRIAL))_congestion
compact-congestion:
	mkdir -p $(COMPACT_REPORTS) $(COMPACT_LOGS)
	REPORT_ODB=$(COMPACT_RESULTS)/$(CLASS_STAGE).odb REPORT_CONGESTION=$(COMPACT_REPORTS)/$(CONGESTION_STEM).rpt \
	  $(if $(CONGESTION_ADJUST),REPORT_LAYER_ADJUSTMENT="$(CONGESTION_ADJUST)") \
	  $(LAYOUT_RUN) flow/congestion.tcl > $(COMPACT_LOGS)/$(CONGESTION_STEM).log 2>&1
	grep -E "^(Trial|Total|Metal|TopMetal)" $(COMPACT_LOGS)/$(CONGESTION_STEM).log | tail -9

.PHONY: compact-grt compact-classes compact-congestion

# ====================================================================
# Checks and views of the derivative's layout
# ====================================================================

COMPACT_FINAL = FINAL=$(COMPACT_RESULTS) FINAL_SYNTH=$(COMPACT_SYNTH)/$(DESIGN_NAME).v NETLIST=$(COMPACT_RESULTS)/6_final.v \
                VIEWS=$(COMPACT_VIEWS) VIEWS_COMMITTED=views/$(COMPACT) GATES_DIR=$(COMPACT_HOME)/gates \
                EQUIV_DIR=$(COMPACT_HOME)/equiv EQUIV_RTL_FILES="$(COMPACT_RTL_FILES)" \
                CLOCKS_LOG=$(COMPACT_REPORTS)/check_clocks.log STALE_DIR=$(COMPACT_REPORTS)/stale \
                CHECKED_DEF=$(COMPACT_RESULTS)/3_place.def CHECK_LOG=$(COMPACT_REPORTS)/check_targets.log \
                CHECK_REGIONS=$(COMPACT_RESULTS)/regions.txt

$(COMPACT_RESULTS)/3_place.def: $(COMPACT_RESULTS)/3_place.odb
	$(call write_def,$<,$@)

# The placed-design check reads the placed DEF with the derivative's
# stated outline, utilization and ceiling
compact-check: $(COMPACT_RESULTS)/3_place.def
	$(MAKE) --no-print-directory check $(COMPACT_FINAL) $(COMPACT_SETTINGS)

.PHONY: compact-check

# The routed layout's checks, each with the derivative's files: clock
# insertion and skew, equivalence with the patched RTL, scan shift
# through every chain and the four-state run at gate level, the
# memory-set check of its netlists, GDS and views, and the views
compact-equiv compact-scan-sim compact-x-sim compact-views compact-check-views compact-check-views-negative compact-check-netlists compact-check-clocks: compact-%: $(COMPACT_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $* $(COMPACT_FINAL)

# The placed-design check with a stated aspect ratio that the layout
# does not have must fail on the die item
compact-check-negative: $(COMPACT_RESULTS)/3_place.def
	-$(MAKE) --no-print-directory check $(COMPACT_FINAL) $(COMPACT_SETTINGS) CE_ASPECT=1.6 \
	  CHECK_LOG=$(COMPACT_REPORTS)/check_targets_negative.log > /dev/null 2>&1
	grep -E "^FAIL die " $(COMPACT_REPORTS)/check_targets_negative.log
	! grep -E "^FAIL" $(COMPACT_REPORTS)/check_targets_negative.log | grep -v "^FAIL die "
	@echo "compact-check-negative: the stated 1.6:1 failed the die item, as expected"

# GDS, netlist, SPEF, SDC, LEF and Liberty of the derivative
compact: compact-views

# Each signal pin's place and antenna figures for chip integration,
# from the committed LEF (doc/pins_compact.rst, integration notes
# section 10); the check fails if the committed table is not the one
# that the committed LEF gives
COMPACT_PIN_TABLE = python3 flow/pin_table.py views/$(COMPACT)/$(DESIGN_NAME).lef \
                    --title "Pins of the compact derivative"

compact-pin-table:
	$(COMPACT_PIN_TABLE) -o doc/pins_$(COMPACT).rst

compact-check-pin-table:
	mkdir -p $(COMPACT_REPORTS)
	$(COMPACT_PIN_TABLE) -o $(COMPACT_REPORTS)/pins_$(COMPACT).rst
	cmp $(COMPACT_REPORTS)/pins_$(COMPACT).rst doc/pins_$(COMPACT).rst
	@echo "compact-check-pin-table: doc/pins_$(COMPACT).rst is the committed LEF's"

# Feed points of the derivative's sign-off configuration, from its
# routed layout's TopMetal1 straps
compact-power-sources: $(COMPACT_RESULTS)/6_final.odb
	python3 flow/power_sources.py $(COMPACT_RESULTS)/6_final.def $(COMPACT_CONFIG)

.PHONY: compact-pin-table compact-check-pin-table
.PHONY: compact compact-check-negative compact-power-sources compact-equiv compact-scan-sim compact-x-sim compact-views \
        compact-check-views compact-check-views-negative compact-check-netlists compact-check-clocks

# ====================================================================
# Sign-off of the derivative
# ====================================================================

COMPACT_SIGNOFF = build/signoff/$(COMPACT)

compact-early: $(COMPACT_RESULTS)/3_place.def $(COMPACT_DESIGN)
	signoff run $(COMPACT_CONFIG) --early $< -j $(SIGNOFF_CORES) --out $(COMPACT_SIGNOFF)_early

compact-routed: $(COMPACT_RESULTS)/6_final.odb $(COMPACT_DESIGN)
	signoff run $(COMPACT_CONFIG) --only $(ROUTED_CHECKS) -j $(SIGNOFF_CORES) --out $(COMPACT_SIGNOFF)_routed

# Latency by pitch of the derivative's bench, from a whole sign-off run
compact-latency-table: $(ECO_DESIGN)
	python3 -B $(ECO_SRC)/tests/latency_table.py $(COMPACT_SIGNOFF) --design $(ECO_DESIGN) --root . \
	  -o runs/latency_by_pitch_compact.rst

# Release 1.3's routed DEF and netlist, as run compact_09 and the
# release build gave them (compact/release_1_3.sha256, written from the
# working build of that run)
check-release-1-3: $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/compact/6_final.odb
	cd $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/compact && sha256sum --strict -c $(DESIGN_HOME)/compact/release_1_3.sha256

.PHONY: check-release-1-3

# The derivative's targets must leave releases 1.0, 1.1 and 1.2 as they
# were built
compact-check-release: $(COMPACT_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-release check-release-1-1 check-release-1-2

signoff-compact: compact-final compact-check compact-check-negative compact-check-clocks compact-views compact-check-views \
                 compact-check-netlists compact-scan-sim compact-x-sim compact-equiv compact-check-pin-table compact-check-release
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --out $(COMPACT_SIGNOFF)

.PHONY: compact-early compact-routed compact-latency-table compact-check-release signoff-compact
