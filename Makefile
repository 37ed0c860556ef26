# ============================================================================
# Makefile : TDIC build, test and hand-off targets
# ============================================================================

SHELL       := /bin/bash
BUILD       ?= build
DESIGN_JSON ?= design.json
THREADS     ?= 4

.PHONY: all help
all: help

help:
	@echo "Targets: model, bench, synth, place, ci-flow, signoff, handoff"

# ----------------------------------------------------------------------------
# Area fragments
# ----------------------------------------------------------------------------
-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include tests/tests.mk
-include flow/flow.mk
-include tests/scan/scan.mk
-include tests/xprop/xprop.mk
-include handoff/handoff.mk
-include signoff/checks.mk
-include tests/timed/timed.mk
-include eco/eco.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
.PHONY: ci ci-early
ci:
	bash tests/ci.sh

ci-early:
	FLOW_DB=$(abspath $(FLOW_RESULTS))/3_3_place_gp.odb FLOW_DEF=$(abspath $(FLOW_RESULTS))/3_3_place_gp.def \
	    $(PNR_RUN) flow/write_def.tcl
	signoff run signoff/tdic.toml -j $(THREADS) --out $(BUILD)/signoff/ci-early \
	    --early $(FLOW_RESULTS)/3_3_place_gp.def

# ----------------------------------------------------------------------------
# Full sign-off from committed files
# ----------------------------------------------------------------------------
# Every stage is rebuilt when its inputs change, so from a clean checkout this
# runs synthesis to GDS for release 1.0, then the release 1.1 ECO on its final
# database, then the sign-off command on both, the project's own checks on the
# ECO layout, and last the ECO's HCLK tree and AHB outputs against 1.0.
.PHONY: signoff signoff-run signoff-run-eco signoff-own signoff-own-eco
SIGNOFF_OUT     ?= $(BUILD)/signoff/tdic
SIGNOFF_ECO_OUT ?= $(BUILD)/signoff/tdic_eco

signoff: final eco-final
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-run-eco || status=1; \
	$(MAKE) --no-print-directory signoff-own-eco || status=1; \
	$(MAKE) --no-print-directory eco-compare || status=1; \
	exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

signoff-run:
	signoff run signoff/tdic.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

signoff-run-eco:
	signoff run signoff/tdic_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_ECO_OUT)

# Each own check runs even after another has failed.
signoff-own:
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory equivalence-netlist EQ_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory timed-rateswitch || status=1; \
	echo "own checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# The same checks on the ECO layout, against the patched design, with their
# work under the ECO's own build folder
signoff-own-eco:
	$(MAKE) --no-print-directory signoff-own BUILD=$(ECO_DIR) FLOW_RESULTS=$(ECO_RESULTS) DESIGN_JSON=$(ECO_DESIGN) \
	    EQ_HINTS=$(ECO_SYNTH)/stages
