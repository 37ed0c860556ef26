# ============================================================================
# trial.mk : trial metal-only change on the 1.3 final layout
# ============================================================================

TRIAL_DIR     := $(BUILD)/trial
TRIAL_PATCH   := eco/trial_minor_sync.patch
TRIAL_VARIANT := trial
TRIAL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/tdic/$(TRIAL_VARIANT)
TRIAL_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/tdic/$(TRIAL_VARIANT)
TRIAL_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/tdic/$(TRIAL_VARIANT)

# The start is this build's final layout. A base from another build folder
# (TRIAL_BASE=...) is only read, and is never rebuilt from here.
TRIAL_BASE ?= $(FLOW_RESULTS)
TRIAL_OWN_BASE := $(filter $(abspath $(FLOW_RESULTS)),$(abspath $(TRIAL_BASE)))

.PHONY: trial trial-rtl trial-synth trial-layout trial-final trial-report trial-signoff

trial: trial-synth trial-final
	$(MAKE) --no-print-directory trial-report

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# The patched files are written to a scratch folder and copied in only where
# their content changed, so that synthesis runs again only on a new patch.
TRIAL_SRC   := $(TRIAL_DIR)/src
TRIAL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
TRIAL_RTL   := $(addprefix $(TRIAL_SRC)/,$(TRIAL_FILES))

trial-rtl:
	rm -rf $(TRIAL_DIR)/patching
	mkdir -p $(TRIAL_DIR)/patching $(TRIAL_SRC)
	tar -cf - $(TRIAL_FILES) | tar -xf - -C $(TRIAL_DIR)/patching
	patch -s -p1 -d $(TRIAL_DIR)/patching --no-backup-if-mismatch < $(TRIAL_PATCH)
	cd $(TRIAL_DIR)/patching && for file in $(TRIAL_FILES); do \
	    cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; \
	done
	rm -rf $(TRIAL_DIR)/patching

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference for equivalence
# ----------------------------------------------------------------------------
TRIAL_SYNTH := $(TRIAL_DIR)/synth

