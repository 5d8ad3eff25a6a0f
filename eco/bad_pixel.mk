# ====================================================================
# bad_pixel.mk
# Metal-only ECO of release 1.5 on the spare-cell base
# ====================================================================

# Code 255 marks a bad pixel, which never hits. The change is a second
# patch, applied to a copy of release 1.1's patched copy, and the layout
# change is a script on release 1.4's routed database that reconnects
# spare cells and routes only the nets that it touches.

BAD          = bad_pixel
BAD_PATCH    = eco/$(BAD).patch
BAD_HOME     = $(DESIGN_HOME)/build/$(BAD)
BAD_SRC      = $(BAD_HOME)/src
BAD_DESIGN   = $(BAD_HOME)/design.json
BAD_SYNTH    = $(BAD_HOME)/synth
BAD_VIEWS    = $(BAD_HOME)/views
BAD_RESULTS  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(BAD)
BAD_LOGS     = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(BAD)
BAD_REPORTS  = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(BAD)
BAD_CONFIG   = signoff/compare_engine_$(BAD).toml
BAD_SIGNOFF  = build/signoff/$(BAD)

BAD_RTL_FILES := $(addprefix $(BAD_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_HOME)/design.json"))["files"]))'))

# ====================================================================
# Patched copy
# ====================================================================

$(HASHES)/$(BAD)_source.sha: FORCE
	$(call content_hash,$(RELEASED_SOURCES) $(ECO_PATCH) $(BAD_PATCH) eco/design_json.py)

$(BAD_DESIGN): $(HASHES)/$(BAD)_source.sha | $(ECO_DESIGN)
	rm -rf $(BAD_SRC)
	mkdir -p $(BAD_SRC)
	tar -cf - $(RELEASED_SOURCES) | tar -xf - -C $(BAD_SRC)
	cd $(BAD_SRC) && patch -p1 -s --forward --no-backup-if-mismatch < $(DESIGN_HOME)/$(ECO_PATCH)
	cd $(BAD_SRC) && patch -p1 -s --forward --no-backup-if-mismatch < $(DESIGN_HOME)/$(BAD_PATCH)
	python3 -B eco/design_json.py $(BAD_SRC)/design.json build/$(BAD)/src > $@.new
	mv $@.new $@

bad-copy: $(BAD_DESIGN)

# The patch carries its case files with their generator, and they must
# be what that generator writes
bad-cases: $(BAD_DESIGN)
	rm -rf $(BAD_HOME)/cases
	python3 -B $(BAD_SRC)/tests/cases/gen_cases.py --out $(BAD_HOME)/cases > $(BAD_HOME)/cases.log
	cd $(BAD_SRC)/tests/cases && ls *.cfg *.in *.rec > $(BAD_HOME)/cases.patched
	cd $(BAD_HOME)/cases && ls > $(BAD_HOME)/cases.generated
	diff $(BAD_HOME)/cases.patched $(BAD_HOME)/cases.generated
	for file in $$(cat $(BAD_HOME)/cases.generated); do \
	  cmp $(BAD_HOME)/cases/$$file $(BAD_SRC)/tests/cases/$$file || exit 1; \
	done
	@echo "bad-cases: the patched cases are the generator's"

bad-model-test: $(BAD_DESIGN)
	cd $(BAD_SRC) && python3 -B -m pytest -q -p no:cacheprovider model/test_compare_model.py

# ====================================================================
# Synthesis of the patched RTL
# ====================================================================

# The sign-off's files.synth, for the equivalence of the ECO's netlist
$(HASHES)/$(BAD)_synth.sha: FORCE | $(BAD_DESIGN)
	$(call content_hash,$(BAD_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/flow.mk flow/config.mk,TAPS=$(TAPS))

$(BAD_SYNTH)/$(DESIGN_NAME).v: $(HASHES)/$(BAD)_synth.sha
	$(call run_synthesis,$(BAD_SYNTH),$(BAD_RTL_FILES))
	grep -E "^(cells|buffers|without_buffers|flops)" $(BAD_SYNTH)/counts.txt

bad-synth: $(BAD_SYNTH)/$(DESIGN_NAME).v

.PHONY: bad-copy bad-cases bad-model-test bad-synth

# ====================================================================
# Release 1.4 unchanged
# ====================================================================

# The routed DEF and netlist of release 1.4, as run spare_02 and a clean
# checkout of its commit built them. The ECO starts from them.
check-release-1-4: $(SPARE_RESULTS)/6_final.odb
	cd $(SPARE_RESULTS) && sha256sum --strict -c $(DESIGN_HOME)/spare/release_1_4.sha256

ifneq ($(COMPACT),$(SPARE))
$(SPARE_RESULTS)/6_final.odb: FORCE
	$(SPARE_MAKE) compact-final
endif

.PHONY: check-release-1-4

# ====================================================================
# ECO stage on release 1.4's routed database
# ====================================================================

# Kit's Liberty fanout limit for every net that gains a pin, the
# longest way that the flag runs between two drivers, and the layers of
# the new wiring
export CE_ECO_MAX_FANOUT  = 8
export CE_ECO_REPEAT_SPAN = 450
BAD_ROUNDS    = 1 2 3 4 5 6
BAD_MIN_LAYER = Metal1
BAD_MAX_LAYER = Metal4

BAD_LEFS  = TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef SC_LEF=$(KIT_DIR)/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(SRAM_LEFS)"
BAD_STAGE = $(BAD_LEFS) ECO_BASE=$(SPARE_RESULTS)/6_final.odb ECO_CELLS=$(BAD_REPORTS)/eco_cells.tsv \
            ECO_NETS=$(BAD_REPORTS)/eco_nets.tsv ECO_REPORTS=$(BAD_REPORTS) \
            ECO_PATCHED_DEF=$(BAD_RESULTS)/6_0_patched.def ECO_PATCHED_ODB=$(BAD_RESULTS)/6_0_patched.odb \
            ECO_ROUTED_DEF=$(BAD_RESULTS)/6_0_routed.def ECO_MIN_LAYER=$(BAD_MIN_LAYER) ECO_MAX_LAYER=$(BAD_MAX_LAYER)

# The flow's final report and GDS merge on the ECO's database, with the
# base's settings and netlist
BAD_ORFS = $(ORFS) -j1 DESIGN_CONFIG=$(DESIGN_HOME)/flow/config_spare.mk SYNTH_DIR=$(DESIGN_HOME)/build/$(SPARE)/synth \
           FLOW_VARIANT=$(BAD) CE_RELEASE_DEF=$(ECO_RESULTS)/6_final.def

$(HASHES)/$(BAD)_layout.sha: FORCE | $(SPARE_RESULTS)/6_final.odb
	$(call content_hash,$(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.v flow/eco_bad_pixel.tcl \
	  flow/eco_held_route.tcl flow/eco_splice.py flow/config_spare.mk flow/config_compact.mk flow/config.mk \
	  $(wildcard constraints/*.sdc),$(CE_ECO_MAX_FANOUT) $(CE_ECO_REPEAT_SPAN) $(BAD_MIN_LAYER) $(BAD_MAX_LAYER))

$(BAD_RESULTS)/6_final.odb: $(HASHES)/$(BAD)_layout.sha
	$(MAKE) --no-print-directory check-release-1-4
	mkdir -p $(BAD_RESULTS) $(BAD_LOGS) $(BAD_REPORTS)
	: > $(BAD_REPORTS)/eco_avoid.txt
	for round in $(BAD_ROUNDS); do \
	  $(BAD_STAGE) ECO_AVOID=$(BAD_REPORTS)/eco_avoid.txt $(LAYOUT_RUN) flow/eco_bad_pixel.tcl > $(BAD_LOGS)/6_0_eco.log 2>&1 \
	    || { grep -E "^(ECO FAIL|\[ERROR)" $(BAD_LOGS)/6_0_eco.log; tail -5 $(BAD_LOGS)/6_0_eco.log; exit 1; }; \
	  grep -E "^(Lane|Changed nets)" $(BAD_LOGS)/6_0_eco.log; \
	  if $(BAD_STAGE) ECO_BLOCKED=$(BAD_REPORTS)/eco_blocked.txt $(LAYOUT_RUN) flow/eco_held_route.tcl \
	       > $(BAD_LOGS)/6_0_route.log 2>&1; then \
	    grep -E "^(Held nets|Routing violations)" $(BAD_LOGS)/6_0_route.log; break; \
	  fi; \
	  grep -E "^(Violation|Routing violations|\[ERROR)" $(BAD_LOGS)/6_0_route.log; \
	  cp $(BAD_LOGS)/6_0_route.log $(BAD_LOGS)/6_0_route_$$round.log; \
	  [ -s $(BAD_REPORTS)/eco_blocked.txt ] && [ $$round != $(lastword $(BAD_ROUNDS)) ] \
	    || { echo "bad-layout: the ECO's nets do not route"; exit 1; }; \
	  cat $(BAD_REPORTS)/eco_blocked.txt >> $(BAD_REPORTS)/eco_avoid.txt; \
	done
	python3 flow/eco_splice.py $(BAD_RESULTS)/6_0_patched.def $(BAD_RESULTS)/6_0_routed.def $(BAD_REPORTS)/eco_nets.tsv \
	  -o $(BAD_RESULTS)/6_0_spliced.def
	printf 'foreach lef {%s} { read_lef $$lef }\nread_def %s\nwrite_db %s\n' \
	  "$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" $(BAD_RESULTS)/6_0_spliced.def $(BAD_RESULTS)/6_1_fill.odb \
	  | $(LAYOUT_RUN) /dev/stdin > $(BAD_LOGS)/6_0_read.log 2>&1 || { tail -5 $(BAD_LOGS)/6_0_read.log; exit 1; }
	cp $(SPARE_RESULTS)/6_final.sdc $(BAD_RESULTS)/6_1_fill.sdc
	cp $(SPARE_RESULTS)/6_final.sdc $(BAD_RESULTS)/6_final.sdc
	mkdir -p $(BAD_RESULTS)/patched
	ln -sf ../6_0_patched.odb $(BAD_RESULTS)/patched/6_final.odb
	ln -sf ../6_final.sdc $(BAD_RESULTS)/patched/6_final.sdc
	$(BAD_ORFS) do-6_report do-gds
	cp $(BAD_RESULTS)/6_1_fill.odb $@

bad-layout: $(BAD_RESULTS)/6_final.odb

.PHONY: bad-layout

# ====================================================================
# Checks of the ECO stage
# ====================================================================

# Every difference between the two routed DEFs is a net of the change
# list, and the cells, pins and supplies are the base's
BAD_CHANGES = $(BAD_REPORTS)/eco_nets.tsv

bad-check-def: $(BAD_RESULTS)/6_final.odb
	python3 flow/eco_def_compare.py $(SPARE_RESULTS)/6_final.def $(BAD_RESULTS)/6_final.def $(BAD_CHANGES) \
	  | tee $(BAD_REPORTS)/def_compare.log

# A copy of the ECO's DEF with one more net rerouted (the first Metal2
# wire of the first routed net moved by a track) must fail
bad-check-def-negative: $(BAD_RESULTS)/6_final.odb
	awk '/^NETS / { nets = 1 } nets && !done && match($$0, /ROUTED Metal2 \( [0-9]+ /) { \
	  x = substr($$0, RSTART + 16, RLENGTH - 17); $$0 = substr($$0, 1, RSTART + 15) (x + 480) substr($$0, RSTART + RLENGTH - 1); done = 1 } \
	  { print }' $(BAD_RESULTS)/6_final.def > $(BAD_REPORTS)/def_moved_wire.def
	! python3 flow/eco_def_compare.py $(SPARE_RESULTS)/6_final.def $(BAD_REPORTS)/def_moved_wire.def $(BAD_CHANGES) \
	  > $(BAD_REPORTS)/def_compare_negative.log
	grep "^FAIL net .* changed but is not on the change list" $(BAD_REPORTS)/def_compare_negative.log
	@echo "bad-check-def-negative: the moved wire failed, as expected"

# The stage must stop where a net would gain a pin beyond the fanout
# limit: the valid register's reset branch has 8 loads already
BAD_FULL_RESET_NET = $(shell awk '/^ *- / { name = $$2 } /u_defect_compare.valid_difference/ && /RESET_B/ { print name; exit }' $(SPARE_RESULTS)/6_final.def)

bad-fanout-negative: $(BAD_RESULTS)/6_final.odb
	mkdir -p $(BAD_REPORTS)/fanout_negative
	! $(BAD_STAGE) ECO_CELLS=$(BAD_REPORTS)/fanout_negative/eco_cells.tsv ECO_NETS=$(BAD_REPORTS)/fanout_negative/eco_nets.tsv \
	  ECO_PATCHED_DEF=$(BAD_REPORTS)/fanout_negative/patched.def ECO_PATCHED_ODB=$(BAD_REPORTS)/fanout_negative/patched.odb \
	  ECO_FORCE_RESET_NET='$(BAD_FULL_RESET_NET)' $(LAYOUT_RUN) flow/eco_bad_pixel.tcl > $(BAD_REPORTS)/fanout_negative/eco.log 2>&1
	grep -E "^ECO FAIL .* has a fanout of 9 \(limit 8\)" $(BAD_REPORTS)/fanout_negative/eco.log
	@echo "bad-fanout-negative: the stage stopped on a net at 9, as expected"

.PHONY: bad-check-def bad-check-def-negative bad-fanout-negative

# ====================================================================
# Checks and views of the ECO's layout
# ====================================================================

BAD_FINAL = FINAL=$(BAD_RESULTS) FINAL_SYNTH=$(BAD_SYNTH)/$(DESIGN_NAME).v NETLIST=$(BAD_RESULTS)/6_final.v \
            VIEWS=$(BAD_VIEWS) VIEWS_COMMITTED=views/$(BAD) GATES_DIR=$(BAD_HOME)/gates \
            EQUIV_DIR=$(BAD_HOME)/equiv EQUIV_RTL_FILES="$(BAD_RTL_FILES)" \
            CLOCKS_LOG=$(BAD_REPORTS)/check_clocks.log STALE_DIR=$(BAD_REPORTS)/stale

bad-equiv bad-x-sim: bad-%: $(BAD_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $* $(BAD_FINAL)

# The tree is release 1.4's, and the check estimates its wires from the
# placement, on the database read from the ECO's hand-off DEF with the
# flow's routing-layer ranges set again (flow/check_clocks.tcl)
bad-check-clocks: $(BAD_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-clocks $(BAD_FINAL) CLOCKS_DEF=$(BAD_RESULTS)/6_final.def

# GDS, LEF, netlist, SPEF and SDC as for the base, and Liberty by mode
# and corner with every reset arc (eco/bad_pixel_views.mk)
bad-views: $(BAD_RESULTS)/6_final.odb
	mkdir -p $(BAD_VIEWS)
	$(MAKE) --no-print-directory views $(BAD_FINAL)
	rm -f $(addprefix $(BAD_VIEWS)/$(DESIGN_NAME)_,slow.lib fast.lib)
	$(MAKE) --no-print-directory bad-views-liberty $(BAD_FINAL)

bad-check-views bad-check-views-negative: bad-%: $(BAD_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory bad-$*-by-mode $(BAD_FINAL)

bad-compare-lib bad-compare-lib-negative: bad-compare-lib%: $(BAD_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory bad-compare-views$* $(BAD_FINAL)

# No pin net changes, so the abstract is release 1.4's byte for byte
bad-same-lef: bad-views
	cmp views/$(SPARE)/$(DESIGN_NAME).lef $(BAD_VIEWS)/$(DESIGN_NAME).lef
	@echo "bad-same-lef: the ECO's LEF equals release 1.4's"

bad-check-netlists: $(BAD_RESULTS)/6_final.odb $(BAD_SYNTH)/$(DESIGN_NAME).v
	$(MAKE) --no-print-directory check-netlists $(BAD_FINAL) \
	  VIEW_LIB_ENDS="$(foreach mode,func shift,_$(mode)_slow.lib _$(mode)_fast.lib)"

bad: bad-views

.PHONY: bad bad-equiv bad-x-sim bad-check-clocks bad-views bad-check-views bad-check-views-negative \
        bad-compare-lib bad-compare-lib-negative bad-same-lef bad-check-netlists

include eco/bad_pixel_views.mk

# The placed-design check with the change list's used spares, its
# negative cases, scan shift, the mask compare and the spare table
# (eco/bad_pixel_checks.mk), on the ECO's files
BAD_CHECK_DEF     = $(BAD_RESULTS)/6_final.def
BAD_CHECK_CELLS   = $(BAD_REPORTS)/eco_cells.tsv
BAD_CHECK_NETLIST = $(BAD_RESULTS)/6_final.v
BAD_CHECK_GDS     = $(BAD_RESULTS)/6_final.gds

$(BAD_CHECK_DEF) $(BAD_CHECK_CELLS) $(BAD_CHECK_NETLIST) $(BAD_CHECK_GDS): $(BAD_RESULTS)/6_final.odb ;

include eco/bad_pixel_checks.mk

# ====================================================================
# Slack of the change
# ====================================================================

# The new paths, the hit registers' and the classes' worst slack on
# release 1.4's layout and on the ECO's, in function mode
bad-timing: $(BAD_RESULTS)/6_final.odb
	for layout in $(SPARE) $(BAD); do \
	  folder=$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$$layout; \
	  TIMING_ODB=$$folder/6_final.odb TIMING_SPEF=$$folder/6_final.spef TIMING_SDC=$(DESIGN_HOME)/constraints/func.sdc \
	    ECO_CELLS=$(BAD_REPORTS)/eco_cells.tsv $(LAYOUT_RUN) flow/eco_bad_pixel_timing.tcl \
	    > $(BAD_REPORTS)/timing_$$layout.log 2>&1 || { tail -5 $(BAD_REPORTS)/timing_$$layout.log; exit 1; }; \
	  echo "== $$layout"; sed -n '/^Paths of the bad-pixel change/,$$p' $(BAD_REPORTS)/timing_$$layout.log; \
	done

.PHONY: bad-timing

# ====================================================================
# Goals from the change list
# ====================================================================

# The sign-off configuration's nets_rerouted bound is the change list's
# count (flow/eco_goals.py), and the committed one must be the build's
bad-goals: $(BAD_RESULTS)/6_final.odb
	python3 flow/eco_goals.py $(BAD_CHANGES) $(BAD_CONFIG)

bad-check-goals: $(BAD_RESULTS)/6_final.odb
	python3 flow/eco_goals.py $(BAD_CHANGES) $(BAD_CONFIG) -o $(BAD_REPORTS)/goals.toml
	cmp $(BAD_REPORTS)/goals.toml $(BAD_CONFIG)
	@echo "bad-check-goals: the configuration's goal is the change list's"

.PHONY: bad-goals bad-check-goals

# ====================================================================
# Bench, mutants, coverage and faults of the patched RTL
# ====================================================================

# Release 1.4's RTL is release 1.1's patched copy
BAD_RELEASED_DESIGN = $(BAD_HOME)/design_release_1_4_rtl.json

$(BAD_RELEASED_DESIGN): $(BAD_DESIGN)
	python3 -B eco/design_json.py $(BAD_SRC)/design.json build/$(BAD)/src --rtl-copy build/$(ECO)/src > $@.new
	mv $@.new $@

bad-function: $(BAD_DESIGN)
	signoff run $(BAD_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BAD_SIGNOFF)_function

# The patched bench on release 1.4's RTL must fail in exactly the runs
# whose cases hold code 255 as a pixel under test, and the resets run on
# the first valid group of bad pixels after a pixel reset. Code 255 in
# release 1.1's masked and map cases no longer hits, so those runs stop
# at those cases first.
BAD_PIXEL_RUNS = pitches bubbles random back2back resets

bad-bench-released: $(BAD_RELEASED_DESIGN)
	-signoff run $(BAD_CONFIG) --only bench -D design=build/$(BAD)/design_release_1_4_rtl.json \
	  -j $(SIGNOFF_CORES) --out $(BAD_SIGNOFF)_released_rtl > $(BAD_HOME)/released_rtl.log 2>&1
	grep -E "^(FAIL|PASS) +bench|fail run" $(BAD_HOME)/released_rtl.log
	tail -n 1 $(BAD_HOME)/released_rtl.log | grep -q "^SIGNOFF FAIL .*; failed: bench;"
	for run in $(BAD_PIXEL_RUNS); do \
	  grep -q "^ *fail run/test=$$run," $(BAD_HOME)/released_rtl.log \
	    || { echo "bad-bench-released: run $$run did not fail"; exit 1; }; \
	done
	test `grep -c "^ *fail run/" $(BAD_HOME)/released_rtl.log` -eq `echo $(BAD_PIXEL_RUNS) | wc -w`
	grep -q "^BENCH FAIL bad_first" $(BAD_SIGNOFF)_released_rtl/bench/run.test=resets,*.log
	@echo "bad-bench-released: the patched bench fails on release 1.4's RTL in $(BAD_PIXEL_RUNS)"

.PHONY: bad-function bad-bench-released

# ====================================================================
# Sign-off subsets
# ====================================================================

# The ECO's constraints and taps on its routed DEF, and the routed
# checks with the frozen base and the goals
bad-early: $(BAD_RESULTS)/6_final.odb
	signoff run $(BAD_CONFIG) --early $(BAD_RESULTS)/6_final.def -j $(SIGNOFF_CORES) --out $(BAD_SIGNOFF)_early

bad-routed: $(BAD_RESULTS)/6_final.odb
	signoff run $(BAD_CONFIG) --only $(ROUTED_CHECKS),frozen -j $(SIGNOFF_CORES) --out $(BAD_SIGNOFF)_routed

.PHONY: bad-early bad-routed

# ====================================================================
# Releases unchanged
# ====================================================================

# The routed DEF and netlist of release 1.5, as run bad_pixel_01 and a
# clean checkout of its commit built them
check-release-1-5: $(BAD_RESULTS)/6_final.odb
	cd $(BAD_RESULTS) && sha256sum --strict -c $(DESIGN_HOME)/eco/release_1_5.sha256

# The ECO must leave releases 1.0 to 1.4 as they were built
bad-check-release: $(BAD_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-release check-release-1-1 check-release-1-2 check-release-1-3 check-release-1-4

.PHONY: check-release-1-5 bad-check-release

# ====================================================================
# Sign-off of release 1.5
# ====================================================================

# Latency by pitch of the ECO's bench, from a whole sign-off run
bad-latency-table: $(BAD_DESIGN)
	python3 -B $(BAD_SRC)/tests/latency_table.py $(BAD_SIGNOFF) --design $(BAD_DESIGN) --root . \
	  -o runs/latency_by_pitch_$(BAD).rst

signoff-bad: bad-cases bad-model-test bad-bench-released bad-synth bad-layout bad-check-def bad-check-def-negative bad-fanout-negative \
             bad-check-goals bad-check-routed bad-check-negative bad-check-clocks bad-views bad-same-lef bad-check-views \
             bad-check-views-negative bad-compare-lib bad-compare-lib-negative bad-check-netlists bad-check-scan-sim \
             bad-check-scan-sim-negative bad-x-sim bad-equiv bad-check-gds bad-check-gds-negative bad-check-spare-table \
             bad-check-release check-release-1-5
	signoff run $(BAD_CONFIG) -j $(SIGNOFF_CORES) --out $(BAD_SIGNOFF)

.PHONY: bad-latency-table signoff-bad
include eco/bad_pixel_picture.mk
