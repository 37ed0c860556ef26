# ============================================================================
# mon_irq_faults.mk : planted faults of the monitor interrupt test
# ============================================================================
# Included after flow/mon_irq.mk, whose patched sources it copies:
#
#     -include eco/mon_irq_faults.mk
#
# Each patch under eco/faults/ plants one fault in a copy of the patched RTL
# of release 1.3.1 (build/mon_irq/src, with the testbench patch applied). The
# bench is built from the copy, and the config run, which ends with the
# monitor interrupt test, must end with BENCH FAIL on it. A fault patch that
# does not apply, a copy that does not build, or a run that passes or stops
# without BENCH FAIL fails the target.

MON_IRQ_FAULTS          ?= $(sort $(wildcard eco/faults/mon_irq_*.patch))
MON_IRQ_BENCH_FAULT_DIR := $(MON_IRQ_DIR)/faults
MON_IRQ_FAULT_RUNS      ?= +test=config +seed=8

.PHONY: mon-irq-bench-faults

mon-irq-bench-faults: $(MON_IRQ_JSON)
	@test -n "$(MON_IRQ_FAULTS)" || { echo "no fault patch under eco/faults"; exit 1; }
	@status=0; \
	for fault in $(MON_IRQ_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    dir=$(MON_IRQ_BENCH_FAULT_DIR)/$$name; \
	    rm -rf $$dir; \
	    mkdir -p $$dir; \
	    cp -r $(MON_IRQ_SRC) $$dir/src; \
	    if ! patch -s -p1 -d $$dir/src --no-backup-if-mismatch < $$fault > $$dir/patch.log 2>&1; then \
	        echo "FAIL    $$name  (the fault patch does not apply, $$dir/patch.log)"; status=1; continue; \
	    fi; \
	    python3 -c 'import json, sys; d = json.load(open("$(MON_IRQ_JSON)")); \
	        old, new = "$(MON_IRQ_SRC)/", sys.argv[1] + "/src/"; \
	        d["files"] = [f.replace(old, new, 1) for f in d["files"]]; \
	        d["bench"]["files"] = [f.replace(old, new, 1) for f in d["bench"]["files"]]; \
	        d["bench"]["data"] = [f.replace(old, new, 1) for f in d["bench"]["data"]]; \
	        d["bench"]["plusargs"] = [r for r in "$(MON_IRQ_FAULT_RUNS)".split(",") if r.strip()]; \
	        json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $$dir; \
	    if ! $(MAKE) --no-print-directory bench-build DESIGN_JSON=$$dir/design.json BUILD=$$dir/build \
	            > $$dir/build.log 2>&1; then \
	        echo "FAIL    $$name  (the planted copy does not build, $$dir/build.log)"; status=1; continue; \
	    fi; \
	    if $(MAKE) --no-print-directory bench DESIGN_JSON=$$dir/design.json BUILD=$$dir/build \
	            > $$dir/bench.log 2>&1; then \
	        echo "FAIL    $$name  (the monirq run passes on the planted fault, $$dir/bench.log)"; status=1; \
	    elif ! grep -qh '^BENCH FAIL' $$dir/build/tb/run.*.log; then \
	        echo "FAIL    $$name  (the monirq run stops without BENCH FAIL, $$dir/bench.log)"; status=1; \
	    else \
	        echo "caught  $$name  ($$(grep -h -m1 '^BENCH FAIL' $$dir/build/tb/run.*.log | sed 's/^BENCH FAIL //'))"; \
	        echo "        $$(grep -h -m1 '^ERROR' $$dir/build/tb/run.*.log)"; \
	    fi; \
	done; \
	echo "mon-irq-bench-faults: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
