# ============================================================================
# eq_fold.mk : working RTL against the release 1.3.1 RTL
# ============================================================================

EQF_WORK     ?= $(BUILD)/eq-fold
EQF_BUDGET   ?= 600
EQF_THREADS  ?= $(THREADS)
EQF_REFERENCE = tests/fold
# A copy of the sources with its own design.json and rtl/, for example a planted fault
EQF_SOURCE   ?= $(CURDIR)
EQF_LIB       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQF_TECH_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EQF_PLANT    := tests/fold/lane1_clear_leak.patch

.PHONY: eq-fold eq-fold-planted

# ----------------------------------------------------------------------------
# File check and the unit proofs
# ----------------------------------------------------------------------------
eq-fold:
	@status=0; start=$$(date +%s); \
	tools/eq_fold.sh $(EQF_WORK) $(EQF_REFERENCE) $(EQF_SOURCE) $(EQF_BUDGET) $(EQF_THREADS) \
	    $(EQF_LIB) $(EQF_TECH_LEF) || status=1; \
	echo "eq-fold: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) against release 1.3.1 after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ----------------------------------------------------------------------------
# Planted leak
# ----------------------------------------------------------------------------
# Passes only if the register file's proof against 1.3.1 finds a difference
# (exit 1) while the file check and the other units still pass.
eq-fold-planted:
	rm -rf $(EQF_WORK)-planted
	mkdir -p $(EQF_WORK)-planted/src
	cp -r design.json rtl $(EQF_WORK)-planted/src/
	patch -s -p1 -d $(EQF_WORK)-planted/src --no-backup-if-mismatch < $(EQF_PLANT)
	! tools/eq_fold.sh $(EQF_WORK)-planted/run $(EQF_REFERENCE) $(EQF_WORK)-planted/src $(EQF_BUDGET) \
	    $(EQF_THREADS) $(EQF_LIB) $(EQF_TECH_LEF) > $(EQF_WORK)-planted/run.log 2>&1
	grep -E '^  1\.3\.1: not proved .*\(eqcheck exit 1\)$$' $(EQF_WORK)-planted/run.log
	grep '^regs: FAIL' $(EQF_WORK)-planted/run.log
	grep -q '^files: PASS' $(EQF_WORK)-planted/run.log
	grep -q '^cdc: PASS' $(EQF_WORK)-planted/run.log
	grep -q '^revision: PASS' $(EQF_WORK)-planted/run.log
	@echo "eq-fold-planted: PASS, the lane 1 clear of bits 0 to 6 is caught"
