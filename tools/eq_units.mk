# ============================================================================
# eq_units.mk : gated units against the release 1.1 RTL
# ============================================================================

EQU_BASE    ?= a26a113
EQU_WORK    ?= $(BUILD)/eq-units
EQU_BUDGET  ?= 1200
EQU_THREADS ?= $(THREADS)
# A copy of the sources with its own rtl/, for example a planted fault
EQU_SOURCE  ?= $(CURDIR)
EQU_UNITS   ?= tdic_write_queue tdic_arbiter tdic_lookup
# Every width at which the units place a gated register
EQU_WIDTHS  ?= $(sort $(shell cat $(addprefix $(EQU_SOURCE)/rtl/,$(sort $(foreach unit,$(EQU_UNITS),\
               $(EQU_FILES_$(unit))))) | grep -o 'tdic_gated_reg \#(\.WIDTH([0-9]*))' | grep -o '[0-9][0-9]*'))

# Unit files, the same names in both releases
EQU_FILES_tdic_write_queue = tdic_write_queue.v
EQU_FILES_tdic_arbiter     = tdic_arbiter.v tdic_write_queue.v
EQU_FILES_tdic_lookup      = tdic_lookup.v tdic_class_table.v

EQU_ENABLE_MODEL = $(CURDIR)/tools/eq_gated_reg.v
EQU_GATE_MODEL   = $(EQU_SOURCE)/rtl/tdic_gated_reg.v $(EQU_SOURCE)/rtl/tdic_clk_gate.v \
                   $(CURDIR)/tools/eq_clock_gate_cell.v

.PHONY: eq-units

# ----------------------------------------------------------------------------
# Gated register against the enable register
# ----------------------------------------------------------------------------
# The clock is a free input here (global clock model), so the latch and the
# AND of the gate cell are proved to pass exactly the edges at which en is
# high. The unit proofs then read the enable register in its place.
define equ_gate
	EQU_TOP=tdic_gated_reg EQU_CLOCK=global EQU_PARAMS="WIDTH $(1)" \
	EQU_REFERENCE="$(EQU_ENABLE_MODEL)" EQU_REFERENCE_TIES="te 1'b0" \
	EQU_REVISED="$(EQU_GATE_MODEL)" EQU_REVISED_TIES="te 1'b0" \
	YOSYS_MAX_THREADS=$(EQU_THREADS) tools/eq_units.sh tdic_gated_reg_$(1) $(EQU_WORK)/tdic_gated_reg_$(1) $(EQU_BUDGET) || status=1;
endef

# ----------------------------------------------------------------------------
# Unit of release 1.2 against the same unit of the base
# ----------------------------------------------------------------------------
# In the block clk and gate_clk come from two root gates with one enable, so
# the unit is checked with gate_clk tied to clk and scan held off.
define equ_unit
	EQU_TOP=$(1) EQU_CLOCK=edge \
	EQU_REFERENCE="$(addprefix $(abspath $(EQU_WORK))/base/rtl/,$(EQU_FILES_$(1)))" EQU_REFERENCE_TIES="" \
	EQU_REVISED="$(addprefix $(EQU_SOURCE)/rtl/,$(EQU_FILES_$(1))) $(EQU_ENABLE_MODEL)" \
	EQU_REVISED_TIES="gate_clk clk scan_en 1'b0" \
	YOSYS_MAX_THREADS=$(EQU_THREADS) tools/eq_units.sh $(1) $(EQU_WORK)/$(1) $(EQU_BUDGET) || status=1;
endef

# Any missing file, time-out or undecided proof ends in FAIL.
eq-units:
	@status=0; start=$$(date +%s); \
	rm -rf $(EQU_WORK)/base; \
	mkdir -p $(EQU_WORK)/base; \
	git archive $(EQU_BASE) rtl | tar -x -C $(EQU_WORK)/base || status=1; \
	$(foreach width,$(EQU_WIDTHS),$(call equ_gate,$(width))) \
	$(foreach unit,$(EQU_UNITS),$(call equ_unit,$(unit))) \
	echo "eq-units: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) against $(EQU_BASE) after $$(( $$(date +%s) - start )) s"; \
	exit $$status
