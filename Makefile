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
