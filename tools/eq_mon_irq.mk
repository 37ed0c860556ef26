# ============================================================================
# eq_mon_irq.mk : release 1.3.1 RTL against the release 1.3 RTL
# ============================================================================

EQM_WORK    ?= $(BUILD)/eq-mon-irq
EQM_BUDGET  ?= 600
EQM_THREADS ?= $(THREADS)
EQM_LIB      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQM_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EQM_PLANT   := tests/mon_irq/lane1_clear_leak.patch

.PHONY: eq-mon-irq eq-mon-irq-planted

# ----------------------------------------------------------------------------
# File check and the proofs of the register file and the crossing unit
# ----------------------------------------------------------------------------
# The register file is compared with ahb_irq left out and the read bits of
# the change masked (tests/mon_irq/regs_compare.v). Any difference, time-out
# or undecided proof ends in FAIL.
eq-mon-irq: mon-irq-src
	@status=0; start=$$(date +%s); \
	tools/eq_mon_irq.sh $(EQM_WORK) rtl $(MON_IRQ_SRC)/rtl $(EQM_BUDGET) $(EQM_THREADS) $(EQM_LIB) $(EQM_TECH_LEF) || status=1; \
	echo "eq-mon-irq: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The same proof on a copy of the patched RTL in which lane 1 also clears
# IRQ_STATUS bits 0 to 6; it passes only if the register file's proof fails.
eq-mon-irq-planted: mon-irq-src
	rm -rf $(EQM_WORK)-planted
	mkdir -p $(EQM_WORK)-planted/src
	cp -r $(MON_IRQ_SRC)/rtl $(EQM_WORK)-planted/src/
	patch -s -p1 -d $(EQM_WORK)-planted/src --no-backup-if-mismatch < $(EQM_PLANT)
	! tools/eq_mon_irq.sh $(EQM_WORK)-planted/run rtl $(EQM_WORK)-planted/src/rtl $(EQM_BUDGET) $(EQM_THREADS) \
	    $(EQM_LIB) $(EQM_TECH_LEF) > $(EQM_WORK)-planted/run.log 2>&1
	grep '^regs: FAIL' $(EQM_WORK)-planted/run.log
	grep -q '^cdc: PASS' $(EQM_WORK)-planted/run.log
	@echo "eq-mon-irq-planted: PASS, the leak into bits 0 to 6 is caught"
