# ====================================================================
# eco.mk
# Functional ECO of release 1.1 on the released layout
# ====================================================================

# Threshold 255 masks its position. The released sources stay as they
# are, so that make still rebuilds the 1.0 database. The change is one
# patch, applied to a copy under build/, and the layout change is a
# script on the released routed database.

ECO         = care_mask
ECO_PATCH   = eco/$(ECO).patch
ECO_HOME    = $(DESIGN_HOME)/build/$(ECO)
ECO_SRC     = $(ECO_HOME)/src
ECO_DESIGN  = $(ECO_HOME)/design.json
ECO_SYNTH   = $(ECO_HOME)/synth
ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO)
ECO_LOGS    = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO)
ECO_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO)
ECO_VIEWS   = $(ECO_HOME)/views

ECO_RTL_FILES   := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_HOME)/design.json"))["files"]))'))
RELEASED_SOURCES = design.json $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | sort)

# Registers whose fan-in the ECO replaces
ECO_REGISTERS = u_defect_compare.hit[*]

# The kit's Liberty fanout limit, and the buffer that keeps a cone edge
# net within it (flow/eco_care_mask.tcl)
export CE_ECO_MAX_FANOUT = 8
export CE_ECO_BUFFER     = sg13g2_buf_2

ECO_CONFIG = signoff/compare_engine_$(ECO).toml

# ====================================================================
# Patched copy
# ====================================================================

$(HASHES)/eco_source.sha: FORCE
	$(call content_hash,$(RELEASED_SOURCES) $(ECO_PATCH) eco/design_json.py)

$(ECO_DESIGN): $(HASHES)/eco_source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(RELEASED_SOURCES) | tar -xf - -C $(ECO_SRC)
	cd $(ECO_SRC) && patch -p1 -s --forward --no-backup-if-mismatch < $(DESIGN_HOME)/$(ECO_PATCH)
	python3 -B eco/design_json.py $(ECO_SRC)/design.json build/$(ECO)/src > $@.new
	mv $@.new $@

# The patch carries its case files with their generator, and they must
# be what that generator writes
eco-cases: $(ECO_DESIGN)
	rm -rf $(ECO_HOME)/cases
	python3 -B $(ECO_SRC)/tests/cases/gen_cases.py --out $(ECO_HOME)/cases > $(ECO_HOME)/cases.log
	cd $(ECO_SRC)/tests/cases && ls *.cfg *.in *.rec > $(ECO_HOME)/cases.patched
	cd $(ECO_HOME)/cases && ls > $(ECO_HOME)/cases.generated
	diff $(ECO_HOME)/cases.patched $(ECO_HOME)/cases.generated
	for file in $$(cat $(ECO_HOME)/cases.generated); do \
	  cmp $(ECO_HOME)/cases/$$file $(ECO_SRC)/tests/cases/$$file || exit 1; \
	done
	@echo "eco-cases: the patched cases are the generator's"

eco-model-test: $(ECO_DESIGN)
	cd $(ECO_SRC) && python3 -B -m pytest -q -p no:cacheprovider model/test_compare_model.py

# ====================================================================
# Synthesis of the patched RTL
# ====================================================================

