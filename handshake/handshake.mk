# ====================================================================
# handshake.mk
# Handshake mend of release 1.6 (release 1.7)
# ====================================================================

# Release 1.7 is release 1.6 with the apply and map-access handshake
# mended: a fourth patch on the copy, laid out anew by release 1.6's
# flow and settings in release 1.4's floorplan. Each HS-STEP target runs
# the derivative's compact-STEP for it.

HS          = handshake
HS_PATCH    = eco/$(HS).patch
HS_PATCHES  = $(ECO_PATCH) $(BAD_PATCH) $(LP_PATCH) $(HS_PATCH)
HS_HOME     = $(DESIGN_HOME)/build/$(HS)
HS_SRC      = $(HS_HOME)/src
HS_DESIGN   = $(HS_HOME)/design.json
HS_SYNTH    = $(HS_HOME)/synth
HS_VIEWS    = $(HS_HOME)/views
HS_RESULTS  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(HS)
HS_LOGS     = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(HS)
HS_REPORTS  = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(HS)
HS_CONFIG   = signoff/compare_engine_$(HS).toml
HS_SIGNOFF  = build/signoff/$(HS)

HS_RTL_FILES := $(addprefix $(HS_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_HOME)/design.json"))["files"]))'))

# ====================================================================
# Patched copy
# ====================================================================

$(HASHES)/$(HS)_source.sha: FORCE
	$(call content_hash,$(RELEASED_SOURCES) $(HS_PATCHES) eco/design_json.py)

$(HS_DESIGN): $(HASHES)/$(HS)_source.sha
	rm -rf $(HS_SRC)
	mkdir -p $(HS_SRC)
	tar -cf - $(RELEASED_SOURCES) | tar -xf - -C $(HS_SRC)
	cd $(HS_SRC) && for patch in $(HS_PATCHES); do \
	  patch -p1 -s --forward --no-backup-if-mismatch < $(DESIGN_HOME)/$$patch || exit 1; \
	done
	python3 -B eco/design_json.py $(HS_SRC)/design.json build/$(HS)/src > $@.new
	mv $@.new $@

hs-copy: $(HS_DESIGN)

# The bench with the handshake cases on release 1.6's RTL
HS_RELEASED_DESIGN = $(HS_HOME)/design_release_1_6_rtl.json

$(HS_RELEASED_DESIGN): $(HS_DESIGN) $(LP_DESIGN)
	python3 -B eco/design_json.py $(HS_SRC)/design.json build/$(HS)/src --rtl-copy build/$(LP)/src > $@.new
	mv $@.new $@

.PHONY: hs-copy

# ====================================================================
# Bench
# ====================================================================

hs-function: $(HS_DESIGN)
	signoff run $(HS_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(HS_SIGNOFF)_function

# The patched bench must fail on release 1.6's RTL in the run that holds
# the handshake cases, and in no other
HS_CUT_RUNS = reset_map

hs-bench-released: $(HS_RELEASED_DESIGN)
	-signoff run $(HS_CONFIG) --only bench -D design=build/$(HS)/design_release_1_6_rtl.json \
	  -j $(SIGNOFF_CORES) --out $(HS_SIGNOFF)_released_rtl > $(HS_HOME)/released_rtl.log 2>&1
	grep -E "^(FAIL|PASS) +bench|fail run" $(HS_HOME)/released_rtl.log
	tail -n 1 $(HS_HOME)/released_rtl.log | grep -q "^SIGNOFF FAIL .*; failed: bench;"
	for run in $(HS_CUT_RUNS); do \
	  grep -q "^ *fail run/test=$$run," $(HS_HOME)/released_rtl.log \
	    || { echo "hs-bench-released: run $$run did not fail"; exit 1; }; \
	done
	test `grep -c "^ *fail run/" $(HS_HOME)/released_rtl.log` -eq `echo $(HS_CUT_RUNS) | wc -w`
	grep -q "^BENCH FAIL 72 of 72 cases with clk_pix stopped across a fabric reset failed" $(HS_SIGNOFF)_released_rtl/bench/run.test=reset_map,*.log
	@echo "hs-bench-released: the patched bench fails on release 1.6's RTL in $(HS_CUT_RUNS)"

.PHONY: hs-function hs-bench-released

# ====================================================================
# Layout
# ====================================================================

# Release 1.6's flow, settings and repair margins (lowpower/low_power.mk)
HS_MAKE = $(MAKE) --no-print-directory COMPACT=$(HS) COMPACT_FLOW_CONFIG=$(LP_FLOW_CONFIG) \
          COMPACT_EXTRA_CONFIGS="flow/config_spare.mk $(LP_FLOW_CONFIG)" \
          COMPACT_EXTRA_PLACE_INPUTS="$(SPARE_PLACE_SCRIPTS)" SCAN_SPARES='spare_*_flop_*' \
          COMPACT_RTL_FILES="$(HS_RTL_FILES)" COMPACT_DESIGN=$(HS_DESIGN) \
          COMPACT_ECO_SETUP_MARGIN=$(LP_SETUP_MARGIN) COMPACT_ECO_RECOVER_POWER=$(LP_RECOVER_POWER) \
          COMPACT_ECO_HOLD_SETUP_MARGIN=$(LP_HOLD_SETUP_MARGIN) \
          COMPACT_ECO_SHIFT_SDC=$(LP_SHIFT_SDC) COMPACT_ECO_SHIFT_HOLD_MARGIN=$(LP_SHIFT_HOLD_MARGIN)

HS_STEPS = synth floorplan place cts route final timing grt classes congestion check equiv scan-sim x-sim \
           early power-sources

$(addprefix hs-,$(HS_STEPS)): hs-%: $(HS_DESIGN)
	$(HS_MAKE) compact-$*

.PHONY: $(addprefix hs-,$(HS_STEPS))

# The routed subset of sign-off with release 1.6's boundary and the
# power run
hs-routed: hs-final lp-final
	signoff run $(HS_CONFIG) --only $(ROUTED_CHECKS),frozen,power -j $(SIGNOFF_CORES) --out $(HS_SIGNOFF)_routed

hs-defs: $(HS_DESIGN)
	$(HS_MAKE) $(HS_RESULTS)/3_place.def $(HS_RESULTS)/6_final.odb

.PHONY: hs-routed hs-defs

# Die, rows, macros, pin cells, spare islands and the supply grid of
# the placed and of the routed layout must be release 1.4's
hs-check-floorplan: $(HS_DESIGN)
	$(HS_MAKE) $(HS_RESULTS)/3_place.def
	python3 flow/compare_floorplan.py $(SPARE_RESULTS)/6_final.def $(HS_RESULTS)/3_place.def
	$(if $(wildcard $(HS_RESULTS)/6_final.def),python3 flow/compare_floorplan.py $(SPARE_RESULTS)/6_final.def $(HS_RESULTS)/6_final.def)

.PHONY: hs-check-floorplan

# ====================================================================
# Checks of the layout
# ====================================================================

HS_FINAL = FINAL=$(HS_RESULTS) FINAL_SYNTH=$(HS_SYNTH)/$(DESIGN_NAME).v NETLIST=$(HS_RESULTS)/6_final.v \
           VIEWS=$(HS_VIEWS) VIEWS_COMMITTED=views/$(HS) GATES_DIR=$(HS_HOME)/gates \
           EQUIV_DIR=$(HS_HOME)/equiv EQUIV_RTL_FILES="$(HS_RTL_FILES)" \
           CLOCKS_LOG=$(HS_REPORTS)/check_clocks.log STALE_DIR=$(HS_REPORTS)/stale

HS_CHECK = $(MAKE) --no-print-directory check $(HS_FINAL) $(LP_CHECK_SETTINGS) CHECK_REGIONS=$(HS_RESULTS)/regions.txt

hs-check-placed: hs-defs
	$(HS_CHECK) CHECKED_DEF=$(HS_RESULTS)/3_place.def CHECK_LOG=$(HS_REPORTS)/check_targets.log

hs-check-routed: hs-defs
	$(HS_CHECK) CHECKED_DEF=$(HS_RESULTS)/6_final.def CHECK_LOG=$(HS_REPORTS)/check_targets_routed.log \
	  CHECK_ONLY="$(SPARE_ROUTED_ITEMS)"

hs-check-clocks: hs-final
	$(MAKE) --no-print-directory check-clocks $(HS_FINAL) CLOCKS_DEF=$(HS_RESULTS)/6_final.def

hs-check-netlists: hs-final hs-synth
	$(MAKE) --no-print-directory check-netlists $(HS_FINAL) \
	  VIEW_LIB_ENDS="$(foreach mode,func shift,_$(mode)_slow.lib _$(mode)_fast.lib)"

.PHONY: hs-check-placed hs-check-routed hs-check-clocks hs-check-netlists

# ====================================================================
# Hand-off views
# ====================================================================

hs-views: hs-final
	mkdir -p $(HS_VIEWS)
	$(MAKE) --no-print-directory views $(HS_FINAL)
	rm -f $(addprefix $(HS_VIEWS)/$(DESIGN_NAME)_,slow.lib fast.lib)
	$(MAKE) --no-print-directory bad-views-liberty $(HS_FINAL) BAD_VIEW_TARGET=hs-views

hs-check-views hs-check-views-negative: hs-%: hs-final
	$(MAKE) --no-print-directory bad-$*-by-mode $(HS_FINAL) BAD_VIEW_TARGET=hs-views

# The abstract equals release 1.6's but for antenna figures, which are
# listed (lef_antenna.txt)
hs-same-lef: hs-views
	mkdir -p $(HS_REPORTS)
	$(LP_LEF_BODY) views/$(LP)/$(DESIGN_NAME).lef > $(HS_REPORTS)/lef_released.txt
	$(LP_LEF_BODY) $(HS_VIEWS)/$(DESIGN_NAME).lef > $(HS_REPORTS)/lef_built.txt
	diff $(HS_REPORTS)/lef_released.txt $(HS_REPORTS)/lef_built.txt
	grep -E "^ *(PIN|ANTENNA)" views/$(LP)/$(DESIGN_NAME).lef > $(HS_REPORTS)/lef_released_antenna.txt
	grep -E "^ *(PIN|ANTENNA)" $(HS_VIEWS)/$(DESIGN_NAME).lef > $(HS_REPORTS)/lef_built_antenna.txt
	diff $(HS_REPORTS)/lef_released_antenna.txt $(HS_REPORTS)/lef_built_antenna.txt > $(HS_REPORTS)/lef_antenna.txt || true
	@echo "hs-same-lef: the LEF equals release 1.6's but for $$(grep -c '^>' $(HS_REPORTS)/lef_antenna.txt) changed antenna lines ($(HS_REPORTS)/lef_antenna.txt)"

# A LEF with one pin shape moved must fail the compare
hs-same-lef-negative: hs-views
	mkdir -p $(HS_REPORTS)
	sed '0,/^ *RECT /s/RECT [0-9.]*/RECT 0.001/' $(HS_VIEWS)/$(DESIGN_NAME).lef | $(LP_LEF_BODY) > $(HS_REPORTS)/lef_moved_pin.txt
	$(LP_LEF_BODY) views/$(LP)/$(DESIGN_NAME).lef > $(HS_REPORTS)/lef_released.txt
	! diff $(HS_REPORTS)/lef_released.txt $(HS_REPORTS)/lef_moved_pin.txt > /dev/null
	@echo "hs-same-lef-negative: a LEF with a moved pin shape differs, as expected"

.PHONY: hs-views hs-check-views hs-check-views-negative hs-same-lef hs-same-lef-negative

# ====================================================================
# Records
# ====================================================================

HS_PICTURE_RUN = $(or $(PICTURE_RUN),handshake_01)

hs-pictures: hs-final
	mkdir -p $(HS_REPORTS) $(HS_LOGS)
	klayout -zz -r flow/layout_picture.py -rd layout=$(HS_RESULTS)/6_final.def \
	  -rd lefs="$(CHECK_LEFS)" -rd out=$(HS_REPORTS)/6_final.png
	$(MAKE) --no-print-directory pictures-routed PICTURE_DEF=$(HS_RESULTS)/6_final.def REPORTS=$(HS_REPORTS) \
	  LOGS=$(HS_LOGS) PICTURE_SPARES=1 PICTURE_RUN=$(HS_PICTURE_RUN) NUM_CORES=$(LP_PICTURE_THREADS)

hs-latency-table: $(HS_DESIGN)
	python3 -B $(HS_SRC)/tests/latency_table.py $(HS_SIGNOFF) --design $(HS_DESIGN) --root . \
	  -o runs/latency_by_pitch_$(HS).rst

.PHONY: hs-pictures hs-latency-table

# ====================================================================
# Sign-off of release 1.7
# ====================================================================

# The builds that release 1.7 reads must be the releases' own: release
# 1.4's floorplan and release 1.6's boundary
hs-check-release: hs-final lp-final
	$(MAKE) --no-print-directory check-release-1-4 check-release-1-6

# Release 1.7's routed DEF and netlist, as run handshake_01 gave them
check-release-1-7: hs-final
	cd $(HS_RESULTS) && sha256sum --strict -c $(DESIGN_HOME)/handshake/release_1_7.sha256

.PHONY: hs-check-release check-release-1-7

signoff-hs: hs-bench-released hs-final hs-check-floorplan hs-check-placed hs-check-routed hs-check-clocks \
            hs-views hs-check-views hs-check-views-negative hs-same-lef hs-same-lef-negative hs-check-netlists \
            hs-scan-sim hs-x-sim hs-equiv hs-assert-sim hs-check-release
	signoff run $(HS_CONFIG) -j $(SIGNOFF_CORES) --out $(HS_SIGNOFF)

.PHONY: signoff-hs
