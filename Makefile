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
-include flow/frozen.mk
-include flow/flow.mk
-include tests/scan/scan.mk
-include tests/xprop/xprop.mk
-include handoff/handoff.mk
-include signoff/checks.mk
-include tests/timed/timed.mk
-include tests/review/review.mk
-include tests/fold/fold.mk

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
# runs synthesis to GDS, builds release 1.1's placed pins for the frozen
# outline check, and then runs the sign-off command and the project's own
# checks on the final layout.
.PHONY: signoff signoff-run signoff-own drc-extra
SIGNOFF_OUT ?= $(BUILD)/signoff/tdic

signoff: final frozen-start
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

signoff-run:
	signoff run signoff/tdic.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# The kit's extra DRC rules on the final GDS, a drc run of its own that can
# go beside the whole run.
drc-extra: final
	signoff run signoff/tdic_extra_drc.toml -j $(THREADS) --only drc --out $(BUILD)/signoff/drc_extra

# Each own check runs even after another has failed.
signoff-own:
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory equivalence-netlist EQ_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory timed-rateswitch || status=1; \
	$(MAKE) --no-print-directory eq-fold eq-fold-planted || status=1; \
	echo "own checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
