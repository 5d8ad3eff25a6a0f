# ====================================================================
# checks.mk
# Negative cases and spare table of the spare-cell base
# ====================================================================

# The placed-design check runs with the base's settings, as the base's
# own check does, on a layout named by CHECKED_DEF
SPARE_CHECK_SETTINGS = $(shell sed -n 's/^export \(CE_[A-Z_]*\) *= *\([^ ]*\)$$/\1=\2/p' flow/config_compact.mk flow/config_spare.mk)
SPARE_CHECK = $(MAKE) --no-print-directory check $(SPARE_CHECK_SETTINGS) CHECK_REGIONS=$(SPARE_RESULTS)/regions.txt

# ====================================================================
# Negative cases
# ====================================================================

# Each case breaks one item on a copy of SPARE_CHECK_DEF (flow/break_def.py)
# and must fail that item, name the fault in its log and leave every
# other item as the unbroken layout has it
SPARE_CHECK_DEF       ?= $(SPARE_RESULTS)/3_place.def
SPARE_CHECK_DIR       ?= $(SPARE_REPORTS)/check_negative
SPARE_NEGATIVE_ISLAND ?= 20
SPARE_NEGATIVE_INPUT  ?= hwdata[28]
SPARE_NEGATIVE_CELL   ?= cand_data[0]
SPARE_FIFO_CENTRE      = $(shell awk '$$1 == "fifo" { print ($$2 + $$4) / 2, ($$3 + $$5) / 2 }' $(SPARE_RESULTS)/regions.txt)

# The base's own placed DEF, written by the base's make
ifneq ($(COMPACT),$(SPARE))
$(SPARE_RESULTS)/3_place.def: FORCE
	$(SPARE_MAKE) $@
endif

# The unbroken layout's log, which must have run to its last line
$(SPARE_CHECK_DIR)/reference.log: $(SPARE_CHECK_DEF) flow/check_targets.tcl
	mkdir -p $(SPARE_CHECK_DIR)
	-$(SPARE_CHECK) CHECKED_DEF=$(SPARE_CHECK_DEF) CHECK_LOG=$@.new \
	  CE_PIN_DISTANCE_TABLE=$(SPARE_CHECK_DIR)/reference_pin_distances.txt > /dev/null 2>&1
	grep -qE "^[0-9]+ failed$$" $@.new || { tail -5 $@.new; exit 1; }
	mv $@.new $@

# Case name, items that must fail, text of the fault in the log, break
# case with its arguments (none for the unbroken layout), and settings
SPARE_SPACE := $(subst ,, )

define spare_negative
spare-check-negative-$(1): $(SPARE_CHECK_DIR)/reference.log
	$(if $(4),python3 flow/break_def.py $(SPARE_CHECK_DEF) $(SPARE_CHECK_DIR)/$(1).def $(4))
	-$(SPARE_CHECK) CHECKED_DEF=$(if $(4),$(SPARE_CHECK_DIR)/$(1).def,$(SPARE_CHECK_DEF)) CHECK_LOG=$(SPARE_CHECK_DIR)/$(1).log $(5) \
	  CE_PIN_DISTANCE_TABLE=$(SPARE_CHECK_DIR)/$(1)_pin_distances.txt > /dev/null 2>&1
	@cd $(SPARE_CHECK_DIR) && grep -qE "^[0-9]+ failed$$$$" $(1).log || { echo "$(1): the check did not run to its end"; exit 1; }
	@cd $(SPARE_CHECK_DIR) && for item in $(2); do \
	  grep -q "^FAIL $$$$item " $(1).log || { echo "$(1): $$$$item did not fail"; exit 1; }; done
	@cd $(SPARE_CHECK_DIR) && grep -qF -- '$(3)' $(1).log || { echo "$(1): no '$(3)' in $(1).log"; exit 1; }
	@cd $(SPARE_CHECK_DIR) && ! grep -qF -- '$(3)' reference.log || { echo "$(1): the unbroken layout already shows '$(3)'"; exit 1; }
	@cd $(SPARE_CHECK_DIR) && for log in reference $(1); do \
	  awk -v skip="$(2)" 'BEGIN { split(skip, names, " "); for (n in names) failing[names[n]] = 1 } \
	    /^(PASS|FAIL) / && !($$$$2 in failing) { print $$$$1, $$$$2 }' $$$$log.log > $(1).$$$$log.verdicts; done; \
	  diff $(1).reference.verdicts $(1).$(1).verdicts || { echo "$(1): other items changed"; exit 1; }
	@grep -E "^FAIL ($(subst $(SPARE_SPACE),|,$(strip $(2)))) " $(SPARE_CHECK_DIR)/$(1).log | cut -c1-240
	@echo "spare-check-negative-$(1): $(2) failed, as expected"
