# ============================================================================
# tools.mk : team synthesis and layout tool commands
# ============================================================================

# ----------------------------------------------------------------------------
# Layout (takes OpenROAD's command line and Tcl)
# ----------------------------------------------------------------------------
PNR_EXE ?= /usr/local/bin/laypnr
PNR_RUN  = $(PNR_EXE) -no_init -threads $(FLOW_CORES) -exit

# The tree builder spends skew on timing unless it is bounded.
PNR_CTS_ARGS = -max_skew 0.15

# Settings of the layout program's own, read ahead of global placement.
PNR_SETTINGS_TCL = tools/pnr_settings.tcl

# Repair messages of its own, read by the cell census.
PNR_CENSUS_TCL = tools/pnr_census.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_EXE     ?= gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_LIB_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

SYNTH_RUN = SYNTH_TOP=tdic \
    SYNTH_RTL="$(abspath $(FLOW_RTL))" \
    SYNTH_SDC=$(abspath $(FLOW_SDC)) \
    SYNTH_SDC_DIR=/opt/signoff \
    SYNTH_OUT=$(abspath $(FLOW_SYNTH)) \
    SYNTH_REPORTS=$(abspath $(FLOW_SYNTH)) \
    SYNTH_THREADS=$(FLOW_CORES) \
    SYNTH_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    SYNTH_LIBS="$(SYNTH_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(FLOW_SRAM_LIB_DIR)/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib" \
    SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*" \
    $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(FLOW_SYNTH)/synth.log 2>&1

-include tools/sim.mk

# ----------------------------------------------------------------------------
# Equivalence: RTL to synthesis, synthesis to the placed netlist
# ----------------------------------------------------------------------------
EQUIV_STAGE ?= 3_place

.PHONY: equiv
equiv:
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(FLOW_RESULTS))/$(EQUIV_STAGE).odb \
	    $(abspath $(FLOW_RESULTS))/$(EQUIV_STAGE).v > $(FLOW_WORK)/equiv_netlist.tcl
	$(PNR_RUN) $(FLOW_WORK)/equiv_netlist.tcl > $(FLOW_WORK)/equiv_netlist.log 2>&1
	tools/equiv.sh $(FLOW_WORK)/equiv "$(abspath $(FLOW_RTL))" $(abspath $(FLOW_SYNTH))/1_2_yosys.v \
	    $(abspath $(FLOW_SYNTH))/stages $(abspath $(FLOW_RESULTS))/$(EQUIV_STAGE).v \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(abspath $(FLOW_SRAM_LIB_DIR))/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
-include tools/eqcheck.mk
-include tools/eq_release.mk
-include tools/eq_units.mk
-include tools/checks.mk
-include tools/handoff.mk
-include tools/eq_fold.mk
