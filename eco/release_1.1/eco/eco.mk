# ============================================================================
# eco.mk : release 1.1 ECO on the signed-off 1.0 layout
# ============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_FROZEN  := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Patched copy of the frozen RTL and testbench
# ----------------------------------------------------------------------------
# The copy is written to a scratch folder and moved in only where a file's
# content changed, so that the stages after it see dates that follow content.
eco-src:
	rm -rf $(ECO_DIR)/patching
	mkdir -p $(ECO_DIR)/patching $(ECO_SRC)
	tar -cf - $(ECO_FROZEN) | tar -xf - -C $(ECO_DIR)/patching
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_DIR)/patching --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_DIR)/patching && find . -type f | while read file; do \
	    cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; \
	done
	python3 eco/design_copy.py --design design.json --src $(ECO_SRC) --out $(ECO_DIR)/patching/design.json
	cmp -s $(ECO_DIR)/patching/design.json $(ECO_DESIGN) || cp $(ECO_DIR)/patching/design.json $(ECO_DESIGN)
	rm -rf $(ECO_DIR)/patching

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference for equivalence
# ----------------------------------------------------------------------------
ECO_SYNTH := $(ECO_DIR)/synth
ECO_RTL   := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-synth eco-layout eco-final

eco-synth: FLOW_SYNTH = $(ECO_SYNTH)
eco-synth: FLOW_RTL = $(ECO_RTL)
eco-synth: eco-src $(FLOW_SRAM_LIBS)
	$(call flow_stage,eco-synth,none,$(ECO_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(FLOW_SRAM_LIBS),$(ECO_SYNTH)/1_2_yosys.v,\
	    mkdir -p $(ECO_SYNTH) && $(SYNTH_RUN))

# ----------------------------------------------------------------------------
# ECO on the 1.0 final database
# ----------------------------------------------------------------------------
# The ECO is a flow variant of its own, so its results sit beside 1.0's.
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/tdic/eco
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/tdic/eco
ECO_WORK    := $(ECO_DIR)/layout
ECO_CORES   ?= 8
ECO_ORFS     = $(FLOW_ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES)
ECO_SCRIPTS := eco/ahb_error.tcl eco/eco_route.tcl eco/eco_timing.tcl flow/fastroute.tcl

ECO_HOLD_MARGIN := 0.05
ECO_MODES       := func_fr func_hr scan_shift scan_capture

# Slack of every endpoint behind a changed net, one mode and corner a
# session: $(1) database, $(2) hold or setup, $(3) corner, $(4) routed,
# $(5) report
define eco_judge
	for mode in $(ECO_MODES); do \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_DB=$(abspath $(1)) ECO_TOUCHED=$(abspath $(ECO_WORK))/touched.txt \
	    ECO_LIBS="$(abspath $(CHECK_LIBS_$(3)))" ECO_SDC=$(CURDIR)/constraints/tdic_$$mode.sdc ECO_MODE=$$mode ECO_CORNER=$(3) \
	    ECO_CHECK=$(2) ECO_MARGIN=$(if $(filter hold,$(2)),$(ECO_HOLD_MARGIN),0) ECO_ROUTED=$(4) \
	    ECO_REPORT=$(abspath $(5)) ECO_SHORT=$(abspath $(ECO_WORK))/short.txt \
	    ECO_LOG=$(abspath $(ECO_WORK))/timing_$(2)_$${mode}_$(3)_round$(ECO_ROUND).log \
	        $(PNR_RUN) eco/eco_timing.tcl > $(ECO_WORK)/timing_$(2)_$${mode}_$(3)_round$(ECO_ROUND).log 2>&1 || \
	        { tail -5 $(ECO_WORK)/timing_$(2)_$${mode}_$(3)_round$(ECO_ROUND).log; exit 1; }; \
	done
endef

# Placement and route, then hold in every mode at the fast corner on the
# extracted wires. Endpoints short of the margin get a delay cell in a
# second round, which places and routes the cells again from the start
# database.
.PHONY: eco-layout-steps eco-round

ECO_ROUND ?= 1

eco-round:
	rm -f $(ECO_WORK)/short.txt $(ECO_WORK)/judge_round$(ECO_ROUND).txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/ahb_error.tcl RUN_LOG_NAME_STEM=6_0_ahb_error \
	    ECO_START_DB=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_PLACED_DB=$(abspath $(ECO_WORK))/placed.odb \
	    ECO_TOUCHED=$(abspath $(ECO_WORK))/touched.txt ECO_HOLD_PADS=$(abspath $(ECO_WORK))/pads.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	    ECO_PLACED_DB=$(abspath $(ECO_WORK))/placed.odb
	$(call eco_judge,$(ECO_RESULTS)/6_1_fill.odb,hold,fast,1,$(ECO_WORK)/judge_round$(ECO_ROUND).txt)
	cat $(ECO_WORK)/judge_round$(ECO_ROUND).txt

eco-layout-steps:
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS)
	$(MAKE) --no-print-directory eco-round ECO_ROUND=1
	if [ -s $(ECO_WORK)/short.txt ]; then \
	    sort -u $(ECO_WORK)/short.txt > $(ECO_WORK)/pads.txt && \
	    $(MAKE) --no-print-directory eco-round ECO_ROUND=2 || exit 1; \
	    if [ -s $(ECO_WORK)/short.txt ]; then echo "ECO: FAIL hold still short after one round of pads"; exit 1; fi; \
	fi
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call eco_judge,$(ECO_RESULTS)/6_1_fill.odb,setup,slow,1,$(ECO_WORK)/judge_setup.txt)
	cat $(ECO_WORK)/judge_round*.txt $(ECO_WORK)/judge_setup.txt > $(ECO_REPORTS)/eco_timing.txt
	cat $(ECO_REPORTS)/eco_timing.txt

