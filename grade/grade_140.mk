# ====================================================================
# grade_140.mk
# Speed grade 140 MHz: release 1.1's design at a 7.142 ns pixel clock
# ====================================================================

# The grade synthesizes the patched copy of release 1.1 (eco/eco.mk) at
# its own period and lays it out again in release 1.1's outline, with
# its pins and macros (flow/config_140.mk). Each stage is saved and
# redone when the content of its inputs changes.

GRADE         = grade_140
GRADE_PERIOD  = 7.142
GRADE_HOME    = $(DESIGN_HOME)/build/$(GRADE)
GRADE_DESIGN  = $(GRADE_HOME)/design.json
GRADE_SYNTH   = $(GRADE_HOME)/synth
GRADE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(GRADE)
GRADE_LOGS    = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(GRADE)
GRADE_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(GRADE)
GRADE_VIEWS   = $(GRADE_HOME)/views
GRADE_CONFIG  = signoff/compare_engine_140.toml

# Release 1.1's routed DEF: outline, macros and pins of the grade
GRADE_RELEASE_DEF = $(ECO_RESULTS)/6_final.def

# The constraints read the grade's period and crossing bound from these
GRADE_ENV = CE_PIX_PERIOD=$(GRADE_PERIOD) CE_CROSSING_BOUND=$(GRADE_PERIOD)

# The routed layout's repair stage (flow/eco_hold.tcl) repairs setup to
# this margin on its extracted parasitics before it repairs hold
GRADE_ECO_SETUP_MARGIN = 0.15

GRADE_ORFS = $(ORFS) DESIGN_CONFIG=$(DESIGN_HOME)/flow/config_140.mk SYNTH_DIR=$(GRADE_SYNTH) \
             FLOW_VARIANT=$(GRADE) CE_RELEASE_DEF=$(GRADE_RELEASE_DEF)

GRADE_CONFIGS     = flow/config.mk flow/config_140.mk
GRADE_CTS_CONFIGS = $(GRADE_CONFIGS) flow/config_140_cts.mk

# ====================================================================
# Design description
# ====================================================================

# The patched copy's, with the grade's pixel period, so that the bench
# runs at it
$(GRADE_DESIGN): $(ECO_DESIGN) grade/design_json.py
	mkdir -p $(GRADE_HOME)
	python3 -B grade/design_json.py $(ECO_DESIGN) --period clk_pix=$(GRADE_PERIOD) > $@.new
	mv $@.new $@

# ====================================================================
# Content of each stage's inputs
# ====================================================================