trial-synth: FLOW_SYNTH = $(TRIAL_SYNTH)
trial-synth: FLOW_RTL = $(TRIAL_RTL)
trial-synth: trial-rtl $(FLOW_SRAM_LIBS)
	$(call flow_stage,trial-synth,none,$(TRIAL_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(FLOW_SRAM_LIBS),$(TRIAL_SYNTH)/1_2_yosys.v,\
	    mkdir -p $(TRIAL_SYNTH) && $(SYNTH_RUN))

# ----------------------------------------------------------------------------
# Metal-only change on the final layout
# ----------------------------------------------------------------------------
# The change names the synchronizer that gets the third stage and the load
# that the spare buffer drives. The spare group, clock leaf, reset and shift
# enable nets are chosen by the script.
TRIAL_SYNC        ?= u_cdc/u_sync_clearing
TRIAL_BUFFER_LOAD ?= u_arb/u_read_info/g_slice\[1\].bits\[3\]$$_DFF_PN0_/D

# Synthesis and the router give results that follow the thread count, so
# the trial always runs at the count that its record was made at.
TRIAL_CORES ?= 4

trial-synth trial-layout trial-final trial-report: private FLOW_CORES = $(TRIAL_CORES)

TRIAL_ENV = FLOW_ROOT=$(CURDIR) TRIAL_START_DB=$(abspath $(TRIAL_BASE))/6_final.odb \
    TRIAL_RESULTS=$(abspath $(TRIAL_RESULTS)) TRIAL_REPORTS=$(abspath $(TRIAL_REPORTS)) \
    TRIAL_SYNC='$(TRIAL_SYNC)' TRIAL_BUFFER_LOAD='$(TRIAL_BUFFER_LOAD)'

trial-layout: $(if $(TRIAL_OWN_BASE),final)
	$(call flow_stage,trial-layout,none,$(TRIAL_BASE)/6_final.odb $(TRIAL_BASE)/6_final.sdc flow/trial_eco.tcl flow/fastroute.tcl flow/trial.mk,$(TRIAL_RESULTS)/6_1_fill.odb,\
	    mkdir -p $(TRIAL_RESULTS) $(TRIAL_REPORTS) $(TRIAL_LOGS) && \
	    rm -f $(TRIAL_RESULTS)/6_1_fill.odb && \
	    set -o pipefail && $(TRIAL_ENV) $(PNR_RUN) flow/trial_eco.tcl 2>&1 | tee $(TRIAL_LOGS)/6_0_trial_eco.log | grep '^trial' && \
	    test -f $(TRIAL_RESULTS)/6_1_fill.odb && \
	    cp $(TRIAL_BASE)/6_final.sdc $(TRIAL_RESULTS)/6_1_fill.sdc && \
	    cp $(TRIAL_BASE)/6_final.sdc $(TRIAL_RESULTS)/6_final.sdc)

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and GDS of the variant
# ----------------------------------------------------------------------------
trial-final: trial-layout $(FLOW_SRAM_LIBS)
	$(call flow_stage,trial-final,trial-layout,flow/config.mk,$(TRIAL_RESULTS)/6_final.gds,\
	    $(FLOW_ORFS) FLOW_VARIANT=$(TRIAL_VARIANT) do-6_report do-gds)

# ----------------------------------------------------------------------------
# Slack of the changed paths, one mode and corner a session
# ----------------------------------------------------------------------------
# The same points are timed on the start layout, where the spare flip-flop
# is not yet in the chain.
TRIAL_TIMING := $(TRIAL_REPORTS)/trial_timing.txt
TRIAL_CHECKS := func_fr:slow func_fr:fast scan_shift:slow scan_shift:fast

trial-report:
	rm -f $(TRIAL_TIMING)
	for layout in base trial; do for check in $(TRIAL_CHECKS); do \
	    mode=$${check%%:*}; corner=$${check##*:}; \
	    db=$(abspath $(TRIAL_RESULTS))/6_final.odb; [ $$layout = base ] && db=$(abspath $(TRIAL_BASE))/6_final.odb; \
	    libs="$(CHECK_LIBS_slow)"; [ $$corner = fast ] && libs="$(CHECK_LIBS_fast)"; \
	    TRIAL_DB=$$db TRIAL_LIBS="$$libs" TRIAL_LAYOUT=$$layout TRIAL_MODE=$$mode TRIAL_CORNER=$$corner \
	    TRIAL_SDC=$(CURDIR)/constraints/tdic_$$mode.sdc TRIAL_POINTS=$(abspath $(TRIAL_REPORTS))/trial_points.txt \
	    TRIAL_SPEF=$(abspath $(TRIAL_REPORTS))/$${layout}_$${mode}_$$corner.spef TRIAL_REPORT=$(abspath $(TRIAL_TIMING)) \
	        $(PNR_RUN) eco/trial_timing.tcl > $(TRIAL_REPORTS)/timing_$${layout}_$${mode}_$$corner.log 2>&1 || \
	        { tail -5 $(TRIAL_REPORTS)/timing_$${layout}_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(TRIAL_REPORTS)/trial_changes.txt $(TRIAL_TIMING)

# ----------------------------------------------------------------------------
# Sign-off of the variant
# ----------------------------------------------------------------------------
# Only the checks that a metal-only change can break are run.
TRIAL_SIGNOFF_CHECKS := frozen,equiv,slack,drc,lvs,electrical,routing,antenna,crossings,clocks,structure

trial-signoff: trial
	signoff run signoff/tdic_trial.toml --only $(TRIAL_SIGNOFF_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/trial \
	    -D base=$(TRIAL_BASE) -D results=$(TRIAL_RESULTS) -D synth=$(TRIAL_SYNTH)/1_2_yosys.v
