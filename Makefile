# ============================================================================
# Makefile : TDIC build, test and hand-off targets
# ============================================================================

SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 4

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
