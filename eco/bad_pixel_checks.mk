# ====================================================================
# bad_pixel_checks.mk
# Project checks of the metal-only ECO of release 1.5
# ====================================================================

# The ECO's routed DEF, netlist, GDS and change list are BAD_CHECK_DEF,
# BAD_CHECK_NETLIST, BAD_CHECK_GDS and BAD_CHECK_CELLS (eco/bad_pixel.mk).

# Netlist of a DEF without its fill and decap cells, as the flow writes
# the routed netlist. $(1) DEF, $(2) netlist.
define bad_netlist
	printf '%s\n' 'foreach lef {$(CHECK_LEFS)} { read_lef $$lef }' 'read_def $(1)' 'set physical {}' \
	  'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] { if {[regexp {^sg13g2_(fill|decap)} [$$master getName]]} { lappend physical [$$master getName] } } }' \
	  'write_verilog -remove_cells $$physical $(2)' | $(LAYOUT_EXE) -no_init -threads 1 -exit /dev/stdin > $(2).log 2>&1
	grep -q "Finished DEF file" $(2).log && [ -s $(2) ] || { tail -5 $(2).log; exit 1; }
endef

# First listed flop and MUX2
BAD_LISTED_FLOP = $(shell awk -F'\t' '$$2 == "sg13g2_sdfrbp_1" { print $$1; exit }' $(BAD_CHECK_CELLS))
BAD_LISTED_MUX  = $(shell awk -F'\t' '$$2 == "sg13g2_mux2_1" { print $$1; exit }' $(BAD_CHECK_CELLS))

# ====================================================================
# Placed-design check of the routed ECO
# ====================================================================

# The spare items tell a used spare by its connections and hold the used
# ones to the change list, and the chain item counts the listed flops
# as scan flops and the others apart
BAD_ROUTED_ITEMS = $(SPARE_ROUTED_ITEMS) spare-use chains
BAD_CHECK_RUN    = $(SPARE_CHECK) CHECK_ONLY="$(BAD_ROUTED_ITEMS)"

bad-check-routed: $(BAD_CHECK_DEF) $(BAD_CHECK_CELLS)
	$(BAD_CHECK_RUN) CE_ECO_CELLS=$(BAD_CHECK_CELLS) CHECKED_DEF=$(BAD_CHECK_DEF) \
	  CHECK_LOG=$(BAD_REPORTS)/check_targets_routed.log
	grep -E "^(PASS|FAIL) (spare-use|spare-ties|spare-clocks|chains) " $(BAD_REPORTS)/check_targets_routed.log | cut -c1-240

.PHONY: bad-check-routed

# ====================================================================
# Negative cases of the placed-design check
# ====================================================================

# Each case breaks a copy of the ECO's layout or of release 1.4's routed
# layout (flow/break_def.py) and must fail its items, name the fault in
# its log and leave every other item as the unbroken layout has it.
# The routed base exceeds the placed ceiling of the south pin area after
# the tree and repair (0.809 against 0.78), so its runs are held to full
# rows, which only overlapping cells exceed.
BAD_CHECK_DIR          ?= $(BAD_REPORTS)/check_negative
BAD_ROUTED_DEF         ?= $(SPARE_RESULTS)/6_final.def
BAD_ROUTED_DENSITY_MAX ?= 1.00
BAD_ROUTED_SETTINGS    ?= CE_SOUTH_PIN_DENSITY_MAX=$(BAD_ROUTED_DENSITY_MAX)
BAD_NEGATIVE_ISLAND    ?= 30
BAD_NEGATIVE_CROWD     ?= 300

BAD_BASE_RUN = $(SPARE_CHECK) CHECK_ONLY="$(SPARE_ROUTED_ITEMS) south-density" $(BAD_ROUTED_SETTINGS)

