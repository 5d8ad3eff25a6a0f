# ====================================================================
# bad_pixel_views.mk
# Liberty views of the bad-pixel ECO by mode
# ====================================================================

# Release 1.5 writes its Liberty views by mode and corner as release 1.4
# does, with the reset arcs that release 1.4 leaves out (VIEW_RESET_FULL).
# The targets take the layout's folders from the caller: FINAL (routed
# results), VIEWS (its built views, with the SPEF of make views) and
# VIEWS_COMMITTED. The shift mode's constraints come from spare/views.mk.

BAD_VIEW_MODES  = func shift
BAD_VIEW_TARGET = bad-views-liberty
BAD_VIEW_SPEF   = $(addprefix $(VIEWS)/$(DESIGN_NAME)_,slow.spef fast.spef)

# ====================================================================
# Liberty and SDC by mode
# ====================================================================

bad-views-liberty: $(FINAL)/6_final.odb $(VIEW_SDC) $(SPARE_SHIFT_SDC) $(BAD_VIEW_SPEF)
	for mode in $(BAD_VIEW_MODES); do \
	  sdc=$(VIEW_SDC); [ $$mode = shift ] && sdc=$(SPARE_SHIFT_SDC); \
	  for corner in slow fast; do \
	    libs="$(SLOW_LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES)"; \
	    log=$(VIEWS)/views_$${mode}_$$corner.log; \
	    VIEW_ODB=$< VIEW_SDC=$$sdc VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(VIEWS) \
	    VIEW_MODE=$$mode VIEW_RESET_ARCS=1 VIEW_RESET_FULL=1 VIEW_TARGET=$(BAD_VIEW_TARGET) \
	      $(LAYOUT_RUN) flow/views.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep -E "^(rst_.* written as|rst_.* asserts|inputs without arcs)" $$log; \
	  done; \
	done
	ls -l $(foreach mode,$(BAD_VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode)_slow.lib $(VIEWS)/$(DESIGN_NAME)_$(mode)_fast.lib)

.PHONY: bad-views-liberty

# ====================================================================
# Views check by mode
# ====================================================================

# $(1) mode, $(2) slow Liberty, $(3) fast Liberty, $(4) work folder,
# $(5) make target that the Liberty headers name
define bad_check_views
	mkdir -p $(4)
	python3 flow/check_views.py --def $(FINAL)/6_final.def --odb $(FINAL)/6_final.odb \
	  --lef $(VIEWS_COMMITTED)/$(DESIGN_NAME).lef --liberty slow=$(2) --liberty fast=$(3) \
	  --constraints $(call spare_view_sdc,$(1)) --mode $(1) --full-resets --target $(5) \
	  --spef slow=$(VIEWS)/$(DESIGN_NAME)_slow.spef --spef fast=$(VIEWS)/$(DESIGN_NAME)_fast.spef \
	  --sdc slow=$(VIEWS)/$(DESIGN_NAME)_$(1)_slow.sdc --sdc fast=$(VIEWS)/$(DESIGN_NAME)_$(1)_fast.sdc \
	  --libs slow="$(SLOW_LIB_FILES)" --libs fast="$(FAST_LIB_FILES)" \
	  --timer "$(LAYOUT_RUN)" --work $(4) > $(4)/check.log 2>&1; echo $$? > $(4)/check.status
	@cat $(4)/check.log
endef

# $(1) folder, $(2) mode, $(3) corner
bad_lib = $(1)/$(DESIGN_NAME)_$(2)_$(3).lib

bad-check-views-by-mode: $(FINAL)/6_final.odb $(VIEW_SDC) $(SPARE_SHIFT_SDC)
	$(call bad_check_views,func,$(call bad_lib,$(VIEWS_COMMITTED),func,slow),$(call bad_lib,$(VIEWS_COMMITTED),func,fast),$(VIEWS)/check_func,$(BAD_VIEW_TARGET))
	$(call bad_check_views,shift,$(call bad_lib,$(VIEWS_COMMITTED),shift,slow),$(call bad_lib,$(VIEWS_COMMITTED),shift,fast),$(VIEWS)/check_shift,$(BAD_VIEW_TARGET))
	@for mode in $(BAD_VIEW_MODES); do \
	  tail -n 1 $(VIEWS)/check_$$mode/check.log | grep -qx "VIEWS PASS" && [ "`cat $(VIEWS)/check_$$mode/check.status`" = 0 ] \
	    || { echo "bad-check-views: $$mode mode failed"; exit 1; }; \
	done

# Release 1.4's committed views, which lack the added arcs, must fail
# the full reset items of both modes
BAD_BASE_VIEWS = views/spare

bad-check-views-negative-by-mode: $(FINAL)/6_final.odb $(VIEW_SDC) $(SPARE_SHIFT_SDC)
	$(call bad_check_views,func,$(call bad_lib,$(BAD_BASE_VIEWS),func,slow),$(call bad_lib,$(BAD_BASE_VIEWS),func,fast),$(VIEWS)/negative_base_func,spare-views-liberty)
	$(call views_fail,$(VIEWS)/negative_base_func,^FAIL *slow *rst_fab_n clear arcs to no output)
	$(call bad_check_views,shift,$(call bad_lib,$(BAD_BASE_VIEWS),shift,slow),$(call bad_lib,$(BAD_BASE_VIEWS),shift,fast),$(VIEWS)/negative_base_shift,spare-views-liberty)
	$(call views_fail,$(VIEWS)/negative_base_shift,^FAIL *slow *rst_fab_n clear arcs to no output)
	$(call views_fail,$(VIEWS)/negative_base_shift,^FAIL *slow *rst_pix_n recovery against clk_fab: .*the model has no check)
	$(call views_fail,$(VIEWS)/negative_base_shift,^FAIL *slow *rst_pix_n clear arcs to no output)
	@echo "bad-check-views failed on release 1.4's views, as expected"

