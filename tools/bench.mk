# ====================================================================
# bench.mk
# The bench on the low-power copy's RTL with its assertions (poppy)
# ====================================================================

# Sign-off builds the bench in Verilator without its assertions, so the
# third patch's assertions (segment_quiet, capture_current,
# access_single, read_current, lookup_fields, hold_gated, pitch_gated)
# run here: each of the twelve bench runs of the design description, in
# four states, with the clock gate cell's model. poppy exits 1 on a
# failed assertion or $error; a run passes on exit 0 with BENCH PASS as
# its last line.

ASSERT_DIR  = $(DESIGN_HOME)/build/lp_assert
ASSERT_SIM  = timeout 600 poppy sim -DFUNCTIONAL --threads 4 --build-threads 4 --seed 1
ASSERT_RUNS = python3 -c 'import json, sys; print(" ".join(a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))'

# $(1) run folder, $(2) RTL files, $(3) testbench files, $(4) design
# description. Every run is made; the status file lists each run's
# exit code and last line.
define assert_sim
	rm -rf $(1)
	mkdir -p $(1)
	$(ASSERT_RUNS) $(4) > $(1)/runs.txt
	for run in `cat $(1)/runs.txt`; do \
	  name=`echo $$run | sed 's/,+cases=.*//' | tr -c 'a-z0-9_\n' '_'`; \
	  $(ASSERT_SIM) --top compare_engine_tb $(2) $(3) lowpower/clock_gate_model.sv $(MACRO_MODELS) \
	    `echo $$run | tr ',' ' '` > $(1)/$$name.log 2>&1; \
	  echo "$$run exit $$? last `tail -1 $(1)/$$name.log`" >> $(1)/status.txt; \
	done
	cat $(1)/status.txt
endef

lp-assert-sim: $(LP_DESIGN)
	$(call assert_sim,$(ASSERT_DIR)/runs,$(LP_RTL_FILES),$(LP_SRC)/tb/compare_engine_tb.sv,$(LP_DESIGN))
	test `wc -l < $(ASSERT_DIR)/runs/status.txt` = 12
	test `wc -w < $(ASSERT_DIR)/runs/runs.txt` = 12
	! grep -v " exit 0 last BENCH PASS$$" $(ASSERT_DIR)/runs/status.txt
	@echo "ASSERT PASS: `wc -l < $(ASSERT_DIR)/runs/status.txt` bench runs on the low-power RTL with its assertions"

# A copy whose pitch_gated assertion is inverted must fail the workload
# run with that assertion
lp-assert-sim-negative: $(LP_DESIGN)
	rm -rf $(ASSERT_DIR)/inverted
	mkdir -p $(ASSERT_DIR)/inverted
	cp -r $(LP_SRC)/rtl $(ASSERT_DIR)/inverted/
	sed -i 's/pitch_write |-> pitch_phase);/pitch_write |-> !pitch_phase);/' $(ASSERT_DIR)/inverted/rtl/config_registers.sv
	grep -q 'pitch_write |-> !pitch_phase);' $(ASSERT_DIR)/inverted/rtl/config_registers.sv
	! $(ASSERT_SIM) --top compare_engine_tb $(subst $(LP_SRC)/rtl/,$(ASSERT_DIR)/inverted/rtl/,$(LP_RTL_FILES)) \
	  $(LP_SRC)/tb/compare_engine_tb.sv lowpower/clock_gate_model.sv $(MACRO_MODELS) +test=workload +seed=1 \
	  +cases=$(LP_SRC)/tests/cases > $(ASSERT_DIR)/inverted/sim.log 2>&1
	grep -A1 "concurrent assertion failed" $(ASSERT_DIR)/inverted/sim.log | grep "pitch_gated"
	@echo "lp-assert-sim-negative: the inverted assertion failed the run, as expected"

.PHONY: lp-assert-sim lp-assert-sim-negative

# The same twelve runs on release 1.7's RTL and bench, with the third
# patch's assertions
hs-assert-sim: $(HS_DESIGN)
	$(call assert_sim,$(ASSERT_DIR)/handshake,$(HS_RTL_FILES),$(HS_SRC)/tb/compare_engine_tb.sv,$(HS_DESIGN))
	test `wc -l < $(ASSERT_DIR)/handshake/status.txt` = 12
	test `wc -w < $(ASSERT_DIR)/handshake/runs.txt` = 12
	! grep -v " exit 0 last BENCH PASS$$" $(ASSERT_DIR)/handshake/status.txt
	@echo "ASSERT PASS: `wc -l < $(ASSERT_DIR)/handshake/status.txt` bench runs on release 1.7's RTL with its assertions"

.PHONY: hs-assert-sim

# ====================================================================
# Probes of the group gates' enables
# ====================================================================

# Each probe takes one term out of a group gate's enable in a copy of
# the RTL and runs the twelve bench runs on it, in poppy with the
# assertions. It lists the runs that fail; a probe that no run fails
# shows a term that the bench does not hold. The results are a record,
# not a check (runs/low_power_01.rst).
LP_PROBES = map_no_request_pending:region_map.sv:map_awake:request_pending \
            map_no_ram_clear:region_map.sv:map_awake:ram_clear \
            segment_no_ram_clear:line_segment.sv:segment_awake:ram_clear

lp-gate-probes: $(LP_DESIGN)
	rm -rf $(ASSERT_DIR)/probes
	mkdir -p $(ASSERT_DIR)/probes
	$(ASSERT_RUNS) $(LP_DESIGN) > $(ASSERT_DIR)/probes/runs.txt
	for probe in $(LP_PROBES); do \
	  name=`echo $$probe | cut -d: -f1`; file=`echo $$probe | cut -d: -f2`; \
	  signal=`echo $$probe | cut -d: -f3`; term=`echo $$probe | cut -d: -f4`; \
	  dir=$(ASSERT_DIR)/probes/$$name; mkdir -p $$dir; cp -r $(LP_SRC)/rtl $$dir/; \
	  perl -0pi -e "s/(assign $$signal = [^;]*?)\\b$$term \\| /\$$1/" $$dir/rtl/$$file; \
	  ! cmp -s $$dir/rtl/$$file $(LP_SRC)/rtl/$$file || { echo "$$name: the edit did not apply"; exit 1; }; \
	  failing=""; \
	  for run in `cat $(ASSERT_DIR)/probes/runs.txt`; do \
	    test=`echo $$run | sed 's/^+test=\([a-z_0-9]*\).*/\1/'`; \
	    $(ASSERT_SIM) --top compare_engine_tb $(subst $(LP_SRC)/rtl/,$$dir/rtl/,$(LP_RTL_FILES)) \
	      $(LP_SRC)/tb/compare_engine_tb.sv lowpower/clock_gate_model.sv $(MACRO_MODELS) \
	      `echo $$run | tr ',' ' '` > $$dir/$$test.log 2>&1 && [ "`tail -1 $$dir/$$test.log`" = "BENCH PASS" ] \
	      || failing="$$failing $$test"; \
	  done; \
	  echo "$$name: `diff $(LP_SRC)/rtl/$$file $$dir/rtl/$$file | grep '^>' | sed 's/^> *//'` failing runs:$${failing:- none}" \
	    | tee -a $(ASSERT_DIR)/probes/probes.txt; \
	done

.PHONY: lp-gate-probes
