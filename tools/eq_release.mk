# ============================================================================
# eq_release.mk : working RTL against the release 1.1 RTL
# ============================================================================

EQR_BASE    ?= a26a113
EQR_WORK    ?= $(BUILD)/eq-release
EQR_BUDGET  ?= 1800
EQR_THREADS ?= $(THREADS)
# A copy of the sources with its own design.json, for example a planted fault
EQR_SOURCE  ?= $(CURDIR)
EQR_RTL      = $(addprefix $(EQR_SOURCE)/,$(shell python3 -c \
               'import json; print(" ".join(json.load(open("$(EQR_SOURCE)/design.json"))["files"]))'))
EQR_LIBS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(FLOW_SRAM_LIB_DIR)/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eq-release

# ----------------------------------------------------------------------------
# Synthesis of the working RTL, then the check against the base
# ----------------------------------------------------------------------------
# The flow's synthesis script and settings, in a folder of its own so that
# the layout's netlist is left alone. Any failure, time-out or missing
# verdict ends in FAIL.
eq-release: FLOW_SYNTH = $(EQR_WORK)/synth
eq-release: FLOW_RTL = $(EQR_RTL)
.SECONDEXPANSION:
eq-release: $$(FLOW_SRAM_LIBS)
	@status=0; start=$$(date +%s); \
	rm -rf $(FLOW_SYNTH); \
	mkdir -p $(FLOW_SYNTH); \
	$(SYNTH_RUN) || { status=1; tail -5 $(FLOW_SYNTH)/synth.log; }; \
	if [ $$status -eq 0 ]; then \
	    tools/eq_release.sh $(EQR_WORK) $(EQR_BASE) $(FLOW_SYNTH)/1_2_yosys.v $(FLOW_SYNTH)/stages \
	        $(EQR_BUDGET) $(EQR_THREADS) $(EQR_LIBS) || status=1; \
	fi; \
	echo "eq-release: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) against $(EQR_BASE) after $$(( $$(date +%s) - start )) s"; \
	exit $$status
