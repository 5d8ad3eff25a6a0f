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

# After routing, setup is repaired to this margin on the extracted
# parasitics and cells on paths with more slack are downsized to it,
# and hold repair then keeps LP_HOLD_SETUP_MARGIN (flow/eco_hold.tcl).
# Sign-off's maximum RC reads about 0.125 ns less than the nominal
# extraction: with 0.25 and no margin in hold repair, run low_power_02
# ended at +0.211 ns nominal and +0.086 ns at sign-off, below the
# specification's +0.10 ns.
LP_SETUP_MARGIN      ?= 0.40
LP_HOLD_SETUP_MARGIN ?= 0.20
LP_RECOVER_POWER     ?= 100

# The flow's constraints relax the reset input's paths, which in shift
# mode are single-cycle hold paths into the reset synchronizers (run
# lp_01: rst_pix_n to u_clear_pix missed hold by 2 ps at the fast
# corner). A second hold repair with the shift constraints follows.
LP_SHIFT_SDC         = $(DESIGN_HOME)/constraints/shift.sdc
LP_SHIFT_HOLD_MARGIN = 0.02

LP_MAKE = $(MAKE) --no-print-directory COMPACT=$(LP) COMPACT_FLOW_CONFIG=$(LP_FLOW_CONFIG) \
          COMPACT_EXTRA_CONFIGS="flow/config_spare.mk $(LP_FLOW_CONFIG)" \
          COMPACT_EXTRA_PLACE_INPUTS="$(SPARE_PLACE_SCRIPTS)" SCAN_SPARES='spare_*_flop_*' \
          COMPACT_RTL_FILES="$(LP_RTL_FILES)" COMPACT_DESIGN=$(LP_DESIGN) \
          COMPACT_ECO_SETUP_MARGIN=$(LP_SETUP_MARGIN) COMPACT_ECO_RECOVER_POWER=$(LP_RECOVER_POWER) \
          COMPACT_ECO_HOLD_SETUP_MARGIN=$(LP_HOLD_SETUP_MARGIN) \
          COMPACT_ECO_SHIFT_SDC=$(LP_SHIFT_SDC) COMPACT_ECO_SHIFT_HOLD_MARGIN=$(LP_SHIFT_HOLD_MARGIN)

LP_STEPS = synth floorplan place cts route final timing grt classes congestion check equiv scan-sim x-sim \
           early power-sources

$(addprefix lp-,$(LP_STEPS)): lp-%: $(LP_DESIGN)
	$(LP_MAKE) compact-$*

.PHONY: $(addprefix lp-,$(LP_STEPS))

# The routed subset of sign-off with the frozen boundary and the power
# run, since the respin's goals hold power_mw and workload_ns
lp-routed: lp-final
	signoff run $(LP_CONFIG) --only $(ROUTED_CHECKS),frozen,power -j $(SIGNOFF_CORES) --out build/signoff/$(LP)_routed

.PHONY: lp-routed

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
lp-check-floorplan-negative: compact-final
	! python3 flow/compare_floorplan.py $(SPARE_RESULTS)/6_final.def \
	  $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/compact/6_final.def > $(LP_REPORTS)/floorplan_negative.log
	grep -E "^FAIL (pin-cells|spare-cells) " $(LP_REPORTS)/floorplan_negative.log
	@echo "lp-check-floorplan-negative: release 1.3's DEF failed, as expected"

.PHONY: lp-check-floorplan lp-check-floorplan-negative

# ====================================================================
# Checks of the respin's layout
# ====================================================================

LP_FINAL = FINAL=$(LP_RESULTS) FINAL_SYNTH=$(LP_SYNTH)/$(DESIGN_NAME).v NETLIST=$(LP_RESULTS)/6_final.v \
           VIEWS=$(LP_VIEWS) VIEWS_COMMITTED=views/$(LP) GATES_DIR=$(LP_HOME)/gates \
           EQUIV_DIR=$(LP_HOME)/equiv EQUIV_RTL_FILES="$(LP_RTL_FILES)" \
           CLOCKS_LOG=$(LP_REPORTS)/check_clocks.log STALE_DIR=$(LP_REPORTS)/stale

# The placed-design check runs with the base's settings and the
# respin's own (flow/config_low_power.mk), on the placed and on the
# routed DEF; on the routed one the items that judge the placement are
# left out, as for the base
LP_CHECK_SETTINGS = $(shell sed -n 's/^export \(CE_[A-Z_]*\) *= *\([^ $$]*\)$$/\1=\2/p' flow/config_compact.mk \
                    flow/config_spare.mk $(LP_FLOW_CONFIG))
LP_CHECK = $(MAKE) --no-print-directory check $(LP_FINAL) $(LP_CHECK_SETTINGS) CHECK_REGIONS=$(LP_RESULTS)/regions.txt

lp-check-placed: lp-defs
	$(LP_CHECK) CHECKED_DEF=$(LP_RESULTS)/3_place.def CHECK_LOG=$(LP_REPORTS)/check_targets.log

lp-check-routed: lp-defs
	$(LP_CHECK) CHECKED_DEF=$(LP_RESULTS)/6_final.def CHECK_LOG=$(LP_REPORTS)/check_targets_routed.log \
	  CHECK_ONLY="$(SPARE_ROUTED_ITEMS)"

