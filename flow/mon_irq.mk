# ============================================================================
# mon_irq.mk : release 1.3.1, monitor interrupts in metal
# ============================================================================

MON_IRQ_DIR       := $(BUILD)/mon_irq
MON_IRQ_RTL_PATCH := eco/mon_irq_rtl.patch
MON_IRQ_TB_PATCH  := eco/mon_irq_tb.patch
MON_IRQ_JSON      := $(MON_IRQ_DIR)/design.json

.PHONY: mon-irq-src mon-irq-bench mon-irq-unit

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The RTL, testbench and unit tests are copied and patched in a scratch
# folder, and copied on only where their content changed, so that a stage
# that reads them runs again only on a new patch.
MON_IRQ_SRC   := $(MON_IRQ_DIR)/src
MON_IRQ_COPY  := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
                   print(" ".join(d["files"] + d["bench"]["files"] + d["bench"]["data"]))') \
                 $(shell find tests/unit -type f | sort)
MON_IRQ_FILES := $(addprefix $(MON_IRQ_SRC)/,$(MON_IRQ_COPY))
MON_IRQ_RTL   := $(addprefix $(MON_IRQ_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))

# Runs of the patched testbench beside the twelve of release 1.3
MON_IRQ_RUNS ?= +test=monirq +seed=13

mon-irq-src: $(MON_IRQ_JSON)

$(MON_IRQ_JSON): $(MON_IRQ_COPY) $(MON_IRQ_RTL_PATCH) $(wildcard $(MON_IRQ_TB_PATCH)) $(DESIGN_JSON) flow/mon_irq.mk
	rm -rf $(MON_IRQ_DIR)/patching
	mkdir -p $(MON_IRQ_DIR)/patching $(MON_IRQ_SRC)
	tar -cf - $(MON_IRQ_COPY) | tar -xf - -C $(MON_IRQ_DIR)/patching
	patch -s -p1 -d $(MON_IRQ_DIR)/patching --no-backup-if-mismatch < $(MON_IRQ_RTL_PATCH)
	if [ -f $(MON_IRQ_TB_PATCH) ]; then \
	    patch -s -p1 -d $(MON_IRQ_DIR)/patching --no-backup-if-mismatch < $(MON_IRQ_TB_PATCH); fi
	cd $(MON_IRQ_DIR)/patching && for file in $(MON_IRQ_COPY); do \
	    cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; \
	done
	rm -rf $(MON_IRQ_DIR)/patching
	python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); src = "$(MON_IRQ_SRC)/"; \
	    d["files"] = [src + f for f in d["files"]]; \
	    d["bench"]["files"] = [src + f for f in d["bench"]["files"]]; \
	    d["bench"]["data"] = [src + f for f in d["bench"]["data"]]; \
	    d["bench"]["plusargs"] += [r for r in "$(MON_IRQ_RUNS)".split(",") if r.strip()]; \
	    json.dump(d, open("$@.new", "w"), indent=2)'
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ----------------------------------------------------------------------------
# Testbench and unit tests on the patched RTL
# ----------------------------------------------------------------------------
mon-irq-bench: $(MON_IRQ_JSON)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(MON_IRQ_JSON) BUILD=$(MON_IRQ_DIR)/build

# The unit tests name their sources from the checkout's root, so they run
# in the patched copy.
mon-irq-unit: $(MON_IRQ_JSON)
	cp Makefile $(MON_IRQ_SRC)/Makefile
	mkdir -p $(MON_IRQ_SRC)/tools $(MON_IRQ_SRC)/tests
	cp tools/*.mk $(MON_IRQ_SRC)/tools/
	cp tests/tests.mk $(MON_IRQ_SRC)/tests/
	$(MAKE) --no-print-directory -C $(MON_IRQ_SRC) unit BUILD=$(abspath $(MON_IRQ_DIR))/unit
