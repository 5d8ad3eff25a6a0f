# ====================================================================
# equiv.mk
# Equivalence of the layout netlist and the RTL
# ====================================================================

EQUIV_DIR ?= $(DESIGN_HOME)/build/equiv

# RTL of the reference; the ECO's checks name its patched copy
EQUIV_RTL_FILES ?= $(RTL_FILES)

EQUIV_THREADS = 4
EQUIV_WALL    = 600
EQUIV_LIBERTY = $(shell printf "'%s', " $(SLOW_LIB_FILES) | sed 's/, $$//')
EQUIV_COPY    = python3 $(DESIGN_HOME)/tools/equiv/netlist_copy.py --top $(DESIGN_NAME) --drop-output scan_out

# Negative case: the NAND2 nearest to a candidate output register
EQUIV_SWAP = u_candidate_fifo.cand_data sg13g2_nand2_1 sg13g2_nor2_1

.PHONY: equiv equiv-negative

# ====================================================================
# Netlist of a saved layout stage
# ====================================================================

$(RESULTS)/%.v: $(RESULTS)/%.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ \
	  | $(LAYOUT_EXE) -no_init -threads 1 -exit /dev/stdin > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

# ====================================================================
# Reference, job and run
# ====================================================================

# scan_out is tied low in the RTL and driven by the chains in the
# layout, so the port is taken off the reference and off the netlist copy.

# $(1) eqcheck folder
define equiv_reference
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN_NAME) -G TAPS=$(TAPS) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(EQUIV_RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -5 $(1)/ref.log; exit 1; }
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	  $(DESIGN_HOME)/tools/equiv/job.yaml > $(1)/job.yaml
endef

# eqcheck refuses a path through a symbolic link and inputs beside its
# job, so it runs in the resolved folder with the inputs in in/.
# $(1) eqcheck folder
define run_eqcheck
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
	grep -h -e "suspect:" -e "Verdict:" $(1)/eqcheck.out | sed 's/^.*\[eqcheck\] //' || true
endef

# ====================================================================
# Proof
# ====================================================================

# Only exit 0 passes. Exit 2 (no answer) can hide a real fault.
equiv: $(NETLIST)
	$(call equiv_reference,$(EQUIV_DIR)/netlist)
	$(EQUIV_COPY) $(NETLIST) $(EQUIV_DIR)/netlist/in/netlist.v
	$(call run_eqcheck,$(EQUIV_DIR)/netlist)
	@status=$$(cat $(EQUIV_DIR)/netlist/exit_code); \
	  if [ "$$status" = 0 ]; then \
	    echo "equiv: PASS, $(NETLIST) is equivalent to the RTL"; \
	  else \
	    echo "equiv: FAIL, eqcheck exit $$status on $(NETLIST)"; exit 1; \
	  fi

# ====================================================================
# Negative case
# ====================================================================

# Only a difference found at the changed gate passes. No answer, a
# refused input or a difference elsewhere fails the target.
equiv-negative: $(NETLIST)
	$(call equiv_reference,$(EQUIV_DIR)/negative)
	$(EQUIV_COPY) --swap $(EQUIV_SWAP) $(NETLIST) $(EQUIV_DIR)/negative/in/netlist.v \
	  > $(EQUIV_DIR)/negative/changed.txt
	cat $(EQUIV_DIR)/negative/changed.txt
	$(call run_eqcheck,$(EQUIV_DIR)/negative)
	@status=$$(cat $(EQUIV_DIR)/negative/exit_code); \
	  instance=$$(awk '{print $$2}' $(EQUIV_DIR)/negative/changed.txt); \
	  if [ "$$status" = 1 ] && grep -qF "suspect: $$instance (" $(EQUIV_DIR)/negative/eqcheck.out; then \
	    echo "equiv-negative: PASS, the changed netlist is not equivalent at $$instance"; \
	  else \
	    echo "equiv-negative: FAIL, eqcheck exit $$status, expected 1 with $$instance among the suspects"; exit 1; \
	  fi