# Insertion and skew over every register, gated ones included, on the
# database read from the hand-off DEF
lp-check-clocks: lp-final
	$(MAKE) --no-print-directory check-clocks $(LP_FINAL) CLOCKS_DEF=$(LP_RESULTS)/6_final.def

lp-check-netlists: lp-final lp-synth
	$(MAKE) --no-print-directory check-netlists $(LP_FINAL) \
	  VIEW_LIB_ENDS="$(foreach mode,func shift,_$(mode)_slow.lib _$(mode)_fast.lib)"

.PHONY: lp-check-placed lp-check-routed lp-check-clocks lp-check-netlists

# ====================================================================
# Hand-off views
# ====================================================================

# GDS, LEF, netlist, SPEF and SDC as for the base, and Liberty by mode
# and corner with every reset arc, as release 1.5 writes them
lp-views: lp-final
	mkdir -p $(LP_VIEWS)
	$(MAKE) --no-print-directory views $(LP_FINAL)
	rm -f $(addprefix $(LP_VIEWS)/$(DESIGN_NAME)_,slow.lib fast.lib)
	$(MAKE) --no-print-directory bad-views-liberty $(LP_FINAL) BAD_VIEW_TARGET=lp-views

lp-check-views lp-check-views-negative: lp-%: lp-final
	$(MAKE) --no-print-directory bad-$*-by-mode $(LP_FINAL) BAD_VIEW_TARGET=lp-views

# The abstract equals release 1.5's but for antenna figures, which are
# listed (lef_antenna.txt)
LP_LEF_BODY = grep -vE "^ *ANTENNA"

lp-same-lef: lp-views
	mkdir -p $(LP_REPORTS)
	$(LP_LEF_BODY) views/$(BAD)/$(DESIGN_NAME).lef > $(LP_REPORTS)/lef_released.txt
	$(LP_LEF_BODY) $(LP_VIEWS)/$(DESIGN_NAME).lef > $(LP_REPORTS)/lef_built.txt
	diff $(LP_REPORTS)/lef_released.txt $(LP_REPORTS)/lef_built.txt
	grep -E "^ *(PIN|ANTENNA)" views/$(BAD)/$(DESIGN_NAME).lef > $(LP_REPORTS)/lef_released_antenna.txt
	grep -E "^ *(PIN|ANTENNA)" $(LP_VIEWS)/$(DESIGN_NAME).lef > $(LP_REPORTS)/lef_built_antenna.txt
	diff $(LP_REPORTS)/lef_released_antenna.txt $(LP_REPORTS)/lef_built_antenna.txt > $(LP_REPORTS)/lef_antenna.txt || true
	@echo "lp-same-lef: the respin's LEF equals release 1.5's but for $$(grep -c '^>' $(LP_REPORTS)/lef_antenna.txt) changed antenna lines ($(LP_REPORTS)/lef_antenna.txt)"

# A LEF with one pin shape moved must fail the compare
lp-same-lef-negative: lp-views
	mkdir -p $(LP_REPORTS)
	sed '0,/^ *RECT /s/RECT [0-9.]*/RECT 0.001/' $(LP_VIEWS)/$(DESIGN_NAME).lef | $(LP_LEF_BODY) > $(LP_REPORTS)/lef_moved_pin.txt
	$(LP_LEF_BODY) views/$(BAD)/$(DESIGN_NAME).lef > $(LP_REPORTS)/lef_released.txt
	! diff $(LP_REPORTS)/lef_released.txt $(LP_REPORTS)/lef_moved_pin.txt > /dev/null
	@echo "lp-same-lef-negative: a LEF with a moved pin shape differs, as expected"

lp: lp-views

.PHONY: lp lp-views lp-check-views lp-check-views-negative lp-same-lef lp-same-lef-negative

# ====================================================================
# Sign-off of release 1.6
# ====================================================================

# Latency by pitch of the respin's bench, from a whole sign-off run
lp-latency-table: $(LP_DESIGN)
	python3 -B $(LP_SRC)/tests/latency_table.py $(LP_SIGNOFF) --design $(LP_DESIGN) --root . \
	  -o runs/latency_by_pitch_$(LP).rst

# The respin must leave releases 1.0 to 1.5 as they were built
lp-check-release: lp-final
	$(MAKE) --no-print-directory check-release check-release-1-1 check-release-1-2 check-release-1-3 \
	  check-release-1-4 check-release-1-5

# Release 1.6's routed DEF and netlist, as run low_power_03 and the
# release build gave them (written from the working build of that run)
check-release-1-6: lp-final
	cd $(LP_RESULTS) && sha256sum --strict -c $(DESIGN_HOME)/lowpower/release_1_6.sha256

.PHONY: check-release-1-6

signoff-lp: lp-final lp-check-floorplan lp-check-floorplan-negative lp-check-placed lp-check-routed lp-check-clocks \
            lp-views lp-check-views lp-check-views-negative lp-same-lef lp-same-lef-negative lp-check-netlists \
            lp-scan-sim lp-x-sim lp-equiv lp-assert-sim lp-assert-sim-negative lp-phases-respin lp-tree-counts \
            lp-tree-counts-negative lp-check-release
	signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) --out $(LP_SIGNOFF)

.PHONY: lp-latency-table lp-check-release signoff-lp
