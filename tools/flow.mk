# ====================================================================
# flow.mk
# Tool commands of the compare engine build
# ====================================================================

# ====================================================================
# Synthesis (gatesyn)
# ====================================================================

SYNTH_THREADS  = 8
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dl* \
                 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp \
                 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*

# $(1) output folder, $(2) RTL files, $(3) optional environment of the
# run, such as a speed grade's period for the constraints
define run_synthesis
	mkdir -p $(1)
	cd $(DESIGN_HOME) && $(3) \
	  SYNTH_DIR=$(1) DESIGN_NAME=$(DESIGN_NAME) TAPS=$(TAPS) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef SC_LEF=$(KIT_DIR)/lef/sg13g2_stdcell.lef \
	  SYNTH_SDC=$(CE_SDC_FILE) RTL_FILES="$(2)" \
	  gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1
endef

# ====================================================================
# Layout (laypnr in the stock flow)
# ====================================================================

LAYOUT_EXE = /usr/local/bin/laypnr

# laypnr reads its effort from PNR_EFFORT; high adds to setup repair
PNR_EFFORT ?= high

ORFS = PNR_EFFORT=$(PNR_EFFORT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(DESIGN_HOME)/flow/config.mk \
       WORK_HOME=$(WORK_HOME) SYNTH_DIR=$(SYNTH_DIR) \
       OPENROAD_EXE=$(LAYOUT_EXE)

# Sessions of their own on a saved stage
LAYOUT_RUN = $(LAYOUT_EXE) -no_init -threads $(NUM_CORES) -exit

# $(1) saved stage, $(2) DEF to write
define write_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_RUN) $(DESIGN_HOME)/flow/write_def.tcl > $(2).log 2>&1
endef
