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
-include signoff/spare_used.mk
-include tests/timed/timed.mk
-include tests/review/review.mk
-include tests/fold/fold.mk
-include flow/trial.mk
-include flow/mon_irq.mk
-include tools/eq_mon_irq.mk
-include eco/mon_irq_faults.mk
-include signoff/mon_irq_checks.mk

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
# outline check, checks the 1.3 final layout against the committed digest of
# the release 1.3 cells, makes the release 1.3.1 change on it, and then runs
# the sign-off command and the project's own checks on both layouts, one
# whole sign-off at a time.
.PHONY: signoff signoff-run signoff-own signoff-run-mon-irq signoff-own-mon-irq drc-extra drc-extra-mon-irq
SIGNOFF_OUT         ?= $(BUILD)/signoff/tdic
SIGNOFF_MON_IRQ_OUT ?= $(BUILD)/signoff/tdic_mon_irq

signoff: final frozen-start mon-irq
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory signoff-run-mon-irq || status=1; \
	$(MAKE) --no-print-directory signoff-own-mon-irq || status=1; \
	exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

signoff-run:
	signoff run signoff/tdic.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

signoff-run-mon-irq: mon-irq-src
	signoff run signoff/tdic_mon_irq.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_MON_IRQ_OUT)

# The kit's extra DRC rules on the final GDS, a drc run of its own that can
# go beside the whole run.
drc-extra: final
	signoff run signoff/tdic_extra_drc.toml -j $(THREADS) --only drc --out $(BUILD)/signoff/drc_extra

# Like signoff-run-mon-irq, it reads the change that make mon-irq built.
drc-extra-mon-irq: mon-irq-src
	signoff run signoff/tdic_mon_irq_extra_drc.toml -j $(THREADS) --only drc --out $(BUILD)/signoff/drc_extra_mon_irq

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

# The same checks on the release 1.3.1 layout, with the patched RTL and
# testbench, the list of used spares and the new chain lengths, and the
# checks of the change itself: clock wiring and masks against 1.3, the
# planted cases of the checks that read the list (targets in flow/mon_irq.mk)
# and the proof of the patched RTL against the 1.3 RTL.
signoff-own-mon-irq: mon-irq-src
	status=0; \
	$(MAKE) --no-print-directory mon-irq-own-checks || status=1; \
	$(MAKE) --no-print-directory mon-irq-scan-shift || status=1; \
	$(MAKE) --no-print-directory xprop-netlist $(MON_IRQ_OWN) XPROP_NETLIST=$(MON_IRQ_RESULTS)/6_final.v \
	    XPROP_BUILD=$(BUILD)/xprop/mon_irq || status=1; \
	$(MAKE) --no-print-directory equivalence-netlist $(MON_IRQ_OWN) EQ_NETLIST=$(MON_IRQ_RESULTS)/6_final.v \
	    EQ_WORK=$(BUILD)/eqcheck/mon_irq EQ_HINTS=$(MON_IRQ_SYNTH)/stages || status=1; \
	$(MAKE) --no-print-directory timed-rateswitch $(MON_IRQ_OWN) TIMED_BUILD=$(BUILD)/timed/mon_irq || status=1; \
	$(MAKE) --no-print-directory mon-irq-clock-wiring mon-irq-mask-list || status=1; \
	$(MAKE) --no-print-directory mon-irq-planted || status=1; \
	$(MAKE) --no-print-directory eq-mon-irq eq-mon-irq-planted || status=1; \
	echo "own checks of 1.3.1: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
