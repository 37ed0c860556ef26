# ============================================================================
# eq_revision.mk : revision ties against the release 1.2 RTL
# ============================================================================

# Release 1.2 is tag v1.2; its commit is named, so that a clone without
# tags runs the check too.
EQV_BASE     ?= 2b047ea
EQV_WORK     ?= $(BUILD)/eq-revision
EQV_BUDGET   ?= 300
EQV_THREADS  ?= $(THREADS)
# A copy of the sources with its own design.json and rtl/, for example a planted fault
EQV_SOURCE   ?= $(CURDIR)
EQV_LIB       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQV_TECH_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EQV_DONT_USE  = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# Register file in each release
EQV_UNIT_BASE = rtl/tdic_ahb_regs.v rtl/tdic_clk_gate.v
EQV_UNIT      = rtl/tdic_revision.v rtl/tdic_ahb_regs.v rtl/tdic_clk_gate.v

# The only files of design.json that may differ from the base
EQV_CHANGED   = rtl/tdic_ahb_regs.v rtl/tdic_revision.v
EQV_NEW       = rtl/tdic_revision.v

.PHONY: eq-revision

# ----------------------------------------------------------------------------
# File check and the two register-by-register proofs
# ----------------------------------------------------------------------------
# Any difference, missing file, time-out or undecided proof ends in FAIL.
eq-revision:
	@status=0; start=$$(date +%s); \
	EQV_UNIT_BASE="$(EQV_UNIT_BASE)" EQV_UNIT="$(EQV_UNIT)" EQV_CHANGED="$(EQV_CHANGED)" \
	EQV_NEW="$(EQV_NEW)" EQV_DONT_USE="$(EQV_DONT_USE)" \
	    tools/eq_revision.sh $(EQV_WORK) $(EQV_BASE) $(EQV_SOURCE) $(EQV_BUDGET) $(EQV_THREADS) \
	    $(EQV_LIB) $(EQV_TECH_LEF) || status=1; \
	echo "eq-revision: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) against $(EQV_BASE) after $$(( $$(date +%s) - start )) s"; \
	exit $$status