# Unbroken layouts, run to their last line
$(BAD_CHECK_DIR)/eco_reference.log: $(BAD_CHECK_DEF) $(BAD_CHECK_CELLS) flow/check_targets.tcl
	mkdir -p $(BAD_CHECK_DIR)
	-$(BAD_CHECK_RUN) CE_ECO_CELLS=$(BAD_CHECK_CELLS) CHECKED_DEF=$(BAD_CHECK_DEF) CHECK_LOG=$@.new \
	  CE_PIN_DISTANCE_TABLE=$(BAD_CHECK_DIR)/eco_reference_pin_distances.txt > /dev/null 2>&1
	grep -qE "^[0-9]+ failed$$" $@.new || { tail -5 $@.new; exit 1; }
	mv $@.new $@

$(BAD_CHECK_DIR)/base_reference.log: $(BAD_ROUTED_DEF) flow/check_targets.tcl
	mkdir -p $(BAD_CHECK_DIR)
	-$(BAD_BASE_RUN) CHECKED_DEF=$(BAD_ROUTED_DEF) CHECK_LOG=$@.new \
	  CE_PIN_DISTANCE_TABLE=$(BAD_CHECK_DIR)/base_reference_pin_distances.txt > /dev/null 2>&1
	grep -qE "^[0-9]+ failed$$" $@.new || { tail -5 $@.new; exit 1; }
	mv $@.new $@

# A change list that also names a spare left on its ties
$(BAD_CHECK_DIR)/listed_unused.tsv: $(BAD_CHECK_CELLS)
	mkdir -p $(BAD_CHECK_DIR)
	awk -F'\t' -v OFS='\t' '{ print } NR == 2 { island = $$3 } \
	  END { print "spare_" island "_xor_0", "sg13g2_xor2_1", island, 0, "left on its ties" }' $< > $@

BAD_COMMA := ,
BAD_SPACE := $(subst ,, )

# Case name, items that must fail, text of the fault in the log, break
# case with its arguments (none for the unbroken layout), layout (eco or
# base) and, for the ECO, a change list other than its own
define bad_negative
bad-check-negative-$(1): $(BAD_CHECK_DIR)/$(5)_reference.log $(6)
	$(if $(4),python3 flow/break_def.py $(if $(filter eco,$(5)),$(BAD_CHECK_DEF),$(BAD_ROUTED_DEF)) $(BAD_CHECK_DIR)/$(1).def $(4))
	-$(if $(filter eco,$(5)),$(BAD_CHECK_RUN) CE_ECO_CELLS=$(or $(6),$(BAD_CHECK_CELLS)),$(BAD_BASE_RUN)) \
	  CHECKED_DEF=$(if $(4),$(BAD_CHECK_DIR)/$(1).def,$(if $(filter eco,$(5)),$(BAD_CHECK_DEF),$(BAD_ROUTED_DEF))) \
	  CHECK_LOG=$(BAD_CHECK_DIR)/$(1).log CE_PIN_DISTANCE_TABLE=$(BAD_CHECK_DIR)/$(1)_pin_distances.txt > /dev/null 2>&1
	@cd $(BAD_CHECK_DIR) && grep -qE "^[0-9]+ failed$$$$" $(1).log || { echo "$(1): the check did not run to its end"; exit 1; }
	@cd $(BAD_CHECK_DIR) && for item in $(2); do \
	  grep -q "^FAIL $$$$item " $(1).log || { echo "$(1): $$$$item did not fail"; exit 1; }; done
	@cd $(BAD_CHECK_DIR) && grep -qF -- '$(3)' $(1).log || { echo "$(1): no '$(3)' in $(1).log"; exit 1; }
	@cd $(BAD_CHECK_DIR) && ! grep -qF -- '$(3)' $(5)_reference.log || { echo "$(1): the unbroken layout already shows '$(3)'"; exit 1; }
	@cd $(BAD_CHECK_DIR) && for log in $(5)_reference $(1); do \
	  awk -v skip="$(2)" 'BEGIN { split(skip, names, " "); for (n in names) failing[names[n]] = 1 } \
	    /^(PASS|FAIL|SKIP) / && !($$$$2 in failing) { print $$$$1, $$$$2 }' $$$$log.log > $(1).$$$$log.verdicts; done; \
	  diff $(1).$(5)_reference.verdicts $(1).$(1).verdicts || { echo "$(1): other items changed"; exit 1; }
	@grep -E "^FAIL ($(subst $(BAD_SPACE),|,$(strip $(2)))) " $(BAD_CHECK_DIR)/$(1).log | cut -c1-240
	@rm -f $(BAD_CHECK_DIR)/$(1).def
	@echo "bad-check-negative-$(1): $(2) failed, as expected"
