# ====================================================================
# pictures.mk
# Pictures of release 1.6's routed layout
# ====================================================================

# The pictures are drawn from the routed DEFs and netlists as they
# stand. They are checked for but not made prerequisites, because
# release 1.5's DEF has a rule of its own that would recheck and may
# rebuild the ECO chain. Release 1.5's registers are drawn as well, for
# comparison with the respin's gating.
LP_PICTURE_RUN     = $(or $(PICTURE_RUN),low_power_03)
LP_PICTURE_THREADS = 4
LP_PICTURE_HOME    = build/lp_pictures
LP_ROUTED          = $(LP_RESULTS)/6_final.def $(LP_RESULTS)/6_final.v
LP_BASE_ROUTED     = $(BAD_RESULTS)/6_final.def $(BAD_RESULTS)/6_final.v

# $(1) DEF, $(2) netlist, $(3) run in the title, $(4) PNG
define lp_gated_banks
	$(PYTHON_KLAYOUT) flow/gated_banks.py --def $(1) --netlist $(2) --lefs "$(CHECK_LEFS)" --run "$(3)" --output $(4)
endef

# ====================================================================
# Layout, units, congestion and gated registers
# ====================================================================

lp-pictures:
	ls $(LP_ROUTED) $(LP_BASE_ROUTED) > /dev/null
	mkdir -p $(LP_REPORTS) $(LP_LOGS)
	klayout -zz -r flow/layout_picture.py -rd layout=$(LP_RESULTS)/6_final.def \
	  -rd lefs="$(CHECK_LEFS)" -rd out=$(LP_REPORTS)/6_final.png
	$(MAKE) --no-print-directory pictures-routed PICTURE_DEF=$(LP_RESULTS)/6_final.def REPORTS=$(LP_REPORTS) \
	  LOGS=$(LP_LOGS) PICTURE_SPARES=1 PICTURE_RUN=$(LP_PICTURE_RUN) NUM_CORES=$(LP_PICTURE_THREADS)
	$(call lp_gated_banks,$(LP_RESULTS)/6_final.def,$(LP_RESULTS)/6_final.v,$(LP_PICTURE_RUN),$(LP_REPORTS)/6_final_gated_banks.png) \
	  > $(LP_REPORTS)/6_final_gated_banks.txt
	cat $(LP_REPORTS)/6_final_gated_banks.txt
	$(call lp_gated_banks,$(BAD_RESULTS)/6_final.def,$(BAD_RESULTS)/6_final.v,release 1.5,$(LP_REPORTS)/release_1_5_gated_banks.png) \
	  > $(LP_REPORTS)/release_1_5_gated_banks.txt
	cat $(LP_REPORTS)/release_1_5_gated_banks.txt

.PHONY: lp-pictures

# ====================================================================
# Negative case
# ====================================================================

# The first register's clock pin tied to 0 must stop the picture, with
# that register named and no PNG written
LP_GATED_NEGATIVE = $(LP_PICTURE_HOME)/negative

lp-gated-banks-negative:
	ls $(LP_ROUTED) > /dev/null
	rm -rf $(LP_GATED_NEGATIVE)
	mkdir -p $(LP_GATED_NEGATIVE)
	awk -v cut=$(LP_GATED_NEGATIVE)/register.txt '!done && /^ *sg13g2_s?df/ { name = $$2; sub(/^\\/, "", name) } \
	  !done && name != "" && sub(/\.CLK\([^)]*\)/, ".CLK(1\047b0)") { print name > cut; done = 1 } { print }' \
	  $(LP_RESULTS)/6_final.v > $(LP_GATED_NEGATIVE)/6_final.v
	test -s $(LP_GATED_NEGATIVE)/register.txt
	! $(call lp_gated_banks,$(LP_RESULTS)/6_final.def,$(LP_GATED_NEGATIVE)/6_final.v,tied clock,$(LP_GATED_NEGATIVE)/gated_banks.png) \
	  > $(LP_GATED_NEGATIVE)/gated_banks.log 2>&1
	@cat $(LP_GATED_NEGATIVE)/gated_banks.log
	grep -F "FAIL $(LP_GATED_NEGATIVE)/6_final.v: register $$(cat $(LP_GATED_NEGATIVE)/register.txt) is reached from no clock port" \
	  $(LP_GATED_NEGATIVE)/gated_banks.log
	test ! -e $(LP_GATED_NEGATIVE)/gated_banks.png
	@echo "lp-gated-banks-negative: the tied register stopped the picture, as expected"

.PHONY: lp-gated-banks-negative
