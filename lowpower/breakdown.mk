# ====================================================================
# breakdown.mk
# Power breakdown by group, unit and phase
# ====================================================================

LP_POWER_HOME    = build/lp_power
LP_SIGNOFF_CORES = 4
LP_WINDOWS       = idle stream tail
LP_STREAMING     = stream
LP_CLOCKS        = --clock clk_pix --clock clk_fab --stoppable-clock clk_pix

LP_BASE         = bad_pixel
LP_BASE_NETLIST = $(BAD_RESULTS)/6_final.v
LP_BASE_TABLE   = runs/power_breakdown_$(LP_BASE).rst

# $(1) configuration name after compare_engine_, $(2) whole or a window
lp_config = signoff/compare_engine_$(1)$(if $(filter whole,$(2)),,_$(2)).toml
lp_folder = $(LP_POWER_HOME)/$(1)_$(2)

# ====================================================================
# Phase times of the workload run
# ====================================================================

# The window runs' bounds come from this run of release 1.5's RTL with
# the phase probe (lowpower/workload_phases.sv). It runs in Verilator
# with sign-off's seed, which draws the clocks' offset and the reset's
# release as sign-off's gate-level run does; the team's simulator draws
# them otherwise, and its run ended two pixel clocks early.
# $(1) run folder, $(2) RTL files, $(3) testbench
define lp_phases
	rm -rf $(1)
	mkdir -p $(1)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir $(1)/obj --binary -j 4 \
	  --top-module compare_engine_tb -o bench --x-initial unique --x-assign unique \
	  $(2) $(3) $(MACRO_MODELS) lowpower/clock_gate_model.sv lowpower/workload_phases.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; false; }
	$(1)/obj/bench +verilator+seed+1 +test=workload +seed=1 > $(1)/run.log 2>&1 || { tail -20 $(1)/run.log; false; }
	grep -E "^(bench: [0-9]+ clk_pix|BENCH PASS|PHASE)" $(1)/run.log
endef

# Release 1.5's run gives the windows; the respin's must give the same
# times
lp-phases: $(BAD_DESIGN)
	$(call lp_phases,$(LP_POWER_HOME)/phases_run,$(BAD_RTL_FILES),$(BAD_SRC)/tb/compare_engine_tb.sv)

lp-phases-respin: $(LP_DESIGN) lp-phases
	$(call lp_phases,$(LP_POWER_HOME)/phases_respin,$(LP_RTL_FILES),$(LP_SRC)/tb/compare_engine_tb.sv)
	grep -E "^PHASE" $(LP_POWER_HOME)/phases_run/run.log > $(LP_POWER_HOME)/phases_run/phases.txt
	grep -E "^PHASE" $(LP_POWER_HOME)/phases_respin/run.log > $(LP_POWER_HOME)/phases_respin/phases.txt
	diff $(LP_POWER_HOME)/phases_run/phases.txt $(LP_POWER_HOME)/phases_respin/phases.txt
	@echo "lp-phases-respin: the respin's phase times are release 1.5's"

.PHONY: lp-phases lp-phases-respin

# ====================================================================
# Power-only sign-off runs
# ====================================================================

# $(1) configuration name, $(2) whole or a window. Each run takes about
# five minutes. They run one after another to keep within four threads.
define lp_power_run
	mkdir -p $(LP_POWER_HOME)
	signoff run $(call lp_config,$(1),$(2)) --only power -j $(LP_SIGNOFF_CORES) --out $(call lp_folder,$(1),$(2)) \
	  > $(call lp_folder,$(1),$(2)).log 2>&1 || { cat $(call lp_folder,$(1),$(2)).log; false; }
	@grep -E '^(PASS|FAIL|figures:|SIGNOFF)' $(call lp_folder,$(1),$(2)).log
endef

# ====================================================================
# Breakdown table
# ====================================================================

# $(1) configuration name, $(2) netlist, $(3) title, $(4) table,
# $(5) whole run's folder, $(6) more options
define lp_breakdown
	python3 -B flow/power_breakdown.py --netlist $(2) --netlist-label '$(notdir $(2)) of $(3)' --title '$(3)' $(6) \
	  --whole $(call lp_config,$(1),whole) $(5) \
	  $(foreach window,$(LP_WINDOWS),--window $(window) $(call lp_config,$(1),$(window)) $(call lp_folder,$(1),$(window))) \
	  --streaming $(LP_STREAMING) $(LP_CLOCKS) -o $(4)
endef

lp-breakdown-base:
	$(call lp_power_run,$(LP_BASE),whole)
	$(call lp_power_run,$(LP_BASE),idle)
	$(call lp_power_run,$(LP_BASE),stream)
	$(call lp_power_run,$(LP_BASE),tail)
	$(call lp_breakdown,$(LP_BASE),$(LP_BASE_NETLIST),release 1.5,$(LP_BASE_TABLE),$(call lp_folder,$(LP_BASE),whole))

# ====================================================================
# Negative case
# ====================================================================

