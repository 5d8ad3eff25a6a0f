# ====================================================================
# Makefile
# Build of the compare engine
# ====================================================================

include flow/config.mk
include tools/flow.mk

TAPS ?= 4

RTL_FILES ?= $(addprefix $(DESIGN_HOME)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_HOME)/design.json"))["files"]))'))

RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS    := $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS := $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
HASHES  := $(WORK_HOME)/hashes

# Routed layout of the checks and views below, and its synthesized
# netlist. The ECO of release 1.1 points them at its own variant.
FINAL       ?= $(RESULTS)
FINAL_SYNTH ?= $(SYNTH_DIR)/$(DESIGN_NAME).v

# Netlist of the gate-level simulations and the equivalence proof
NETLIST ?= $(FINAL)/6_final.v

.PHONY: synth floorplan place cts route final check check-clocks check-netlists check-netlists-negative pictures timing FORCE

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_route.odb
final:     $(RESULTS)/6_final.odb

# ====================================================================
# Content of each stage's inputs
# ====================================================================

# A stage is redone when the content of its inputs changes. Each hash
# file is rewritten only then, so its date tells make just that. The
# stage before is brought up to date first, and its date is not read.
# The new hash is written under the shell's process number, so that
# makes running side by side (make ci's lanes) never share a file.
define content_hash
	@mkdir -p $(HASHES)
	@new=$@.$$$$.new; { echo "$(2)"; for file in $(1); do sha256sum < $$file; done; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

SYNTH_INPUTS = design.json $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/flow.mk flow/config.mk
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(DESIGN_NAME).v $(wildcard constraints/*.sdc) flow/config.mk \
                   $(addprefix flow/,floorplan_size.tcl scan_swap.tcl tracks.tcl routing.tcl units.tcl macros.tcl regions.tcl pdn.tcl)
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk flow/scan_stitch.tcl flow/global_place.tcl flow/pins.tcl flow/dont_use.tcl
CTS_INPUTS   = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk flow/post_cts.tcl $(wildcard constraints/*.sdc)
ROUTE_INPUTS = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk flow/routing.tcl flow/eco_hold.tcl $(wildcard constraints/*.sdc)
FINAL_INPUTS = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk

$(HASHES)/synth.sha: FORCE
	$(call content_hash,$(SYNTH_INPUTS),TAPS=$(TAPS))
$(HASHES)/floorplan.sha: FORCE | $(RESULTS)/1_synth.odb
	$(call content_hash,$(FLOORPLAN_INPUTS))
$(HASHES)/place.sha: FORCE | $(RESULTS)/2_floorplan.odb
	$(call content_hash,$(PLACE_INPUTS))
$(HASHES)/cts.sha: FORCE | $(RESULTS)/3_place.odb
	$(call content_hash,$(CTS_INPUTS))
$(HASHES)/route.sha: FORCE | $(RESULTS)/4_cts.odb
	$(call content_hash,$(ROUTE_INPUTS))
$(HASHES)/final.sha: FORCE | $(RESULTS)/5_route.odb
	$(call content_hash,$(FINAL_INPUTS))

FORCE:

# ====================================================================
# Stages
# ====================================================================

# Synthesis writes the netlist and a constraint file that reads the
# committed one by its absolute path, since the flow copies it away.
$(RESULTS)/1_synth.odb: $(HASHES)/synth.sha
	$(call run_synthesis,$(SYNTH_DIR),$(RTL_FILES))
	echo "source $(CE_SDC_FILE)" > $(SYNTH_DIR)/$(DESIGN_NAME).sdc
	$(ORFS) do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(HASHES)/floorplan.sha
	$(ORFS) do-floorplan

# Placement ends with a timing repair on the legal placement
$(RESULTS)/3_place.odb: $(HASHES)/place.sha
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

$(RESULTS)/4_cts.odb: $(HASHES)/cts.sha
	$(ORFS) do-cts

# Detailed routing, then hold repair on the extracted routed layout
$(RESULTS)/5_route.odb: $(HASHES)/route.sha
	$(ORFS) do-route
	ECO_INPUT=$(RESULTS)/5_2_route.odb ECO_OUTPUT=$@ ECO_SPEF=$(RESULTS)/5_4_eco.spef \
	  REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(KIT_DIR) \
	  $(LAYOUT_RUN) flow/eco_hold.tcl > $(LOGS)/5_4_eco_hold.log 2>&1 \
	  || { tail -20 $(LOGS)/5_4_eco_hold.log; exit 1; }
	grep -A2 "^Slack" $(LOGS)/5_4_eco_hold.log

$(RESULTS)/6_final.odb: $(HASHES)/final.sha
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_1_fill.odb $@

# ====================================================================
# Checks and pictures of the placed design
# ====================================================================

CHECK_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	$(call write_def,$<,$@)

# The placed design against the floorplan and scan targets. CHECKED_DEF
# names another layout, such as a deliberately broken copy.
CHECKED_DEF   ?= $(RESULTS)/3_place.def
CHECK_LOG     ?= $(REPORTS)/check_targets.log
CHECK_REGIONS ?= $(RESULTS)/regions.txt

check: $(CHECKED_DEF)
	mkdir -p $(dir $(CHECK_LOG))
	CHECK_DEF=$< CHECK_LEFS="$(CHECK_LEFS)" CHECK_REGIONS=$(CHECK_REGIONS) \
	  openroad -no_init -no_splash -exit -threads 1 \
	  flow/check_targets.tcl > $(CHECK_LOG) 2>&1 \
	  || { grep -E "^(PASS|FAIL)|failed" $(CHECK_LOG); exit 1; }
	grep -E "^(PASS|FAIL)|failed" $(CHECK_LOG)

# Insertion delay and skew of both trees on the routed layout, at the
# slow corner
CLOCKS_LOG ?= $(REPORTS)/check_clocks.log

# Stated offsets of the SRAM clock pins from the registers' mean late
# arrival, {pattern min max} in ns. On the common tree every macro pin
# lies within half the skew limit of the registers.
SRAM_CLOCK_OFFSETS ?= {* -0.25 0.25}

check-clocks: $(FINAL)/6_final.odb
	mkdir -p $(dir $(CLOCKS_LOG))
	CHECK_ODB=$< CHECK_SDC=$(FINAL)/6_final.sdc CHECK_LIBS="$(SLOW_LIB_FILES)" KIT_DIR=$(KIT_DIR) \
	  CE_SRAM_OFFSETS="$(SRAM_CLOCK_OFFSETS)" $(if $(CLOCKS_DEF),CLOCKS_DEF=$(CLOCKS_DEF) CLOCKS_LEFS="$(CHECK_LEFS)") \
	  $(LAYOUT_RUN) flow/check_clocks.tcl > $(CLOCKS_LOG) 2>&1 \
	  || { grep -E "^(PASS|FAIL)|failed|rror" $(CLOCKS_LOG); exit 1; }
	grep -E "^(PASS|FAIL)" $(CLOCKS_LOG)

# No withdrawn or unknown macro in the synthesized or routed netlist,
# the GDS's cell list or the hand-off views
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
VIEW_LIB_ENDS ?= _slow.lib _fast.lib
NETLIST_FILES = $(FINAL_SYNTH) $(FINAL)/6_final.v $(FINAL)/6_final.gds \
                $(foreach folder,$(VIEWS_COMMITTED) $(VIEWS),$(addprefix $(folder)/$(DESIGN_NAME),.lef $(VIEW_LIB_ENDS)))

check-netlists: $(FINAL)/6_final.odb
	$(PYTHON_KLAYOUT) flow/check_netlists.py $(NETLIST_FILES)

# Each kind of file with one withdrawn macro must fail the check
STALE_DIR = $(REPORTS)/stale
check-netlists-negative: $(FINAL)/6_final.odb
	mkdir -p $(STALE_DIR)
	for file in $(FINAL)/6_final.v $(FINAL)/6_final.gds $(VIEWS_COMMITTED)/$(DESIGN_NAME).lef $(VIEWS_COMMITTED)/$(DESIGN_NAME)_fast.lib; do \
	  stale=$(STALE_DIR)/stale_$$(basename $$file); \
	  $(PYTHON_KLAYOUT) flow/stale_macro.py $$file $$stale || exit 1; \
	  if $(PYTHON_KLAYOUT) flow/check_netlists.py $$stale; then echo "NEGATIVE FAIL: $$stale passed"; exit 1; fi; \
	done
	@echo "NEGATIVE PASS: every stale copy failed"

# Placed timing at both corners, held to zero slack
check-slack:
	$(MAKE) --no-print-directory timing STAGE=3_place
	python3 flow/check_slack.py $(REPORTS)/3_place_timing.rpt place

pictures: $(RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_LEFS="$(CHECK_LEFS)" PICTURE_DIR=$(REPORTS) PICTURE_STEM=3_place \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads $(NUM_CORES) \
	  flow/pictures.tcl > $(LOGS)/pictures.log 2>&1
	REPORT_ODB=$(RESULTS)/3_place.odb REPORT_CONGESTION=$(REPORTS)/3_place_congestion.rpt \
	  $(LAYOUT_RUN) flow/congestion.tcl > $(LOGS)/3_place_congestion.log 2>&1
	grep -E "Total|overflow" $(LOGS)/3_place_congestion.log | tail -12

# Placement by unit and global route congestion of the routed layout.
# PICTURE_DEF names another layout, PICTURE_RUN the run in the titles.
PICTURE_DEF ?= $(RESULTS)/6_final.def

.PHONY: pictures-routed
pictures-routed: $(PICTURE_DEF)
	mkdir -p $(REPORTS) $(LOGS)
	PICTURE_DEF=$< PICTURE_LEFS="$(CHECK_LEFS)" PICTURE_DIR=$(REPORTS) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit -threads $(NUM_CORES) \
	  flow/unit_pictures.tcl > $(LOGS)/unit_pictures.log 2>&1 \
	  || { grep -i error $(LOGS)/unit_pictures.log | head -5; exit 1; }
	grep -E "^Total" $(LOGS)/unit_pictures.log
	PICTURE_RUN="$(PICTURE_RUN)" $(or $(PYTHON_EXE),python3) flow/unit_pictures.py \
	  $(REPORTS) $(basename $(notdir $<))

# Timing of a saved stage, such as make timing STAGE=3_place
STAGE ?= 3_place
timing: $(RESULTS)/$(STAGE).odb
	REPORT_ODB=$< REPORT_SDC=$(RESULTS)/$(STAGE).sdc KIT_DIR=$(KIT_DIR) \
	  $(if $(filter 4_% 5_% 6_%,$(STAGE)),REPORT_PROPAGATED=1) \
	  $(LAYOUT_RUN) flow/report_timing.tcl > $(REPORTS)/$(STAGE)_timing.rpt 2>&1
	sed -n '/^corner/,/^$$/p' $(REPORTS)/$(STAGE)_timing.rpt

# Worst endpoints by class in a sign-off folder, one mode and corner a
# session, from that folder's own files and the committed constraints
TIMING_OUT      ?= build/signoff/compare_engine
TIMING_CLASSES  ?= build/timing_classes
TIMING_SESSIONS  = func:slow_1p08V_125C:setup func:fast_1p32V_m40C:hold \
                   shift:slow_1p08V_125C:hold shift:fast_1p32V_m40C:hold

timing-classes:
	mkdir -p $(TIMING_CLASSES)
	rm -f $(TIMING_CLASSES)/timing_classes.rst
	for session in $(TIMING_SESSIONS); do \
	  set -- $$(echo $$session | tr : ' '); \
	  stem=$(TIMING_CLASSES)/$$1_$$2_$$3; \
	  rm -f $$stem.tsv; \
	  TIMING_OUT=$(TIMING_OUT) TIMING_MODE=$$1 TIMING_CORNER=$$2 TIMING_CHECK=$$3 TIMING_TABLE=$$stem.tsv \
	    openroad -no_init -no_splash -exit -threads 4 flow/timing_classes.tcl > $$stem.log 2>&1 \
	    || { grep -E "^(Error|timing_classes)" $$stem.log; exit 1; }; \
	  grep "worst setup" $$stem.log; \
	done
	python3 flow/timing_classes.py --source $(TIMING_OUT) --output $(TIMING_CLASSES)/timing_classes.rst \
	  $(foreach session,$(TIMING_SESSIONS),$(TIMING_CLASSES)/$(subst :,_,$(session)).tsv)

.PHONY: timing-classes

# ====================================================================
# Hand-off views
# ====================================================================

# GDS, abstract LEF, Liberty and SDC at each corner, the routed netlist
# and SPEF at max RC and min RC. The views read the layout's constraints
# without the driving cell, which would otherwise enter every arc of the
# timing model, and with the test inputs free as in the layout, so that
# every input has its arcs. The LEF and both Liberty files are committed
# in views/ and must equal the ones built here.
VIEWS           ?= $(WORK_HOME)/views
VIEWS_COMMITTED ?= views
VIEW_SDC   = $(VIEWS)/views.sdc
VIEW_LEFS  = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
VIEW_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The edits are checked, since sed leaves a line that it doesn't match
# as it was.
$(VIEW_SDC): constraints/func.sdc constraints/flow.sdc constraints/crossings.sdc
	mkdir -p $(VIEWS)
	sed -e '/set_driving_cell/d' \
	  -e 's|\[file join \[file dirname \[info script\]\] crossings.sdc\]|$(DESIGN_HOME)/constraints/crossings.sdc|' \
	  constraints/func.sdc > $(VIEWS)/views_func.sdc
	sed -e 's|\[file join \[file dirname \[info script\]\] func.sdc\]|$(VIEWS)/views_func.sdc|' \
	  constraints/flow.sdc > $@.new
	grep -qx 'source $(DESIGN_HOME)/constraints/crossings.sdc' $(VIEWS)/views_func.sdc
	grep -qx 'source $(VIEWS)/views_func.sdc' $@.new
	! grep -q 'set_driving_cell\|info script' $(VIEWS)/views_func.sdc $@.new
	mv $@.new $@

views: $(FINAL)/6_final.odb $(VIEW_SDC)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_DEF=$(FINAL)/6_final.def VIEW_RC_RULES=$(VIEW_RULES) VIEW_DIR=$(VIEWS) \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/views_extract.tcl \
	  > $(VIEWS)/extract.log 2>&1 || { tail -5 $(VIEWS)/extract.log; exit 1; }
	for corner in slow fast; do \
	  libs="$(SLOW_LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES)"; \
	  VIEW_ODB=$< VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(VIEWS) \
	    $(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(FINAL)/6_final.gds $(VIEWS)/$(DESIGN_NAME).gds
	ls -l $(VIEWS)

# The committed views against the routed block. CHECK_VIEWS_LEF and the
# two Liberty names can point at other copies, such as broken ones.
CHECK_VIEWS_LEF  ?= $(VIEWS_COMMITTED)/$(DESIGN_NAME).lef
CHECK_VIEWS_SLOW ?= $(VIEWS_COMMITTED)/$(DESIGN_NAME)_slow.lib
CHECK_VIEWS_FAST ?= $(VIEWS_COMMITTED)/$(DESIGN_NAME)_fast.lib
CHECK_VIEWS_DIR  ?= $(VIEWS)/check

# $(1) LEF, $(2) slow Liberty, $(3) fast Liberty, $(4) work folder
define check_views
	mkdir -p $(4)
	python3 flow/check_views.py --def $(FINAL)/6_final.def --odb $(FINAL)/6_final.odb \
	  --lef $(1) --liberty slow=$(2) --liberty fast=$(3) --constraints $(VIEW_SDC) \
	  --spef slow=$(VIEWS)/$(DESIGN_NAME)_slow.spef --spef fast=$(VIEWS)/$(DESIGN_NAME)_fast.spef \
	  --sdc slow=$(VIEWS)/$(DESIGN_NAME)_slow.sdc --sdc fast=$(VIEWS)/$(DESIGN_NAME)_fast.sdc \
	  --libs slow="$(SLOW_LIB_FILES)" --libs fast="$(FAST_LIB_FILES)" \
	  --timer "$(LAYOUT_RUN)" --work $(4) > $(4)/check.log 2>&1; echo $$? > $(4)/check.status
	@cat $(4)/check.log
endef

check-views: $(FINAL)/6_final.odb
	$(call check_views,$(CHECK_VIEWS_LEF),$(CHECK_VIEWS_SLOW),$(CHECK_VIEWS_FAST),$(CHECK_VIEWS_DIR))
	@tail -n 1 $(CHECK_VIEWS_DIR)/check.log | grep -qx "VIEWS PASS" && [ "`cat $(CHECK_VIEWS_DIR)/check.status`" = 0 ]

# Two broken copies, each of which must fail the check itself (status 1,
# not 2 for a check that could not run), on the item that was broken:
# 20 ps more in the setup tables of pix_in_valid at the slow corner, and
# cand_valid moved 2 um along the east edge.
define views_fail
	@tail -n 1 $(1)/check.log | grep -qx "VIEWS FAIL" && [ "`cat $(1)/check.status`" = 1 ] \
	  && grep -q '$(2)' $(1)/check.log || { echo "$(1): expected VIEWS FAIL on $(2)"; false; }
endef

check-views-negative: $(FINAL)/6_final.odb
	mkdir -p $(VIEWS)/negative_lib $(VIEWS)/negative_lef
	python3 flow/break_views.py setup pix_in_valid 0.020 $(CHECK_VIEWS_SLOW) $(VIEWS)/negative_lib/$(DESIGN_NAME)_slow.lib
	$(call check_views,$(CHECK_VIEWS_LEF),$(VIEWS)/negative_lib/$(DESIGN_NAME)_slow.lib,$(CHECK_VIEWS_FAST),$(VIEWS)/negative_lib)
	$(call views_fail,$(VIEWS)/negative_lib,^FAIL *slow *pix_in_.*pix_in_valid setup)
	python3 flow/break_views.py move cand_valid 2.0 $(CHECK_VIEWS_LEF) $(VIEWS)/negative_lef/$(DESIGN_NAME).lef
	$(call check_views,$(VIEWS)/negative_lef/$(DESIGN_NAME).lef,$(CHECK_VIEWS_SLOW),$(CHECK_VIEWS_FAST),$(VIEWS)/negative_lef)
	$(call views_fail,$(VIEWS)/negative_lef,^FAIL *lef .*cand_valid)
	@echo "check-views failed on both broken copies, as expected"

.PHONY: check-views check-views-negative

# ====================================================================
# Sign-off and continuous integration
# ====================================================================

SIGNOFF_CONFIG = signoff/compare_engine.toml
SIGNOFF_CORES  = 8

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_compare_model.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/function

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_CORES)

# The routed layout's legality, wiring, supplies and timing, and the
# goals, which take the die area from the layout and the latency and
# throughput from the bench. Sign-off fails on a miss that
# tb/pending does not list.
ROUTED_CHECKS = placement,macros,grid,routing,constrained,sdc,exceptions,slack,bench,goals

routed: $(RESULTS)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only $(ROUTED_CHECKS) -j $(SIGNOFF_CORES) \
	  --out build/signoff/routed

# Feed points of the sign-off configuration, rewritten from the routed
# layout's TopMetal1 straps
power-sources: $(RESULTS)/6_final.odb
	python3 flow/power_sources.py $(RESULTS)/6_final.def signoff/compare_engine_power.toml

# Continuous integration. Release 1.0's layout, the ECO of release 1.1
# (eco/eco.mk), the spare-cell base (spare/spare.mk) and the patched
# copies of releases 1.6 and 1.7 come first, since the later layouts
# read their routed DEFs and two lanes read the copies. Four lanes then run
# side by side, each a make of its own, with the layouts at their
# pinned NUM_CORES and each sign-off run at CI_SIGNOFF_CORES: the
# function levels of releases 1.0, 1.1, 1.5 and 1.7 with the patched
# benches on the earlier RTL; release 1.0's placed and routed checks and
# the ECO's equivalence; the base's early and routed sign-off runs and
# its equivalence; and release 1.7 (handshake/handshake.mk), laid out
# after release 1.6, whose boundary it keeps, with its floorplan
# compare, early and routed sign-off runs and its equivalence. The
# release hashes of 1.0, 1.1, 1.4, 1.6 and 1.7 are checked last. The
# speed grade and the compact derivative (releases 1.2 and 1.3) are
# built and signed off by make signoff alone. Release 1.5's metal-only
# ECO stage (eco/bad_pixel.mk), which release 1.7 does not need, and the
# sign-off of releases 1.5 and 1.6, which reads its layout, are in
# neither.
CI_SIGNOFF_CORES = 4
CI_LANE = $(MAKE) -j1 --no-print-directory SIGNOFF_CORES=$(CI_SIGNOFF_CORES)

ci:
	$(CI_LANE) model-test final eco-cases eco-model-test eco-layout spare-final lp-copy hs-copy
	$(MAKE) --no-print-directory -j4 ci-lane-function ci-lane-release ci-lane-spare ci-lane-hs
	$(CI_LANE) check-release check-release-1-1 check-release-1-4 check-release-1-6 check-release-1-7

ci-lane-function:
	$(CI_LANE) function eco-function eco-bench-released bad-cases bad-model-test bad-bench-released \
	  hs-function hs-bench-released

ci-lane-release:
	$(CI_LANE) check check-slack check-clocks views check-views check-netlists early routed equiv scan-sim x-sim \
	  eco-equiv

ci-lane-spare:
	$(CI_LANE) spare-check-pin-table spare-check spare-early spare-routed spare-equiv

ci-lane-hs:
	$(CI_LANE) lp-final hs-final hs-check-floorplan hs-early hs-routed hs-equiv

.PHONY: ci-lane-function ci-lane-release ci-lane-spare ci-lane-hs

# Every level from a clean checkout to GDS, then the whole sign-off and
# the project's own checks, for release 1.0, the ECO of 1.1, the speed
# grade, the compact derivative, the spare-cell base and the handshake
# mend of release 1.7
signoff: signoff-release signoff-eco signoff-grade signoff-compact signoff-spare signoff-hs

signoff-release: final check check-clocks views check-views check-netlists scan-sim x-sim equiv check-release
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/compare_engine

signoff-eco: eco-cases eco-model-test eco-bench-released eco eco-check-clocks eco-check-views eco-same-lef \
             eco-check-netlists eco-scan-sim eco-x-sim eco-equiv eco-check-release check-release-1-1
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/$(ECO)

signoff-grade: grade-final grade-check grade-check-clocks grade-views grade-check-views grade-same-lef grade-same-lef-negative \
               grade-check-netlists grade-scan-sim grade-x-sim grade-equiv grade-check-release
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/$(GRADE)

# Latency of every bench case by pitch, from the bench logs of a whole
# sign-off run (SIGNOFF_OUT)
SIGNOFF_OUT   ?= build/signoff/compare_engine
LATENCY_TABLE ?= runs/latency_by_pitch.rst

latency-table:
	python3 tests/latency_table.py $(SIGNOFF_OUT) -o $(LATENCY_TABLE)

.PHONY: model-test function early routed power-sources views ci signoff signoff-release signoff-eco signoff-grade signoff-compact signoff-spare check-slack latency-table

include tools/gates.mk
include tools/equiv.mk
include eco/eco.mk
include grade/grade_140.mk
include compact/compact.mk
include spare/spare.mk
include eco/bad_pixel.mk
include lowpower/low_power.mk
include lowpower/breakdown.mk
include lowpower/trials.mk
include lowpower/pictures.mk
include handshake/handshake.mk
include tools/bench.mk
