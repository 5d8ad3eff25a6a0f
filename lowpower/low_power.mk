# ====================================================================
# low_power.mk
# Low-power respin of release 1.5 (release 1.6)
# ====================================================================

# Release 1.6 is release 1.5's function laid out anew, from synthesis
# on: the released RTL with the mask patch, the bad-pixel patch and the
# clock-gating patch, in release 1.4's floorplan (outline, macros, pin
# cells, spare islands, supply grid). Each LP-STEP target runs the
# derivative's compact-STEP for the respin.

LP          = low_power
LP_PATCH    = eco/$(LP).patch
LP_HOME     = $(DESIGN_HOME)/build/$(LP)
LP_SRC      = $(LP_HOME)/src
LP_DESIGN   = $(LP_HOME)/design.json
LP_SYNTH    = $(LP_HOME)/synth
LP_VIEWS    = $(LP_HOME)/views
LP_RESULTS  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(LP)
LP_LOGS     = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(LP)
LP_REPORTS  = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(LP)
LP_CONFIG   = signoff/compare_engine_$(LP).toml
LP_SIGNOFF  = build/signoff/$(LP)

LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_HOME)/design.json"))["files"]))'))

# ====================================================================
# Patched copy
# ====================================================================

$(HASHES)/$(LP)_source.sha: FORCE
	$(call content_hash,$(RELEASED_SOURCES) $(ECO_PATCH) $(BAD_PATCH) $(LP_PATCH) eco/design_json.py)

$(LP_DESIGN): $(HASHES)/$(LP)_source.sha
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	tar -cf - $(RELEASED_SOURCES) | tar -xf - -C $(LP_SRC)
	cd $(LP_SRC) && for patch in $(ECO_PATCH) $(BAD_PATCH) $(LP_PATCH); do \
	  patch -p1 -s --forward --no-backup-if-mismatch < $(DESIGN_HOME)/$$patch || exit 1; \
	done
	python3 -B eco/design_json.py $(LP_SRC)/design.json build/$(LP)/src > $@.new
	mv $@.new $@

lp-copy: $(LP_DESIGN)

.PHONY: lp-copy

# ====================================================================
# Layout
# ====================================================================

LP_FLOW_CONFIG ?= flow/config_low_power.mk
LP_MAKE = $(MAKE) --no-print-directory COMPACT=$(LP) COMPACT_FLOW_CONFIG=$(LP_FLOW_CONFIG) \
          COMPACT_EXTRA_CONFIGS="flow/config_spare.mk $(LP_FLOW_CONFIG)" \
          COMPACT_EXTRA_PLACE_INPUTS="$(SPARE_PLACE_SCRIPTS)" SCAN_SPARES='spare_*_flop_*' \
          COMPACT_RTL_FILES="$(LP_RTL_FILES)" COMPACT_DESIGN=$(LP_DESIGN)

LP_STEPS = synth floorplan place cts route final timing grt classes congestion check equiv scan-sim x-sim \
           early routed power-sources

$(addprefix lp-,$(LP_STEPS)): lp-%: $(LP_DESIGN)
	$(LP_MAKE) compact-$*

.PHONY: $(addprefix lp-,$(LP_STEPS))

lp-defs: $(LP_DESIGN)
	$(LP_MAKE) $(LP_RESULTS)/3_place.def $(LP_RESULTS)/6_final.odb

.PHONY: lp-defs

# ====================================================================
# Release 1.4's floorplan
# ====================================================================

# Die, rows, macros, pin cells, spare islands and the supply grid of
# the placed and of the routed respin must be release 1.4's
lp-check-floorplan: $(LP_DESIGN)
	$(LP_MAKE) $(LP_RESULTS)/3_place.def
	python3 flow/compare_floorplan.py $(SPARE_RESULTS)/6_final.def $(LP_RESULTS)/3_place.def
	$(if $(wildcard $(LP_RESULTS)/6_final.def),python3 flow/compare_floorplan.py $(SPARE_RESULTS)/6_final.def $(LP_RESULTS)/6_final.def)

# Release 1.3's routed DEF has neither pin cells nor spare islands
lp-check-floorplan-negative:
	! python3 flow/compare_floorplan.py $(SPARE_RESULTS)/6_final.def \
	  $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/compact/6_final.def > $(LP_REPORTS)/floorplan_negative.log
	grep -E "^FAIL (pin-cells|spare-cells) " $(LP_REPORTS)/floorplan_negative.log
	@echo "lp-check-floorplan-negative: release 1.3's DEF failed, as expected"

.PHONY: lp-check-floorplan lp-check-floorplan-negative