.PHONY: spare-check-negative-$(1)
endef

# The density case states a ceiling that the unbroken layout exceeds. A
# spare flop put on a chain takes its scan input off the tie net and
# drives the next link, so that case fails the tie and clock items too.
SPARE_NEGATIVE_CASES = pin-nets pin-distance south-density spare-islands spare-ties spare-clocks spare-keep-outs spare-reach chains

$(eval $(call spare_negative,pin-nets,pin-nets,pin-nets: $(SPARE_NEGATIVE_INPUT) holds,extra-load '$(SPARE_NEGATIVE_INPUT)'))
$(eval $(call spare_negative,pin-distance,pin-distance,pin-distance: $(SPARE_NEGATIVE_CELL) ,move-pin-cell '$(SPARE_NEGATIVE_CELL)' 100))
$(eval $(call spare_negative,south-density,south-density,FAIL south-density,,CE_SOUTH_PIN_DENSITY_MAX=0.01))
$(eval $(call spare_negative,spare-islands,spare-islands,spare-islands: island $(SPARE_NEGATIVE_ISLAND) has 0 mux,remove-cell spare_$(SPARE_NEGATIVE_ISLAND)_mux_0))
$(eval $(call spare_negative,spare-ties,spare-ties,has 9 pins,overload-tie $(SPARE_NEGATIVE_ISLAND)))
$(eval $(call spare_negative,spare-clocks,spare-clocks,spare-clocks: spare_$(SPARE_NEGATIVE_ISLAND)_flop_0/CLK,tie-clock $(SPARE_NEGATIVE_ISLAND)))
$(eval $(call spare_negative,spare-keep-outs,spare-keep-outs,spare-keep-outs: spare_$(SPARE_NEGATIVE_ISLAND)_inv_0 in fifo,move-to spare_$(SPARE_NEGATIVE_ISLAND)_inv_0 $$(SPARE_FIFO_CENTRE)))
$(eval $(call spare_negative,spare-reach,spare-reach,FAIL spare-reach,move-islands $(SPARE_NEGATIVE_ISLAND) 250))
$(eval $(call spare_negative,chains,chains spare-ties spare-clocks,takes the spare flop spare_$(SPARE_NEGATIVE_ISLAND)_flop_0,splice-spare $(SPARE_NEGATIVE_ISLAND)))

spare-check-negative: $(addprefix spare-check-negative-,$(SPARE_NEGATIVE_CASES))
	@echo "spare-check-negative: every case failed its item, as expected"

.PHONY: spare-check-negative

# ====================================================================
# Spare table
# ====================================================================

# Each island's place, cells by kind and clock nets, from the routed
# layout (doc/spares_base.rst). The check fails if the committed table
# is not the one that the routed layout gives.
SPARE_TABLE_DEF ?= $(SPARE_RESULTS)/6_final.def

spare-table:
	python3 flow/spare_table.py $(SPARE_TABLE_DEF) -o doc/spares_base.rst

spare-check-table:
	mkdir -p $(SPARE_REPORTS)
	python3 flow/spare_table.py $(SPARE_TABLE_DEF) -o $(SPARE_REPORTS)/spares_base.rst
	cmp $(SPARE_REPORTS)/spares_base.rst doc/spares_base.rst
	@echo "spare-check-table: doc/spares_base.rst is the routed layout's"

.PHONY: spare-table spare-check-table