$(HASHES)/eco_synth.sha: FORCE | $(ECO_DESIGN)
	$(call content_hash,$(ECO_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/flow.mk flow/config.mk,TAPS=$(TAPS))

$(ECO_SYNTH)/$(DESIGN_NAME).v: $(HASHES)/eco_synth.sha
	$(call run_synthesis,$(ECO_SYNTH),$(ECO_RTL_FILES))

# ====================================================================
# ECO on the released routed database
# ====================================================================

# The new logic: the fan-in of the ECO registers in the patched netlist
$(ECO_HOME)/cone.tcl: $(ECO_SYNTH)/$(DESIGN_NAME).v flow/eco_cone.py
	python3 -B flow/eco_cone.py --netlist $< --liberty $(SLOW_LIB_FILES) \
	  --registers '$(ECO_REGISTERS)' --output $@ > $(ECO_HOME)/cone.log
	cat $(ECO_HOME)/cone.log

$(HASHES)/eco_layout.sha: FORCE | $(RESULTS)/6_final.odb $(ECO_HOME)/cone.tcl
	$(call content_hash,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_HOME)/cone.tcl \
	  flow/eco_$(ECO).tcl flow/config.mk $(wildcard constraints/*.sdc),$(CE_ECO_MAX_FANOUT) $(CE_ECO_BUFFER))

$(ECO_RESULTS)/6_final.odb: $(HASHES)/eco_layout.sha
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	ECO_BASE=$(RESULTS)/6_final.odb ECO_CONE=$(ECO_HOME)/cone.tcl ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_SPEF=$(ECO_RESULTS)/6_0_eco.spef ECO_RECORD=$(ECO_REPORTS)/eco_changes.tsv \
	  REPORTS_DIR=$(ECO_REPORTS) PLATFORM_DIR=$(KIT_DIR) \
	  $(LAYOUT_RUN) flow/eco_$(ECO).tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep -E "^(ECO|Slack)" -A2 $(ECO_LOGS)/6_0_eco.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.odb $@

eco-layout: $(ECO_RESULTS)/6_final.odb

.PHONY: eco-cases eco-model-test eco-layout

# ====================================================================
# Release 1.0 unchanged
# ====================================================================

# The routed DEF and netlist of release 1.0, as a clean checkout of its
# commit built them (sha256sum of 6_final.def and 6_final.v). Nothing
# above may change them.
check-release eco-check-release: $(RESULTS)/6_final.v
	cd $(RESULTS) && sha256sum --strict -c $(DESIGN_HOME)/eco/release_1_0.sha256

# eco-check-release repeats the check once the ECO's targets have run

# The routed DEF and netlist of release 1.1, as run eco_01 and a clean
# checkout of its commit built them
check-release-1-1: $(ECO_RESULTS)/6_final.odb
	cd $(ECO_RESULTS) && sha256sum --strict -c $(DESIGN_HOME)/eco/release_1_1.sha256

# ====================================================================
# Checks and views of the ECO layout
# ====================================================================

ECO_FINAL = FINAL=$(ECO_RESULTS) FINAL_SYNTH=$(ECO_SYNTH)/$(DESIGN_NAME).v NETLIST=$(ECO_RESULTS)/6_final.v \
            VIEWS=$(ECO_VIEWS) VIEWS_COMMITTED=views/$(ECO) GATES_DIR=$(ECO_HOME)/gates \
            EQUIV_DIR=$(ECO_HOME)/equiv EQUIV_RTL_FILES="$(ECO_RTL_FILES)" \
            CLOCKS_LOG=$(ECO_REPORTS)/check_clocks.log STALE_DIR=$(ECO_REPORTS)/stale

eco-equiv eco-scan-sim eco-x-sim eco-views eco-check-views eco-check-netlists eco-check-clocks: eco-%: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $* $(ECO_FINAL)

# Pins and outline are frozen, so the abstract is release 1.0's
eco-same-lef: eco-views
	cmp views/$(DESIGN_NAME).lef $(ECO_VIEWS)/$(DESIGN_NAME).lef
	@echo "eco-same-lef: the ECO's LEF equals release 1.0's"

# Patch, synthesis, ECO stage, GDS and views from a clean build
eco: eco-cases eco-model-test eco-layout eco-views

.PHONY: check-release eco-check-release check-release-1-1 eco eco-same-lef eco-equiv eco-scan-sim eco-x-sim eco-views eco-check-views eco-check-netlists eco-check-clocks

# ====================================================================
# Bench, mutants and coverage of the patched RTL
# ====================================================================

ECO_RELEASED_DESIGN = $(ECO_HOME)/design_released_rtl.json
ECO_SIGNOFF         = build/signoff/$(ECO)

$(ECO_RELEASED_DESIGN): $(ECO_DESIGN)
	python3 -B eco/design_json.py $(ECO_SRC)/design.json build/$(ECO)/src --released-rtl > $@.new
	mv $@.new $@

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out $(ECO_SIGNOFF)_function

# The patched bench on the released RTL must fail in exactly the runs
# that hold the masked cases, and on a masked case
ECO_MASK_RUNS = pitches bubbles random

eco-bench-released: $(ECO_RELEASED_DESIGN)
	-signoff run $(ECO_CONFIG) --only bench -D design=build/$(ECO)/design_released_rtl.json \
	  -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF)_released_rtl > $(ECO_HOME)/released_rtl.log 2>&1
	grep -E "^(FAIL|PASS) +bench|fail run" $(ECO_HOME)/released_rtl.log
	tail -n 1 $(ECO_HOME)/released_rtl.log | grep -q "^SIGNOFF FAIL .*; failed: bench;"
	for run in $(ECO_MASK_RUNS); do \
	  grep -q "^BENCH FAIL mask_" $(ECO_SIGNOFF)_released_rtl/bench/run.test=$$run,*.log \
	    || { echo "eco-bench-released: run $$run did not fail on a masked case"; exit 1; }; \
	done
	test `grep -c "^ *fail run/" $(ECO_HOME)/released_rtl.log` -eq `echo $(ECO_MASK_RUNS) | wc -w`
	@echo "eco-bench-released: the patched bench fails on the released RTL in $(ECO_MASK_RUNS)"

.PHONY: eco-function eco-bench-released

# ====================================================================
# Picture of the ECO's changes
# ====================================================================

ECO_PICTURE     ?= $(ECO_HOME)/pictures/eco_$(ECO).png
ECO_PICTURE_RUN ?= the ECO stage

eco-picture: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(dir $(ECO_PICTURE))
	$(PYTHON_KLAYOUT) flow/eco_picture.py --base $(RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	  --changes $(ECO_REPORTS)/eco_changes.tsv --lefs "$(CHECK_LEFS)" \
	  --title "Release 1.1 ECO ($(ECO)) on the release 1.0 layout, $(ECO_PICTURE_RUN)" --output $(ECO_PICTURE)

.PHONY: eco-picture

# ====================================================================
# Latency by pitch of the ECO's bench
# ====================================================================

# The patched copy's table script reads the patched design and cases
eco-latency-table: $(ECO_DESIGN)
	python3 -B $(ECO_SRC)/tests/latency_table.py $(ECO_SIGNOFF) --design $(ECO_DESIGN) --root . \
	  -o runs/latency_by_pitch_1_1.rst

.PHONY: eco-latency-table