.PHONY: bad-check-negative-$(1)
endef

# Spare use: an unlisted spare with an input on a signal net, and a
# listed one left on its ties. Removing a used cell fails the island's
# count as well.
$(eval $(call bad_negative,use-unlisted,spare-use,spare_$(BAD_NEGATIVE_ISLAND)_inv_0 in use but not listed,use-spare spare_$(BAD_NEGATIVE_ISLAND)_inv_0,eco))
$(eval $(call bad_negative,listed-unused,spare-use,_xor_0 listed$(BAD_COMMA) but on its ties alone,,eco,$(BAD_CHECK_DIR)/listed_unused.tsv))
$(eval $(call bad_negative,used-removed,spare-islands spare-use,$$(BAD_LISTED_MUX) listed$(BAD_COMMA) but no island cell,remove-cell $$(BAD_LISTED_MUX),eco))

# Unused spares as in the base: a flop's reset on a tie-low, and a flop
# clocked by a tie net
$(eval $(call bad_negative,unused-reset,spare-ties,spare_$(BAD_NEGATIVE_ISLAND)_flop_1/RESET_B on spare_$(BAD_NEGATIVE_ISLAND)_tielo_,retie spare_$(BAD_NEGATIVE_ISLAND)_flop_1 RESET_B,eco))
$(eval $(call bad_negative,unused-clock,spare-clocks,spare_$(BAD_NEGATIVE_ISLAND)_flop_0/CLK on spare_$(BAD_NEGATIVE_ISLAND)_tielo_,tie-clock $(BAD_NEGATIVE_ISLAND),eco))

# Used flops: one on a gated branch, one taken off its chain, and an
# unused one put on a chain
$(eval $(call bad_negative,used-gated,spare-clocks,not an ungated clk_pix leaf,gate-clock $$(BAD_LISTED_FLOP),eco))
$(eval $(call bad_negative,used-unchained,chains,listed spare flop $$(BAD_LISTED_FLOP) is in no chain,unsplice $$(BAD_LISTED_FLOP),eco))
$(eval $(call bad_negative,unused-chained,chains spare-use,takes the spare flop spare_$(BAD_NEGATIVE_ISLAND)_flop_0,splice-nearest spare_$(BAD_NEGATIVE_ISLAND)_flop_0,eco))

# The base's routed items: a pin cell moved away with its wire, and
# cells crowded into the south pin area
$(eval $(call bad_negative,routed-pin-distance,pin-distance,pin-distance: $(SPARE_NEGATIVE_CELL) ,move-pin-cell '$(SPARE_NEGATIVE_CELL)' 100,base))
$(eval $(call bad_negative,routed-south-density,south-density,FAIL south-density,crowd-south $(BAD_NEGATIVE_CROWD),base))

BAD_NEGATIVE_CASES = use-unlisted listed-unused used-removed unused-reset unused-clock used-gated used-unchained \
                     unused-chained routed-pin-distance routed-south-density

bad-check-negative: $(addprefix bad-check-negative-,$(BAD_NEGATIVE_CASES))
	@echo "bad-check-negative: every case failed its items, as expected"

.PHONY: bad-check-negative

# ====================================================================
# Scan shift through every chain
# ====================================================================

# Listed spare flops in the chains, the others counted apart
BAD_GATES ?= $(BAD_REPORTS)/gates