.PHONY: bad-check-views-by-mode bad-check-views-negative-by-mode

# ====================================================================
# Comparison with release 1.4's views
# ====================================================================

# The arcs that the full reset table adds, as MODE:PIN:TYPE:RELATED.
# Any other new arc, any removed arc, and any figure that moves by more
# than the larger of BAD_MOVE_PERCENT and BAD_MOVE_PS fails, except on
# the pins whose nets the ECO reroutes (the pixel reset and scan enable
# trees gain the flag registers' pins). A move there passes up to
# BAD_ECO_MOVE_PS and is listed. That bound is a chosen figure, well
# below the 0.1 to 0.2 ns of one buffer at the slow corner.
BAD_NEW_ARCS = *:hrdata[*]:clear:rst_fab_n *:hresp:clear:rst_fab_n *:hreadyout:preset:rst_fab_n \
               *:scan_out[14]:clear:rst_fab_n \
               shift:rst_pix_n:recovery_rising:clk_fab shift:rst_pix_n:removal_rising:clk_fab \
               shift:cand_valid:clear:rst_pix_n shift:pix_in_ready:clear:rst_pix_n shift:run_busy:clear:rst_pix_n \
               shift:scan_out[6]:clear:rst_pix_n shift:scan_out[13]:clear:rst_pix_n
BAD_MOVE_PERCENT = 1
BAD_MOVE_PS      = 0.5
BAD_ECO_PINS     = rst_pix_n scan_en
BAD_ECO_MOVE_PS  = 50

# The new wiring couples to its neighbours and the flag registers are
# new endpoints of the reset and scan trees, so the layout's own figures
# move (up to 0.32 ns on test_mode's hold against clk_pix, run
# bad_pixel_01). The views check judges those figures against the
# block, and this compare lists them for the chip.
BAD_LIST_MOVES = 1

# The committed views of release 1.5 unless the caller names others
BAD_COMPARE_VIEWS ?= $(VIEWS_COMMITTED)

# $(1) folder of the views compared with release 1.4's, $(2) work folder
define bad_compare_views
	mkdir -p $(2)
	python3 flow/compare_views.py --base $(BAD_BASE_VIEWS) --views $(1) --design $(DESIGN_NAME) \
	  --modes $(BAD_VIEW_MODES) $(foreach arc,$(BAD_NEW_ARCS),--expect '$(arc)') \
	  --percent $(BAD_MOVE_PERCENT) --floor-ps $(BAD_MOVE_PS) --eco-pins $(BAD_ECO_PINS) --eco-limit $(BAD_ECO_MOVE_PS) \
	  $(if $(BAD_LIST_MOVES),--list-moves) \
	  > $(2)/compare.log 2>&1; echo $$? > $(2)/compare.status
	@cat $(2)/compare.log
endef

# $(1) work folder, $(2) line that must fail
define bad_compare_fail
	@tail -n 1 $(1)/compare.log | grep -qx "COMPARE FAIL" && [ "`cat $(1)/compare.status`" = 1 ] \
	  && grep -q '$(2)' $(1)/compare.log || { echo "$(1): expected COMPARE FAIL on $(2)"; false; }
endef

bad-compare-views:
	$(call bad_compare_views,$(BAD_COMPARE_VIEWS),$(VIEWS)/compare)
	@tail -n 1 $(VIEWS)/compare/compare.log | grep -qx "COMPARE PASS" && [ "`cat $(VIEWS)/compare/compare.status`" = 0 ]

# A broken copy of the compared views: in shift mode at the fast
# corner, rst_fab_n's recovery and removal and hresp's new clear arcs
# taken out
BAD_BROKEN_REMOVED = $(VIEWS)/negative_compare_removed

bad-compare-views-negative:
	mkdir -p $(BAD_BROKEN_REMOVED)
	cp $(foreach mode,$(BAD_VIEW_MODES),$(call bad_lib,$(BAD_COMPARE_VIEWS),$(mode),slow) \
	  $(call bad_lib,$(BAD_COMPARE_VIEWS),$(mode),fast)) $(BAD_BROKEN_REMOVED)/
	python3 flow/break_views.py drop rst_fab_n clk_fab $(call bad_lib,$(BAD_COMPARE_VIEWS),shift,fast) \
	  $(BAD_BROKEN_REMOVED)/shift_fast.lib.partial
	python3 flow/break_views.py drop hresp rst_fab_n $(BAD_BROKEN_REMOVED)/shift_fast.lib.partial \
	  $(call bad_lib,$(BAD_BROKEN_REMOVED),shift,fast)
	rm $(BAD_BROKEN_REMOVED)/shift_fast.lib.partial
	$(call bad_compare_views,$(BAD_BROKEN_REMOVED),$(BAD_BROKEN_REMOVED))
	$(call bad_compare_fail,$(BAD_BROKEN_REMOVED),^FAIL  removed *shift *fast *rst_fab_n *recovery_rising from clk_fab)
	$(call bad_compare_fail,$(BAD_BROKEN_REMOVED),^FAIL  absent *shift *fast *hresp *clear from rst_fab_n)
	@echo "bad-compare-views failed on the broken copy, as expected"

.PHONY: bad-compare-views bad-compare-views-negative
