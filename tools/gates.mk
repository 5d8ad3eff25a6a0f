# ====================================================================
# gates.mk
# Gate-level simulations of the netlist with scan
# ====================================================================

GATES_DIR ?= $(DESIGN_HOME)/build/gates

GATES_TESTS   = $(DESIGN_HOME)/tests/gates
CELL_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
MACRO_MODELS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/verilog/$(name).v) \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# ====================================================================
# Simulator (poppy)
# ====================================================================

# The cells run from X in zero delay. FUNCTIONAL selects the macros'
# behavioural cores, whose timed wrappers need the specify blocks.
GATES_SIM = timeout 300 poppy sim -nospecify -DFUNCTIONAL --threads 4 --build-threads 4 --seed 1

# $(1) run folder, $(2) testbench files, $(3) top, $(4) netlist
define gates_sim
	mkdir -p $(1)
	cd $(1) && $(GATES_SIM) -I $(1) --top $(3) $(addprefix $(GATES_TESTS)/,$(2)) $(4) $(CELL_MODELS) $(MACRO_MODELS) \
	  > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
	@cat $(1)/sim.log
endef

# $(1) run folder, $(2) verdict. Only the testbench's own last line
# passes, with exit status 0.
define gates_pass
	@tail -n 1 $(1)/sim.log | grep -qx "$(2) PASS" && [ "`cat $(1)/sim.status`" = 0 ] \
	  || { tail -n 1 $(1)/sim.log | grep -qx "$(2) FAIL" || echo "$(2) FAIL"; false; }
endef

# A broken copy must fail in the simulation itself, with its own
# verdict and a failing exit status, not on the way to it.
define gates_fail
	@tail -n 1 $(1)/sim.log | grep -qx "$(2) FAIL" && [ "`cat $(1)/sim.status`" != 0 ] \
	  || { echo "$(1): expected $(2) FAIL"; false; }
endef

# $(1) fault, $(2) run folder, $(3) options
define break_netlist
	mkdir -p $(2)
	python3 -B $(GATES_TESTS)/break_netlist.py $(1) $(NETLIST) $(2)/netlist.v $(3) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) > $(2)/fault.log
	@cat $(2)/fault.log
endef

# ====================================================================
# Scan shift through every chain
# ====================================================================

# $(1) run folder, $(2) netlist. SCAN_USED_SPARES names the change list
# of a metal-only ECO, whose spare flops stand in the chains.
define scan_chains
	mkdir -p $(1)
	python3 $(GATES_TESTS)/scan_chains.py $(2) $(1)/scan_chains.svh $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') \
	  $(if $(SCAN_USED_SPARES),--used-spares $(SCAN_USED_SPARES)) --models $(CELL_MODELS) $(MACRO_MODELS) > $(1)/chains.log 2>&1 \
	  || { cat $(1)/chains.log; echo "SCAN FAIL"; false; }
endef

scan-sim: $(NETLIST)
	$(call scan_chains,$(GATES_DIR)/scan,$(NETLIST))
	$(call gates_sim,$(GATES_DIR)/scan,scan_shift_tb.sv,scan_shift_tb,$(NETLIST))
	$(call gates_pass,$(GATES_DIR)/scan,SCAN)

# Two copies, each expected to fail: one with the scan input of a flop
# in chain 3 tied low, one with the scan inputs of two flops of chain 3
# swapped, which leaves a loop that no chain reaches.
scan-sim-negative: $(NETLIST)
	$(call break_netlist,cut-scan,$(GATES_DIR)/scan_cut,--chain 3)
	$(call scan_chains,$(GATES_DIR)/scan_cut,$(GATES_DIR)/scan_cut/netlist.v)
	$(call gates_sim,$(GATES_DIR)/scan_cut,scan_shift_tb.sv,scan_shift_tb,$(GATES_DIR)/scan_cut/netlist.v)
	$(call gates_fail,$(GATES_DIR)/scan_cut,SCAN)
	$(call break_netlist,swap-scan,$(GATES_DIR)/scan_swap,--chain 3)
	$(call scan_chains,$(GATES_DIR)/scan_swap,$(GATES_DIR)/scan_swap/netlist.v)
	$(call gates_sim,$(GATES_DIR)/scan_swap,scan_shift_tb.sv,scan_shift_tb,$(GATES_DIR)/scan_swap/netlist.v)
	$(call gates_fail,$(GATES_DIR)/scan_swap,SCAN)
	@echo "scan-sim failed on both broken copies, as expected"

# ====================================================================
# Unknown control outputs after reset
# ====================================================================

x-sim: $(NETLIST)
	$(call gates_sim,$(GATES_DIR)/x,reset_x_tb.sv sram_pin_monitor.sv,reset_x_tb,$(NETLIST))
	$(call gates_pass,$(GATES_DIR)/x,XCHECK)

# A copy whose flop behind run_busy has its reset pin left open
x-sim-negative: $(NETLIST)
	$(call break_netlist,open-reset,$(GATES_DIR)/x_open,--port run_busy)
	$(call gates_sim,$(GATES_DIR)/x_open,reset_x_tb.sv sram_pin_monitor.sv,reset_x_tb,$(GATES_DIR)/x_open/netlist.v)
	$(call gates_fail,$(GATES_DIR)/x_open,XCHECK)
	@echo "x-sim failed on the broken copy, as expected"

.PHONY: scan-sim scan-sim-negative x-sim x-sim-negative