GRADE_SYNTH_INPUTS = $(ECO_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/flow.mk flow/config.mk
GRADE_FLOORPLAN_INPUTS = $(GRADE_SYNTH)/$(DESIGN_NAME).v $(GRADE_RELEASE_DEF) $(wildcard constraints/*.sdc) $(GRADE_CONFIGS) \
                         $(addprefix flow/,grade_floorplan.tcl outline_def.tcl scan_swap.tcl tracks.tcl routing.tcl units.tcl macros.tcl regions.tcl pdn.tcl)
GRADE_PLACE_INPUTS = $(GRADE_RESULTS)/2_floorplan.odb $(GRADE_RESULTS)/2_floorplan.sdc $(GRADE_CONFIGS) \
                     $(addprefix flow/,grade_pins.tcl scan_stitch.tcl global_place.tcl pins.tcl dont_use.tcl)
GRADE_CTS_INPUTS   = $(GRADE_RESULTS)/3_place.odb $(GRADE_RESULTS)/3_place.sdc $(GRADE_CTS_CONFIGS) flow/post_cts.tcl flow/clock_branches.tcl $(wildcard constraints/*.sdc)
GRADE_ROUTE_INPUTS = $(GRADE_RESULTS)/4_cts.odb $(GRADE_RESULTS)/4_cts.sdc $(GRADE_CTS_CONFIGS) flow/routing.tcl flow/eco_hold.tcl $(wildcard constraints/*.sdc)
GRADE_FINAL_INPUTS = $(GRADE_RESULTS)/5_route.odb $(GRADE_RESULTS)/5_route.sdc $(GRADE_CTS_CONFIGS)

$(HASHES)/grade_synth.sha: FORCE | $(ECO_DESIGN)
	$(call content_hash,$(GRADE_SYNTH_INPUTS),TAPS=$(TAPS) $(GRADE_ENV))
$(HASHES)/grade_floorplan.sha: FORCE | $(GRADE_SYNTH)/$(DESIGN_NAME).v $(ECO_RESULTS)/6_final.odb
	$(call content_hash,$(GRADE_FLOORPLAN_INPUTS))
$(HASHES)/grade_place.sha: FORCE | $(GRADE_RESULTS)/2_floorplan.odb
	$(call content_hash,$(GRADE_PLACE_INPUTS))
$(HASHES)/grade_cts.sha: FORCE | $(GRADE_RESULTS)/3_place.odb
	$(call content_hash,$(GRADE_CTS_INPUTS))
$(HASHES)/grade_route.sha: FORCE | $(GRADE_RESULTS)/4_cts.odb
	$(call content_hash,$(GRADE_ROUTE_INPUTS),$(GRADE_ECO_SETUP_MARGIN))
$(HASHES)/grade_final.sha: FORCE | $(GRADE_RESULTS)/5_route.odb
	$(call content_hash,$(GRADE_FINAL_INPUTS))

# ====================================================================
# Stages
# ====================================================================

$(GRADE_SYNTH)/$(DESIGN_NAME).v: $(HASHES)/grade_synth.sha
	$(call run_synthesis,$(GRADE_SYNTH),$(ECO_RTL_FILES),$(GRADE_ENV))
	grep -E "^(cells|buffers|without_buffers|flops)" $(GRADE_SYNTH)/counts.txt

$(GRADE_RESULTS)/2_floorplan.odb: $(HASHES)/grade_floorplan.sha
	echo "source $(CE_SDC_FILE)" > $(GRADE_SYNTH)/$(DESIGN_NAME).sdc
	$(GRADE_ORFS) do-yosys do-1_synth do-floorplan
	grep -A9 "^Floorplan of the speed grade" $(GRADE_LOGS)/2_1_floorplan.log

# Placement ends with a timing repair on the legal placement
$(GRADE_RESULTS)/3_place.odb: $(HASHES)/grade_place.sha
	$(GRADE_ORFS) do-place do-3_6_place_repair_timing
	cp $(GRADE_RESULTS)/3_6_place_repair_timing.odb $@

$(GRADE_RESULTS)/4_cts.odb: $(HASHES)/grade_cts.sha
	$(GRADE_ORFS) do-cts

# Detailed routing, then hold repair on the extracted routed layout
$(GRADE_RESULTS)/5_route.odb: $(HASHES)/grade_route.sha
	$(GRADE_ORFS) do-route
	$(GRADE_ENV) CE_ECO_SETUP_MARGIN=$(GRADE_ECO_SETUP_MARGIN) ECO_INPUT=$(GRADE_RESULTS)/5_2_route.odb ECO_OUTPUT=$@ ECO_SPEF=$(GRADE_RESULTS)/5_4_eco.spef \
	  REPORTS_DIR=$(GRADE_REPORTS) PLATFORM_DIR=$(KIT_DIR) \
	  $(LAYOUT_RUN) flow/eco_hold.tcl > $(GRADE_LOGS)/5_4_eco_hold.log 2>&1 \
	  || { tail -20 $(GRADE_LOGS)/5_4_eco_hold.log; exit 1; }
	grep -A2 "^Slack" $(GRADE_LOGS)/5_4_eco_hold.log

$(GRADE_RESULTS)/6_final.odb: $(HASHES)/grade_final.sha
	$(GRADE_ORFS) do-finish do-gds
	cp $(GRADE_RESULTS)/6_1_fill.odb $@

grade-synth:     $(GRADE_SYNTH)/$(DESIGN_NAME).v
grade-floorplan: $(GRADE_RESULTS)/2_floorplan.odb
grade-place:     $(GRADE_RESULTS)/3_place.odb
grade-cts:       $(GRADE_RESULTS)/4_cts.odb
grade-route:     $(GRADE_RESULTS)/5_route.odb
grade-final:     $(GRADE_RESULTS)/6_final.odb

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-final

# ====================================================================
# Checks and views of the grade's layout
# ====================================================================

# Stated offsets of the SRAM clock pins from the registers' mean late
# arrival: the region map's pin leaves the tree about 0.4 ns early, the
# others stay on the common tree
GRADE_SRAM_CLOCK_OFFSETS = {u_region_map.u_ram.u_macro/A_CLK -0.55 -0.25} {* -0.25 0.25}

GRADE_FINAL = FINAL=$(GRADE_RESULTS) FINAL_SYNTH=$(GRADE_SYNTH)/$(DESIGN_NAME).v NETLIST=$(GRADE_RESULTS)/6_final.v \
              VIEWS=$(GRADE_VIEWS) VIEWS_COMMITTED=views/$(GRADE) GATES_DIR=$(GRADE_HOME)/gates \
              EQUIV_DIR=$(GRADE_HOME)/equiv EQUIV_RTL_FILES="$(ECO_RTL_FILES)" \
              CLOCKS_LOG=$(GRADE_REPORTS)/check_clocks.log STALE_DIR=$(GRADE_REPORTS)/stale \
              SRAM_CLOCK_OFFSETS="$(GRADE_SRAM_CLOCK_OFFSETS)" \
              CHECKED_DEF=$(GRADE_RESULTS)/3_place.def CHECK_LOG=$(GRADE_REPORTS)/check_targets.log \
              CHECK_REGIONS=$(GRADE_RESULTS)/regions.txt

$(GRADE_RESULTS)/3_place.def: $(GRADE_RESULTS)/3_place.odb
	$(call write_def,$<,$@)

# The placed-design check reads the placed DEF; the rest the routed
# layout. Each runs with the grade's period in the constraints.
grade-check: $(GRADE_RESULTS)/3_place.def
	$(GRADE_ENV) $(MAKE) --no-print-directory check $(GRADE_FINAL)

grade-equiv grade-scan-sim grade-x-sim grade-views grade-check-views grade-check-views-negative grade-check-netlists grade-check-clocks: grade-%: $(GRADE_RESULTS)/6_final.odb
	$(GRADE_ENV) $(MAKE) --no-print-directory $* $(GRADE_FINAL)

# With the common tree's window for every macro pin, the early region
# map pin must fail the clock check
grade-check-clocks-negative: $(GRADE_RESULTS)/6_final.odb
	-$(GRADE_ENV) $(MAKE) --no-print-directory check-clocks $(GRADE_FINAL) SRAM_CLOCK_OFFSETS="{* -0.25 0.25}" \
	  CLOCKS_LOG=$(GRADE_REPORTS)/check_clocks_negative.log > /dev/null 2>&1
	grep -E "^FAIL clk_pix +SRAM pin u_region_map" $(GRADE_REPORTS)/check_clocks_negative.log
	! grep -E "^FAIL" $(GRADE_REPORTS)/check_clocks_negative.log | grep -v "SRAM pin u_region_map"
	@echo "grade-check-clocks-negative: the early region map pin failed the common tree's window, as expected"

# The grade's LEF against release 1.1's: equal but for the pins'
# antenna figures, which are listed for chip integration
GRADE_LEF_TABLE = $(GRADE_HOME)/antenna_changes.rst

grade-same-lef: grade-views
	python3 flow/compare_lef.py views/$(ECO)/$(DESIGN_NAME).lef $(GRADE_VIEWS)/$(DESIGN_NAME).lef \
	  --table $(GRADE_LEF_TABLE) --title "Antenna figures that changed from release 1.1 to the speed grade"

# The committed views' antenna changes, as the integration notes give
# them (a generated file)
grade-antenna-table:
	python3 flow/compare_lef.py views/$(ECO)/$(DESIGN_NAME).lef views/$(GRADE)/$(DESIGN_NAME).lef \
	  --table doc/antenna_changes_140.rst --title "Antenna figures that changed from release 1.1 to the speed grade"

# A copy with cand_valid moved 2 um must fail that check
grade-same-lef-negative: grade-views
	mkdir -p $(GRADE_HOME)/negative_lef
	python3 flow/break_views.py move cand_valid 2.0 $(GRADE_VIEWS)/$(DESIGN_NAME).lef $(GRADE_HOME)/negative_lef/$(DESIGN_NAME).lef
	python3 flow/compare_lef.py views/$(ECO)/$(DESIGN_NAME).lef $(GRADE_HOME)/negative_lef/$(DESIGN_NAME).lef \
	  > $(GRADE_HOME)/negative_lef/check.log; echo $$? > $(GRADE_HOME)/negative_lef/check.status
	cat $(GRADE_HOME)/negative_lef/check.log
	[ "`cat $(GRADE_HOME)/negative_lef/check.status`" = 1 ] && grep -q "^FAIL lef cand_valid" $(GRADE_HOME)/negative_lef/check.log
	@echo "grade-same-lef-negative: the moved pin failed the check, as expected"

# GDS, netlist, SPEF, SDC, LEF and Liberty of the grade
grade: grade-views

.PHONY: grade-check-clocks-negative grade-antenna-table
.PHONY: grade grade-check grade-equiv grade-scan-sim grade-x-sim grade-views grade-check-views grade-check-views-negative \
        grade-check-netlists grade-check-clocks grade-same-lef grade-same-lef-negative

# ====================================================================
# Sign-off of the grade
# ====================================================================

GRADE_SIGNOFF = build/signoff/$(GRADE)

grade-function: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out $(GRADE_SIGNOFF)_function

grade-early: $(GRADE_RESULTS)/3_place.def $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --early $< -j $(SIGNOFF_CORES) --out $(GRADE_SIGNOFF)_early

grade-routed: $(GRADE_RESULTS)/6_final.odb $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only $(ROUTED_CHECKS) -j $(SIGNOFF_CORES) --out $(GRADE_SIGNOFF)_routed

# Latency by pitch of the grade's bench, from a whole sign-off run
grade-latency-table: $(GRADE_DESIGN)
	python3 -B $(ECO_SRC)/tests/latency_table.py $(GRADE_SIGNOFF) --design $(GRADE_DESIGN) --root . \
	  -o runs/latency_by_pitch_140.rst

.PHONY: grade-function grade-early grade-routed grade-latency-table

# ====================================================================
# Releases 1.0 and 1.1 unchanged
# ====================================================================

# The grade's targets must leave the release 1.0 and 1.1 DEF and
# netlist as their releases built them
grade-check-release: $(GRADE_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-release check-release-1-1

.PHONY: grade-check-release

# The sign-off run of make signoff reads the grade's design description
signoff-grade: $(GRADE_DESIGN)

# Release 1.2's routed DEF and netlist, as run grade_05 and the release
# build gave them (grade/release_1_2.sha256, written from that build)
check-release-1-2: $(GRADE_RESULTS)/6_final.odb
	cd $(GRADE_RESULTS) && sha256sum --strict -c $(DESIGN_HOME)/grade/release_1_2.sha256

.PHONY: check-release-1-2
