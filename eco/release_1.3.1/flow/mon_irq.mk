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

# Runs of the patched testbench beside the twelve of release 1.3. The
# sign-off takes at most twelve, so the directed test of the interrupts runs
# in the config run.
MON_IRQ_RUNS ?=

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

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference for equivalence
# ----------------------------------------------------------------------------
MON_IRQ_SYNTH := $(MON_IRQ_DIR)/synth

.PHONY: mon-irq-synth mon-irq-change mon-irq-route mon-irq-final mon-irq

mon-irq-synth: FLOW_SYNTH = $(MON_IRQ_SYNTH)
mon-irq-synth: FLOW_RTL = $(MON_IRQ_RTL)
mon-irq-synth: $(MON_IRQ_JSON) $(FLOW_SRAM_LIBS)
	$(call flow_stage,mon-irq-synth,none,$(MON_IRQ_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(FLOW_SRAM_LIBS),$(MON_IRQ_SYNTH)/1_2_yosys.v,\
	    mkdir -p $(MON_IRQ_SYNTH) && $(SYNTH_RUN))

# ----------------------------------------------------------------------------
# Metal-only change on the 1.3 final layout
# ----------------------------------------------------------------------------
# The start is this build's final layout once its cells equal the 1.3
# digest. A base from another build folder (MON_IRQ_BASE=...) is only read.
MON_IRQ_BASE     ?= $(FLOW_RESULTS)
MON_IRQ_OWN_BASE := $(filter $(abspath $(FLOW_RESULTS)),$(abspath $(MON_IRQ_BASE)))
MON_IRQ_VARIANT  := mon_irq
MON_IRQ_RESULTS  := $(FLOW_WORK)/results/ihp-sg13g2/tdic/$(MON_IRQ_VARIANT)
MON_IRQ_REPORTS  := $(FLOW_WORK)/reports/ihp-sg13g2/tdic/$(MON_IRQ_VARIANT)
MON_IRQ_LOGS     := $(FLOW_WORK)/logs/ihp-sg13g2/tdic/$(MON_IRQ_VARIANT)

# Decodes of the 1.3 netlist that the change reads, by role. The change
# script proves each against its function before it connects anything.
MON_IRQ_DECODES ?= select4 _04572_ select5 _04568_ clear_lane0 net16499 enable_lane0_n u_ahb/_057_

# HCLK scan chain and its length in 1.3, and the cell count of the 1.3 layout
MON_IRQ_CHAIN        ?= 7
MON_IRQ_CHAIN_LENGTH ?= 171
MON_IRQ_CELLS        ?= 395740

# The router's result follows the thread count, so the change always runs
# at the count of its record.
MON_IRQ_CORES ?= 4

mon-irq-change mon-irq-route mon-irq-final: private FLOW_CORES = $(MON_IRQ_CORES)

MON_IRQ_ENV = FLOW_ROOT=$(CURDIR) MON_IRQ_START_DB=$(abspath $(MON_IRQ_BASE))/6_final.odb \
    MON_IRQ_RESULTS=$(abspath $(MON_IRQ_RESULTS)) MON_IRQ_REPORTS=$(abspath $(MON_IRQ_REPORTS)) \
    MON_IRQ_DECODES='$(MON_IRQ_DECODES)' MON_IRQ_CHAIN=$(MON_IRQ_CHAIN) MON_IRQ_CHAIN_LENGTH=$(MON_IRQ_CHAIN_LENGTH) \
    MON_IRQ_CELLS=$(MON_IRQ_CELLS) MON_IRQ_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    MON_IRQ_PLATFORM=$(FLOW_HOME)/platforms/ihp-sg13g2 MON_IRQ_SRAM=RM_IHPSG13_1P_2048x64_c2_bm_bist

MON_IRQ_CHANGE_INPUTS = $(MON_IRQ_BASE)/6_final.odb flow/mon_irq_change.tcl flow/cone_check.py flow/mon_irq.mk

mon-irq-change: $(if $(MON_IRQ_OWN_BASE),final base-digest)
	$(call flow_stage,mon-irq-change,none,$(MON_IRQ_CHANGE_INPUTS),$(MON_IRQ_RESULTS)/mon_irq_patched.def,\
	    mkdir -p $(MON_IRQ_RESULTS) $(MON_IRQ_REPORTS) $(MON_IRQ_LOGS) && \
	    rm -f $(MON_IRQ_RESULTS)/mon_irq_patched.def && \
	    set -o pipefail && $(MON_IRQ_ENV) $(PNR_RUN) flow/mon_irq_change.tcl 2>&1 | \
	        tee $(MON_IRQ_LOGS)/6_0_change.log | grep '^mon_irq' && \
	    test -f $(MON_IRQ_RESULTS)/mon_irq_patched.def)

# Route in the scratch session, splice the wiring of the changed nets into
# the patched DEF and read that back as the variant's fill database.
mon-irq-route: mon-irq-change
	$(call flow_stage,mon-irq-route,mon-irq-change,flow/mon_irq_route.tcl flow/def_splice.py flow/mon_irq_load.tcl flow/fastroute.tcl,$(MON_IRQ_RESULTS)/6_1_fill.odb,\
	    rm -f $(MON_IRQ_RESULTS)/6_1_fill.odb && \
	    set -o pipefail && $(MON_IRQ_ENV) $(PNR_RUN) flow/mon_irq_route.tcl 2>&1 | \
	        tee $(MON_IRQ_LOGS)/6_0_route.log | grep '^mon_irq' && \
	    python3 flow/def_splice.py --patched $(MON_IRQ_RESULTS)/mon_irq_patched.def \
	        --routed $(MON_IRQ_RESULTS)/mon_irq_routed.def --nets $(MON_IRQ_REPORTS)/mon_irq_nets.txt \
	        --out $(MON_IRQ_RESULTS)/mon_irq_spliced.def && \
	    $(MON_IRQ_ENV) $(PNR_RUN) flow/mon_irq_load.tcl 2>&1 | tee $(MON_IRQ_LOGS)/6_0_load.log | grep '^mon_irq' && \
	    test -f $(MON_IRQ_RESULTS)/6_1_fill.odb && \
	    cp $(MON_IRQ_BASE)/6_final.sdc $(MON_IRQ_RESULTS)/6_1_fill.sdc && \
	    cp $(MON_IRQ_BASE)/6_final.sdc $(MON_IRQ_RESULTS)/6_final.sdc)

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and GDS of the variant
# ----------------------------------------------------------------------------
mon-irq-final: mon-irq-route $(FLOW_SRAM_LIBS)
	$(call flow_stage,mon-irq-final,mon-irq-route,flow/config.mk,$(MON_IRQ_RESULTS)/6_final.gds,\
	    $(FLOW_ORFS) FLOW_VARIANT=$(MON_IRQ_VARIANT) do-6_report do-gds)

mon-irq: mon-irq-synth mon-irq-final

# ----------------------------------------------------------------------------
# Slack of the changed pins, one mode and corner a session
# ----------------------------------------------------------------------------
MON_IRQ_TIMING := $(MON_IRQ_REPORTS)/mon_irq_timing.txt
MON_IRQ_CHECKS := func_fr:slow func_fr:fast scan_shift:slow scan_shift:fast

.PHONY: mon-irq-report
mon-irq-report:
	rm -f $(MON_IRQ_TIMING)
	for check in $(MON_IRQ_CHECKS); do \
	    mode=$${check%%:*}; corner=$${check##*:}; \
	    libs="$(CHECK_LIBS_slow)"; [ $$corner = fast ] && libs="$(CHECK_LIBS_fast)"; \
	    MON_IRQ_DB=$(abspath $(MON_IRQ_RESULTS))/6_final.odb MON_IRQ_LIBS="$$libs" MON_IRQ_MODE=$$mode \
	    MON_IRQ_CORNER=$$corner MON_IRQ_SDC=$(CURDIR)/constraints/tdic_$$mode.sdc MON_IRQ_USED=$(abspath $(MON_IRQ_USED)) \
	    MON_IRQ_SPEF=$(abspath $(MON_IRQ_REPORTS))/timing_$${mode}_$$corner.spef MON_IRQ_TIMING=$(abspath $(MON_IRQ_TIMING)) \
	        $(PNR_RUN) eco/mon_irq_timing.tcl > $(MON_IRQ_REPORTS)/timing_$${mode}_$$corner.log 2>&1 || \
	        { tail -5 $(MON_IRQ_REPORTS)/timing_$${mode}_$$corner.log; exit 1; }; \
	done
	cat $(MON_IRQ_TIMING)

# ----------------------------------------------------------------------------
# README picture of the changed layout, the groups in use marked
# ----------------------------------------------------------------------------
.PHONY: mon-irq-picture
mon-irq-picture:
	$(or $(PYTHON_EXE),/opt/eda/bin/python3) flow/readme_picture.py --def $(abspath $(MON_IRQ_RESULTS))/6_final.def \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --used $(abspath $(MON_IRQ_REPORTS))/mon_irq_used.txt --out $(CURDIR)/doc/layout.png

# ----------------------------------------------------------------------------
# Own checks on the changed layout
# ----------------------------------------------------------------------------
# The 1.3 checks, pointed at the changed layout, the patched design
# description, the list of used spares and the chain lengths of 1.3.1.
MON_IRQ_USED    = $(MON_IRQ_REPORTS)/mon_irq_used.txt
MON_IRQ_LENGTHS = 1372,1373,1373,1373,1373,1373,8,175
MON_IRQ_OWN     = FLOW_RESULTS=$(MON_IRQ_RESULTS) DESIGN_JSON=$(MON_IRQ_JSON)
MON_IRQ_CHECKS  = $(MON_IRQ_OWN) CHECK_WORK=$(BUILD)/checks/mon_irq CHECK_SPARE_USED=$(MON_IRQ_USED) \
                  CHECK_INSERTION_BEFORE_NS=2.967 CHECK_PHASE_BEFORE_NS=5.538
MON_IRQ_SCAN    = $(MON_IRQ_OWN) SCAN_NETLIST=$(MON_IRQ_RESULTS)/6_final.v SCAN_BUILD=$(BUILD)/scan/mon_irq \
                  SCAN_USED=$(MON_IRQ_USED) SCAN_LENGTHS=$(MON_IRQ_LENGTHS)
MON_IRQ_COMPARE = MON_IRQ_BASE_DEF=$(MON_IRQ_BASE)/6_final.def MON_IRQ_BASE_GDS=$(MON_IRQ_BASE)/6_final.gds \
                  MON_IRQ_DEF=$(MON_IRQ_RESULTS)/6_final.def MON_IRQ_GDS=$(MON_IRQ_RESULTS)/6_final.gds \
                  MON_IRQ_CLOCK_LIST=$(MON_IRQ_REPORTS)/clock_leaves.txt

.PHONY: mon-irq-own-checks mon-irq-clock-report mon-irq-spare-report mon-irq-scan-shift \
        mon-irq-clock-wiring mon-irq-mask-list mon-irq-planted

mon-irq-own-checks:
	$(MAKE) --no-print-directory own-checks $(MON_IRQ_CHECKS)

mon-irq-clock-report:
	$(MAKE) --no-print-directory clock-report $(MON_IRQ_CHECKS)

mon-irq-spare-report:
	$(MAKE) --no-print-directory spare-report $(MON_IRQ_CHECKS)

mon-irq-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(MON_IRQ_SCAN)

mon-irq-clock-wiring:
	$(MAKE) --no-print-directory clock-wiring $(MON_IRQ_COMPARE)

mon-irq-mask-list:
	$(MAKE) --no-print-directory mask-list $(MON_IRQ_COMPARE)

# Planted cases of the checks that read the list, and of the comparisons
mon-irq-planted:
	status=0; \
	$(MAKE) --no-print-directory scan-used-planted $(MON_IRQ_SCAN) || status=1; \
	$(MAKE) --no-print-directory spare-used-planted $(MON_IRQ_CHECKS) || status=1; \
	$(MAKE) --no-print-directory mon-irq-check-faults $(MON_IRQ_COMPARE) || status=1; \
	exit $$status