eco-layout: eco-synth final
	$(call flow_stage,eco-layout,final,$(ECO_SCRIPTS) flow/config.mk eco/eco.mk,$(ECO_RESULTS)/6_1_fill.odb,\
	    $(MAKE) --no-print-directory eco-layout-steps)

# ----------------------------------------------------------------------------
# Final database, DEF, netlist, SPEF and GDS of the ECO
# ----------------------------------------------------------------------------
# The steps alone serve a planted fault, whose copy keeps the 1.0 results.
.PHONY: eco-final-steps

eco-final-steps:
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

eco-final: eco-layout
	$(call flow_stage,eco-final,eco-layout,flow/config.mk,$(ECO_RESULTS)/6_final.gds,\
	    $(MAKE) --no-print-directory eco-final-steps)

# ----------------------------------------------------------------------------
# ECO against 1.0: HCLK tree and AHB output slack in func_fr
# ----------------------------------------------------------------------------
# The parasitics are the own checks' extraction of each final layout.
ECO_COMPARE := $(ECO_DIR)/compare.txt

.PHONY: eco-compare

eco-compare: $(CHECK_WORK)/6_final.spef
	$(MAKE) --no-print-directory BUILD=$(ECO_DIR) FLOW_RESULTS=$(ECO_RESULTS) DESIGN_JSON=$(ECO_DESIGN) \
	    $(ECO_DIR)/checks/6_final.spef
	rm -f $(ECO_COMPARE)
	for layout in 1.0 1.1; do for corner in slow fast; do \
	    if [ $$layout = 1.0 ]; then results=$(FLOW_RESULTS); spef=$(CHECK_WORK)/6_final.spef; \
	    else results=$(ECO_RESULTS); spef=$(ECO_DIR)/checks/6_final.spef; fi; \
	    libs="$(CHECK_LIBS_slow)"; [ $$corner = fast ] && libs="$(CHECK_LIBS_fast)"; \
	    ECO_LIBS="$$libs" ECO_DEF=$$results/6_final.def ECO_SPEF=$$spef ECO_SDC=constraints/tdic_func_fr.sdc \
	    ECO_LAYOUT=$$layout ECO_CORNER=$$corner ECO_REPORT=$(ECO_COMPARE) \
	        $(CHECK_TIMER) eco/eco_report.tcl > $(ECO_DIR)/compare_$${layout}_$$corner.log 2>&1 || \
	        { tail -5 $(ECO_DIR)/compare_$${layout}_$$corner.log; exit 1; }; \
	done; done
	cat $(ECO_COMPARE)