bad-check-scan-sim: $(BAD_CHECK_NETLIST) $(BAD_CHECK_CELLS)
	$(MAKE) --no-print-directory scan-sim NETLIST=$(BAD_CHECK_NETLIST) GATES_DIR=$(BAD_GATES) \
	  SCAN_SPARES='spare_*_flop_*' SCAN_USED_SPARES=$(BAD_CHECK_CELLS)

# Two broken copies, each expected to fail: the listed flop taken off
# its chain, and an unused spare flop put on one
bad-check-scan-sim-negative: SCAN_SPARES = spare_*_flop_*
bad-check-scan-sim-negative: SCAN_USED_SPARES = $(BAD_CHECK_CELLS)
bad-check-scan-sim-negative: $(BAD_CHECK_DEF) $(BAD_CHECK_CELLS)
	mkdir -p $(BAD_GATES)/scan_unchained $(BAD_GATES)/scan_spare
	python3 flow/break_def.py $(BAD_CHECK_DEF) $(BAD_GATES)/scan_unchained/6_final.def unsplice $(BAD_LISTED_FLOP)
	$(call bad_netlist,$(BAD_GATES)/scan_unchained/6_final.def,$(BAD_GATES)/scan_unchained/6_final.v)
	rm $(BAD_GATES)/scan_unchained/6_final.def
	$(call scan_chains,$(BAD_GATES)/scan_unchained,$(BAD_GATES)/scan_unchained/6_final.v)
	$(call gates_sim,$(BAD_GATES)/scan_unchained,scan_shift_tb.sv,scan_shift_tb,$(BAD_GATES)/scan_unchained/6_final.v)
	$(call gates_fail,$(BAD_GATES)/scan_unchained,SCAN)
	python3 flow/break_def.py $(BAD_CHECK_DEF) $(BAD_GATES)/scan_spare/6_final.def splice-nearest spare_$(BAD_NEGATIVE_ISLAND)_flop_0
	$(call bad_netlist,$(BAD_GATES)/scan_spare/6_final.def,$(BAD_GATES)/scan_spare/6_final.v)
	rm $(BAD_GATES)/scan_spare/6_final.def
	$(call scan_chains,$(BAD_GATES)/scan_spare,$(BAD_GATES)/scan_spare/6_final.v)
	$(call gates_sim,$(BAD_GATES)/scan_spare,scan_shift_tb.sv,scan_shift_tb,$(BAD_GATES)/scan_spare/6_final.v)
	$(call gates_fail,$(BAD_GATES)/scan_spare,SCAN)
	@echo "bad-check-scan-sim-negative: the scan simulation failed on both broken copies, as expected"

.PHONY: bad-check-scan-sim bad-check-scan-sim-negative

# ====================================================================
# Masks that change
# ====================================================================

# Layer-by-layer compare of the ECO's GDS with release 1.4's, which must
# leave every layer below Metal1 and every cell placement as they were.
# The table of changed layers goes to the integration notes.
BAD_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
BAD_BASE_GDS       ?= $(SPARE_RESULTS)/6_final.gds
BAD_GDS_DIR        ?= $(BAD_REPORTS)/gds
BAD_COMPARE_GDS     = $(BAD_KLAYOUT_PYTHON) flow/compare_gds.py $(BAD_BASE_GDS)

bad-check-gds: $(BAD_CHECK_GDS)
	mkdir -p $(BAD_GDS_DIR)
	$(BAD_COMPARE_GDS) $(BAD_CHECK_GDS) --rst $(BAD_REPORTS)/masks.rst --old-label "release 1.4" --new-label "release 1.5" \
	  > $(BAD_GDS_DIR)/compare.log 2>&1 || { cat $(BAD_GDS_DIR)/compare.log; exit 1; }
	cat $(BAD_GDS_DIR)/compare.log

