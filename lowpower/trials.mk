# ====================================================================
# trials.mk
# Trial layouts that give each measure of release 1.6 its gain
# ====================================================================

# Each trial is the respin's whole flow under a variant name of its
# own, with one measure fewer than the next, and sign-off's power check
# on its routed layout (the whole workload run, as for release 1.6):
#
#   lp_none   release 1.5's RTL (two patches) in the respin's flow
#   lp_banks  + the bank gates of the third patch, with the group gates
#             (one in each segment, one in the region map) held open:
#             their enables are tied to 1, and synthesis keeps the
#             instantiated cells
#   lp_gates  + the group gates: the whole third patch
#   low_power + downsizing on paths with slack after routing
#             (release 1.6)
#
# None of them recovers power but release 1.6. The gain of a measure
# is the power of the trial before it less its own.

LP_TRIAL_HOME    = build/lp_trials
LP_TRIAL_NAMES   = lp_none lp_banks lp_gates
LP_TRIAL_TABLE   = $(LP_TRIAL_HOME)/gains.txt

# The bank-gate patch is the third patch with the group gates' enables
# tied to 1; each edit must match exactly once
$(LP_TRIAL_HOME)/lp_banks.patch: $(LP_PATCH)
	mkdir -p $(LP_TRIAL_HOME)
	test `grep -c '^+    \.enable      (segment_awake),$$' $<` = 1
	test `grep -c '^+    \.enable      (map_awake),$$' $<` = 1
	sed -e 's/^+    \.enable      (segment_awake),$$/+    .enable      (1'"'"'b1),/' \
	    -e 's/^+    \.enable      (map_awake),$$/+    .enable      (1'"'"'b1),/' $< > $@.new
	! grep -E '\.enable +\((segment|map)_awake\)' $@.new
	mv $@.new $@

# $(1) trial, $(2) its third patch (empty: none), $(3) the starting
# utilization that the floorplan states: the die is release 1.4's, and
# without the bank gates' area saving it is the base's 0.69
define lp_trial
lp-trial-$(1): $(if $(2),$(2))
	$(MAKE) --no-print-directory lp-final LP=$(1) LP_PATCH=$(2) LP_RECOVER_POWER= CE_UTILIZATION=$(3)
	$(MAKE) --no-print-directory lp-trial-power-$(1)

lp-trial-power-$(1):
	mkdir -p $(LP_POWER_HOME)
	signoff run $(LP_CONFIG) -D variant=$(1) --only power -j $(LP_SIGNOFF_CORES) \
	  --out $(call lp_folder,$(1),whole) > $(call lp_folder,$(1),whole).log 2>&1 \
	  || { cat $(call lp_folder,$(1),whole).log; false; }
	@grep -E '^(PASS|FAIL|figures:|SIGNOFF)' $(call lp_folder,$(1),whole).log

.PHONY: lp-trial-$(1) lp-trial-power-$(1)
endef

$(eval $(call lp_trial,lp_none,,0.69))
$(eval $(call lp_trial,lp_banks,$(LP_TRIAL_HOME)/lp_banks.patch,0.67))
$(eval $(call lp_trial,lp_gates,$(LP_PATCH),0.67))

# The gains from the four power runs (release 1.6's is lp-breakdown's
# whole run)
lp-gains:
	python3 -B flow/power_gains.py \
	  $(foreach trial,$(LP_TRIAL_NAMES) $(LP_RESPIN),$(trial)=$(call lp_folder,$(trial),whole)/report.json) \
	  | tee $(LP_TRIAL_TABLE)

lp-trials: $(addprefix lp-trial-,$(LP_TRIAL_NAMES))

.PHONY: lp-gains lp-trials
