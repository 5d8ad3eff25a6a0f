# ====================================================================
# views.mk
# Timing views of the spare-cell base by mode
# ====================================================================

# The base's Liberty views carry recovery and removal on its resets and
# the pixel reset's clear arcs, which differ between function and shift
# mode, so one Liberty file is written for each mode and corner. The
# targets take the base's folders from the caller: FINAL (routed
# results), VIEWS (its built views, with the SPEF of make views) and
# VIEWS_COMMITTED.

SPARE_VIEW_MODES  = func shift
SPARE_VIEW_TARGET = spare-views-liberty
SPARE_SHIFT_SDC   = $(VIEWS)/views_shift.sdc

# Function mode reads the views' usual constraints, shift mode its own
spare_view_sdc = $(if $(filter shift,$(1)),$(SPARE_SHIFT_SDC),$(VIEW_SDC))

# ====================================================================
# Shift mode constraints
# ====================================================================

# As for the function mode's, the driving cell is taken out and the
# edits are checked
$(SPARE_SHIFT_SDC): constraints/shift.sdc constraints/crossings.sdc
	mkdir -p $(VIEWS)
	sed -e '/set_driving_cell/d' \
	  -e 's|\[file join \[file dirname \[info script\]\] crossings.sdc\]|$(DESIGN_HOME)/constraints/crossings.sdc|' \
	  constraints/shift.sdc > $@.new
	grep -qx 'source $(DESIGN_HOME)/constraints/crossings.sdc' $@.new
	! grep -q 'set_driving_cell\|info script' $@.new
	mv $@.new $@

# ====================================================================
# Liberty and SDC by mode
# ====================================================================

SPARE_VIEW_SPEF = $(addprefix $(VIEWS)/$(DESIGN_NAME)_,slow.spef fast.spef)

spare-views-liberty: $(FINAL)/6_final.odb $(VIEW_SDC) $(SPARE_SHIFT_SDC) $(SPARE_VIEW_SPEF)
	for mode in $(SPARE_VIEW_MODES); do \
	  sdc=$(VIEW_SDC); [ $$mode = shift ] && sdc=$(SPARE_SHIFT_SDC); \
	  for corner in slow fast; do \
	    libs="$(SLOW_LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES)"; \
	    log=$(VIEWS)/views_$${mode}_$$corner.log; \
	    VIEW_ODB=$< VIEW_SDC=$$sdc VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(VIEWS) \
	    VIEW_MODE=$$mode VIEW_RESET_ARCS=1 VIEW_TARGET=$(SPARE_VIEW_TARGET) \
	      $(LAYOUT_RUN) flow/views.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep "^inputs without arcs" $$log; \
	  done; \
	done
	ls -l $(foreach mode,$(SPARE_VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode)_slow.lib $(VIEWS)/$(DESIGN_NAME)_$(mode)_fast.lib)

# ====================================================================
# Views check by mode
# ====================================================================

# $(1) mode, $(2) slow Liberty, $(3) fast Liberty, $(4) work folder
define spare_check_views
	mkdir -p $(4)
	python3 flow/check_views.py --def $(FINAL)/6_final.def --odb $(FINAL)/6_final.odb \
	  --lef $(VIEWS_COMMITTED)/$(DESIGN_NAME).lef --liberty slow=$(2) --liberty fast=$(3) \
	  --constraints $(call spare_view_sdc,$(1)) --mode $(1) --target $(SPARE_VIEW_TARGET) \
	  --spef slow=$(VIEWS)/$(DESIGN_NAME)_slow.spef --spef fast=$(VIEWS)/$(DESIGN_NAME)_fast.spef \
	  --sdc slow=$(VIEWS)/$(DESIGN_NAME)_$(1)_slow.sdc --sdc fast=$(VIEWS)/$(DESIGN_NAME)_$(1)_fast.sdc \
	  --libs slow="$(SLOW_LIB_FILES)" --libs fast="$(FAST_LIB_FILES)" \
	  --timer "$(LAYOUT_RUN)" --work $(4) > $(4)/check.log 2>&1; echo $$? > $(4)/check.status
	@cat $(4)/check.log
endef

spare_committed = $(VIEWS_COMMITTED)/$(DESIGN_NAME)_$(1)_$(2).lib

spare-check-views-by-mode: $(FINAL)/6_final.odb $(VIEW_SDC) $(SPARE_SHIFT_SDC)
	$(call spare_check_views,func,$(call spare_committed,func,slow),$(call spare_committed,func,fast),$(VIEWS)/check_func)
	$(call spare_check_views,shift,$(call spare_committed,shift,slow),$(call spare_committed,shift,fast),$(VIEWS)/check_shift)
	@for mode in $(SPARE_VIEW_MODES); do \
	  tail -n 1 $(VIEWS)/check_$$mode/check.log | grep -qx "VIEWS PASS" && [ "`cat $(VIEWS)/check_$$mode/check.status`" = 0 ] \
	    || { echo "spare-check-views: $$mode mode failed"; exit 1; }; \
	done

# The function mode's slow view with release 1.3's reset groups put
# back, which time both resets as data against both clocks, must fail
# the reset items of both pins
SPARE_DATA_ARCS = views/compact/$(DESIGN_NAME)_slow.lib

spare-check-views-negative-by-mode: $(FINAL)/6_final.odb $(VIEW_SDC)
	mkdir -p $(VIEWS)/negative_reset
	python3 flow/break_views.py groups rst_pix_n,rst_fab_n $(SPARE_DATA_ARCS) \
	  $(call spare_committed,func,slow) $(VIEWS)/negative_reset/$(DESIGN_NAME)_func_slow.lib
	$(call spare_check_views,func,$(VIEWS)/negative_reset/$(DESIGN_NAME)_func_slow.lib,$(call spare_committed,func,fast),$(VIEWS)/negative_reset)
	$(call views_fail,$(VIEWS)/negative_reset,^FAIL *slow *rst_pix_n: no clock check)
	$(call views_fail,$(VIEWS)/negative_reset,^FAIL *slow *rst_fab_n .*setup_rising)
	@echo "spare-check-views failed on the release 1.3 reset groups, as expected"

.PHONY: spare-views-liberty spare-check-views-by-mode spare-check-views-negative-by-mode