# Release 1.4's GDS against itself changes nothing, a copy with one
# Metal2 wire moved changes Metal2 alone and passes, and a copy with one
# cell moved fails on its front-end layers and placement (status 1, not
# 2 for a compare that could not run)
bad-check-gds-negative: $(BAD_BASE_GDS)
	mkdir -p $(BAD_GDS_DIR)
	$(BAD_COMPARE_GDS) $(BAD_BASE_GDS) > $(BAD_GDS_DIR)/same.log 2>&1; echo $$? > $(BAD_GDS_DIR)/same.status
	grep -qx "changed layers: " $(BAD_GDS_DIR)/same.log && [ "`cat $(BAD_GDS_DIR)/same.status`" = 0 ] \
	  || { cat $(BAD_GDS_DIR)/same.log; echo "bad-check-gds-negative: release 1.4 differs from itself"; exit 1; }
	$(BAD_KLAYOUT_PYTHON) flow/break_def.py $(BAD_BASE_GDS) $(BAD_GDS_DIR)/metal2.gds move-shape 10/0 2
	$(BAD_COMPARE_GDS) $(BAD_GDS_DIR)/metal2.gds > $(BAD_GDS_DIR)/metal2.log 2>&1; echo $$? > $(BAD_GDS_DIR)/metal2.status
	grep -qx "changed layers: Metal2.drawing" $(BAD_GDS_DIR)/metal2.log && [ "`cat $(BAD_GDS_DIR)/metal2.status`" = 0 ] \
	  || { cat $(BAD_GDS_DIR)/metal2.log; echo "bad-check-gds-negative: expected Metal2 alone, and a pass"; exit 1; }
	$(BAD_KLAYOUT_PYTHON) flow/break_def.py $(BAD_BASE_GDS) $(BAD_GDS_DIR)/moved.gds move-instance sg13g2_inv_2 5
	$(BAD_COMPARE_GDS) $(BAD_GDS_DIR)/moved.gds > $(BAD_GDS_DIR)/moved.log 2>&1; echo $$? > $(BAD_GDS_DIR)/moved.status
	grep -q "^GDS COMPARE FAIL: front-end layers Activ.drawing, .* differ and placements differ (1 only in the old file, 1 only in the new)" \
	  $(BAD_GDS_DIR)/moved.log && [ "`cat $(BAD_GDS_DIR)/moved.status`" = 1 ] \
	  || { cat $(BAD_GDS_DIR)/moved.log; echo "bad-check-gds-negative: expected a failure on the moved cell"; exit 1; }
	rm -f $(BAD_GDS_DIR)/metal2.gds $(BAD_GDS_DIR)/moved.gds
	@grep -E "^(changed layers|GDS COMPARE)" $(BAD_GDS_DIR)/same.log $(BAD_GDS_DIR)/metal2.log $(BAD_GDS_DIR)/moved.log | cut -c1-240
	@echo "bad-check-gds-negative: the moved cell failed the compare, as expected"

.PHONY: bad-check-gds bad-check-gds-negative

# ====================================================================
# Spare table
# ====================================================================

# The spares in use by island and function, and those left by kind
# (doc/spares_bad_pixel.rst). The check fails if the committed table is
# not the one that the ECO's layout and change list give.
BAD_SPARE_TABLE = python3 flow/spare_table.py $(BAD_CHECK_DEF) --changes $(BAD_CHECK_CELLS)

bad-spare-table: $(BAD_CHECK_DEF) $(BAD_CHECK_CELLS)
	$(BAD_SPARE_TABLE) -o doc/spares_bad_pixel.rst

bad-check-spare-table: $(BAD_CHECK_DEF) $(BAD_CHECK_CELLS)
	mkdir -p $(BAD_REPORTS)
	$(BAD_SPARE_TABLE) -o $(BAD_REPORTS)/spares_bad_pixel.rst
	cmp $(BAD_REPORTS)/spares_bad_pixel.rst doc/spares_bad_pixel.rst
	@echo "bad-check-spare-table: doc/spares_bad_pixel.rst is the ECO's"

.PHONY: bad-spare-table bad-check-spare-table