# The whole run's instance table cut within a line must stop the
# script. Needs the runs of lp-breakdown-base.
LP_NEGATIVE = $(LP_POWER_HOME)/negative

lp-breakdown-negative:
	rm -rf $(LP_NEGATIVE)
	mkdir -p $(LP_NEGATIVE)/run/power
	cp $(call lp_folder,$(LP_BASE),whole)/report.json $(LP_NEGATIVE)/run/
	head -c 4000000 $(call lp_folder,$(LP_BASE),whole)/power/instances.tsv > $(LP_NEGATIVE)/run/power/instances.tsv
	$(call lp_breakdown,$(LP_BASE),$(LP_BASE_NETLIST),release 1.5,$(LP_NEGATIVE)/table.rst,$(LP_NEGATIVE)/run) \
	  > $(LP_NEGATIVE)/breakdown.log 2>&1; echo $$? > $(LP_NEGATIVE)/status
	@cat $(LP_NEGATIVE)/breakdown.log
	@[ "`cat $(LP_NEGATIVE)/status`" != 0 ] && grep -q 'FAIL .*instances.tsv:[0-9]*: ' $(LP_NEGATIVE)/breakdown.log \
	  && [ ! -e $(LP_NEGATIVE)/table.rst ] \
	  || { echo "lp-breakdown-negative: the cut table was not refused"; false; }

.PHONY: lp-breakdown-base lp-breakdown-negative

# ====================================================================
# Release 1.6
# ====================================================================

LP_RESPIN         = low_power
LP_RESPIN_NETLIST = $(LP_RESULTS)/6_final.v
LP_RESPIN_TABLE   = runs/power_breakdown_$(LP_RESPIN).rst

lp-breakdown: lp-final
	$(call lp_power_run,$(LP_RESPIN),whole)
	$(call lp_power_run,$(LP_RESPIN),idle)
	$(call lp_power_run,$(LP_RESPIN),stream)
	$(call lp_power_run,$(LP_RESPIN),tail)
	$(call lp_breakdown,$(LP_RESPIN),$(LP_RESPIN_NETLIST),release 1.6,$(LP_RESPIN_TABLE),$(call lp_folder,$(LP_RESPIN),whole),--saving 0)

# The table alone, from the four runs of lp-breakdown
lp-breakdown-table:
	$(call lp_breakdown,$(LP_RESPIN),$(LP_RESPIN_NETLIST),release 1.6,$(LP_RESPIN_TABLE),$(call lp_folder,$(LP_RESPIN),whole),--saving 0)

.PHONY: lp-breakdown lp-breakdown-table

# ====================================================================
# Clock tree drivers
# ====================================================================

# Leaf and upper-level drivers by clock, release 1.5 against 1.6
lp-tree-counts: lp-final bad-layout
	mkdir -p $(LP_POWER_HOME)
	python3 -B flow/clock_tree_counts.py "1.5=$(BAD_RESULTS)/6_final.v" "1.6=$(LP_RESULTS)/6_final.v" \
	  | tee $(LP_POWER_HOME)/tree_counts.txt

# A register whose clock pin is cut from the tree must stop the count
lp-tree-counts-negative: lp-final
	mkdir -p $(LP_POWER_HOME)/tree_negative
	sed '0,/\.CLK(\([^)]*\))/s//.CLK(1'"'"'b0)/' $(LP_RESULTS)/6_final.v \
	  > $(LP_POWER_HOME)/tree_negative/netlist.v
	! python3 -B flow/clock_tree_counts.py "cut=$(LP_POWER_HOME)/tree_negative/netlist.v" \
	  > $(LP_POWER_HOME)/tree_negative/counts.txt
	grep "FAIL .* is reached from no clock port" $(LP_POWER_HOME)/tree_negative/counts.txt
	@echo "lp-tree-counts-negative: the cut register stopped the count, as expected"

.PHONY: lp-tree-counts lp-tree-counts-negative

# ====================================================================
# Hold cells
# ====================================================================

# Hold cells, their chains and their power on the whole workload run,
# release 1.5 beside release 1.6; needs the whole runs' instance tables
lp-hold-chains:
	mkdir -p $(LP_POWER_HOME)
	python3 -B flow/hold_chains.py $(BAD_RESULTS)/6_final.v $(call lp_folder,$(LP_BASE),whole)/power/instances.tsv \
	  > $(LP_POWER_HOME)/hold_chains_1_5.txt || { cat $(LP_POWER_HOME)/hold_chains_1_5.txt; false; }
	python3 -B flow/hold_chains.py $(LP_RESULTS)/6_final.v $(call lp_folder,$(LP_RESPIN),whole)/power/instances.tsv \
	  > $(LP_POWER_HOME)/hold_chains_1_6.txt || { cat $(LP_POWER_HOME)/hold_chains_1_6.txt; false; }
	paste $(LP_POWER_HOME)/hold_chains_1_5.txt $(LP_POWER_HOME)/hold_chains_1_6.txt

.PHONY: lp-hold-chains

