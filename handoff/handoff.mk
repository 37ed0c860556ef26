# ============================================================================
# handoff.mk : integration views of the routed block
# ============================================================================

HANDOFF_STAGE    ?= 6_final
HANDOFF_THREADS  ?= 4
HANDOFF_TIMEOUT  ?= 1800
HANDOFF_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM     := RM_IHPSG13_1P_2048x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Layout and sign-off configuration
# ----------------------------------------------------------------------------
# The views are built from the final layout and its sign-off configuration.
# Those of another layout or configuration are built with
# HANDOFF_RESULTS=DIR HANDOFF_SIGNOFF=FILE.
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_SIGNOFF ?= signoff/tdic.toml
HANDOFF_DESIGN  ?= $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' \
                       $(HANDOFF_SIGNOFF))

# Views of a layout or configuration other than the project's own go to a
# folder named after it, so that the views of two layouts never mix. Trials
# on an earlier stage go to a folder of their own, so that a view of the
# placed layout is never taken for one of the routed layout.
HANDOFF_NAME := handoff$(strip \
    $(if $(filter-out $(abspath $(FLOW_RESULTS)),$(abspath $(HANDOFF_RESULTS))),-$(notdir $(HANDOFF_RESULTS)),\
    $(if $(filter-out signoff/tdic.toml,$(HANDOFF_SIGNOFF)),-$(basename $(notdir $(HANDOFF_SIGNOFF))))))
HANDOFF_DIR  := $(BUILD)/$(HANDOFF_NAME)$(if $(filter-out 6_final,$(HANDOFF_STAGE)),/$(HANDOFF_STAGE))
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_WORK := $(HANDOFF_DIR)/check

HANDOFF_DB  = $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_DEF = $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).def

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
HANDOFF_CORNERS := slow typ fast

HANDOFF_LIBS_slow = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(HANDOFF_DIR)/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ  = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(HANDOFF_DIR)/lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(HANDOFF_DIR)/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib

# The kit's extraction rules are nominal. The slow and fast SPEFs scale every
# capacitance by the spread of its other rule sets, as the sign-off does.
HANDOFF_CAP_slow := 1.12
HANDOFF_CAP_fast := 0.88

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
HANDOFF_VIEW_MODES   := func_fr func_hr
HANDOFF_SCAN_MODES   := scan_shift scan_capture
HANDOFF_SCAN_CORNERS := slow fast
HANDOFF_SDC_MODES    := func_fr func_hr scan_shift scan_capture

# Ports that a view leaves without an arc, beside the constant and unread
# ports of the sign-off configuration. In the scan modes hclk stops at the
# HCLK scan mux. scan_en is held in scan_shift alone, and scan_capture times
# it.
HANDOFF_HELD       := scan_mode scan_en scan_clk
HANDOFF_SCAN_HELD  := scan_mode hclk
HANDOFF_SHIFT_HELD := scan_en

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
HANDOFF_GDS     := $(HANDOFF_DIR)/tdic.gds
HANDOFF_LEF     := $(HANDOFF_DIR)/tdic.lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/tdic.v
HANDOFF_SPEFS   := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tdic_%.spef)
HANDOFF_VIEWS   := $(foreach mode,$(HANDOFF_VIEW_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tdic_$(mode)_%.lib)) \
                   $(foreach mode,$(HANDOFF_SCAN_MODES),$(HANDOFF_SCAN_CORNERS:%=$(HANDOFF_DIR)/tdic_$(mode)_%.lib))
HANDOFF_SDCS    := $(HANDOFF_SDC_MODES:%=$(HANDOFF_DIR)/tdic_%.sdc)
HANDOFF_REPORT  := $(HANDOFF_DIR)/handoff_check.txt

HANDOFF_CONSTRAINTS := $(wildcard constraints/*.sdc)

# Before routing there is no SPEF, and the views take wires from placement.
handoff_spef = $(if $(filter 6_final,$(HANDOFF_STAGE)),$(HANDOFF_DIR)/tdic_$(1).spef)

HANDOFF_ENV = HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_DB=$(abspath $(HANDOFF_DB))

# The block SDCs are timed in OpenROAD, which reads the netlist with the LEFs,
# so that the clock arrival procedure of the sign-off constraints leaves the SRAM
# clock pins out of the mean as the sign-off does.
HANDOFF_STA = openroad -no_init -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-views handoff-check handoff-faults handoff-note handoff-clean handoff-lef

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-lef

handoff-views: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_VIEWS) $(HANDOFF_SDCS)

# The block drops into the place of release 1.3, so its LEF must equal the
# abstract written from the 1.3 layout, pin order aside, in every pin's
# shapes, direction and use. The antenna figures of the pins follow the new
# layout's wiring and are left out. The comparison must also fail on a copy
# with one pin renamed.
HANDOFF_BASE_LEF := handoff/tdic_1.3.lef

handoff-lef: $(HANDOFF_LEF) $(HANDOFF_BASE_LEF)
	sed 's/^  PIN ahb_irq$$/  PIN ahb_irq_planted/' $(HANDOFF_LEF) > $(HANDOFF_WORK)/lef_planted.lef
	! python3 handoff/lef_compare.py --new-antenna --before $(HANDOFF_BASE_LEF) --after $(HANDOFF_WORK)/lef_planted.lef
	set -o pipefail; python3 handoff/lef_compare.py --new-antenna --before $(HANDOFF_BASE_LEF) --after $(HANDOFF_LEF) | \
	    tee $(HANDOFF_DIR)/lef_against_1.3.txt

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# SRAM timing views
# ----------------------------------------------------------------------------
# The SRAM views give the A_DOUT limit in farads against a unit of pF. The
# views are read from copies with the 64 fF that is meant.
$(HANDOFF_DIR)/lib/%.lib: $(HANDOFF_PLATFORM)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# ----------------------------------------------------------------------------
# GDS, abstract and netlist
# ----------------------------------------------------------------------------
$(HANDOFF_GDS): $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF) $(HANDOFF_NETLIST) &: $(HANDOFF_DB) handoff/write_abstract.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_LEF=$(abspath $(HANDOFF_LEF)) HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) \
	    timeout $(HANDOFF_TIMEOUT) $(HANDOFF_PNR) handoff/write_abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/abstract.log; rm -f $(HANDOFF_LEF) $(HANDOFF_NETLIST); exit 1; }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/tdic_typ.spef: $(HANDOFF_DEF) handoff/extract.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_DEF=$(abspath $<) HANDOFF_SPEF=$(abspath $@) timeout $(HANDOFF_TIMEOUT) \
	    $(HANDOFF_PNR) handoff/extract.tcl > $(HANDOFF_LOGS)/extract.log 2>&1 || \
	    { grep '^extract:' $(HANDOFF_LOGS)/extract.log; tail -5 $(HANDOFF_LOGS)/extract.log; rm -f $@; exit 1; }
	grep '^extract:' $(HANDOFF_LOGS)/extract.log

$(HANDOFF_DIR)/tdic_%.spef: $(HANDOFF_DIR)/tdic_typ.spef handoff/corner_spef.py
	python3 handoff/corner_spef.py --nominal $< --factor $(HANDOFF_CAP_$*) --out $@

# ----------------------------------------------------------------------------
# Timing views, one mode and one corner a session
# ----------------------------------------------------------------------------
define handoff_view
$(HANDOFF_DIR)/tdic_$(1)_$(2).lib: $(HANDOFF_DB) $(call handoff_spef,$(2)) $(HANDOFF_LIBS_$(2)) \
                                   $(HANDOFF_CONSTRAINTS) handoff/write_view.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_LIBS="$(abspath $(HANDOFF_LIBS_$(2)))" HANDOFF_SDC=$(abspath constraints/tdic_$(1).sdc) \
	    HANDOFF_SPEF=$(abspath $(call handoff_spef,$(2))) HANDOFF_LIBRARY=tdic_$(1)_$(2) \
	    HANDOFF_VIEW=$$(abspath $$@) timeout $(HANDOFF_TIMEOUT) \
	    $(HANDOFF_PNR) handoff/write_view.tcl > $(HANDOFF_LOGS)/view_$(1)_$(2).log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/view_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_view,$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_SCAN_MODES),$(foreach corner,$(HANDOFF_SCAN_CORNERS),\
    $(eval $(call handoff_view,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Block constraints
# ----------------------------------------------------------------------------
# Each mode is timed on the hand-off netlist and SPEFs, once from the sign-off
# files and once from the block SDC, and both must give the same constraints.
HANDOFF_TIME = HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
    $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(abspath $(HANDOFF_LIBS_$(corner)))" \
    HANDOFF_SPEF_$(corner)=$(abspath $(HANDOFF_DIR)/tdic_$(corner).spef)) \
    HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST))

HANDOFF_TIMING_INPUTS = $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner))) handoff/time_block.tcl

$(HANDOFF_WORK)/signoff_%.txt: $(HANDOFF_TIMING_INPUTS) $(HANDOFF_CONSTRAINTS)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_TIME) HANDOFF_SDC=$(abspath constraints/tdic_$*.sdc) HANDOFF_REPORT=$(abspath $@) \
	    HANDOFF_WRITTEN=$(abspath $(@D))/signoff_$*.sdc timeout $(HANDOFF_TIMEOUT) \
	    $(HANDOFF_STA) handoff/time_block.tcl > $(HANDOFF_LOGS)/signoff_$*.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/signoff_$*.log; rm -f $@; exit 1; }

.SECONDARY: $(HANDOFF_SDC_MODES:%=$(HANDOFF_WORK)/signoff_%.txt) $(HANDOFF_SDC_MODES:%=$(HANDOFF_WORK)/block_%.txt)

$(HANDOFF_DIR)/tdic_%.sdc: $(HANDOFF_WORK)/signoff_%.txt handoff/block_sdc.py
	python3 handoff/block_sdc.py --mode $* --sdc constraints/tdic_$*.sdc --references $< --out $@

$(HANDOFF_WORK)/block_%.txt: $(HANDOFF_DIR)/tdic_%.sdc $(HANDOFF_TIMING_INPUTS)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_TIME) HANDOFF_SDC=$(abspath $<) HANDOFF_REPORT=$(abspath $@) \
	    HANDOFF_WRITTEN=$(abspath $(@D))/block_$*.sdc timeout $(HANDOFF_TIMEOUT) \
	    $(HANDOFF_STA) handoff/time_block.tcl > $(HANDOFF_LOGS)/block_$*.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/block_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Views against the flat block
# ----------------------------------------------------------------------------
# Each view and the flat routed block of its mode and corner are timed alike
# in the open timer, the view through a top netlist that holds one instance.
HANDOFF_WRAPPER := $(HANDOFF_WORK)/tdic_view.v
HANDOFF_FLAT    := $(foreach mode,$(HANDOFF_VIEW_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/flat_$(mode)_%.txt)) \
                   $(foreach mode,$(HANDOFF_SCAN_MODES),$(HANDOFF_SCAN_CORNERS:%=$(HANDOFF_WORK)/flat_$(mode)_%.txt))
HANDOFF_TIMED   := $(HANDOFF_FLAT:$(HANDOFF_WORK)/flat_%=$(HANDOFF_WORK)/view_%)
HANDOFF_PORTS    = sta -no_init -threads 1 -exit handoff/time_ports.tcl

$(HANDOFF_WRAPPER): $(HANDOFF_NETLIST) handoff/wrap_view.py
	mkdir -p $(@D)
	python3 handoff/wrap_view.py --netlist $< --out $@

define handoff_flat
$(HANDOFF_WORK)/flat_$(1)_$(2).txt: $(HANDOFF_NETLIST) $(HANDOFF_DIR)/tdic_$(2).spef $(HANDOFF_LIBS_$(2)) \
                                    $(HANDOFF_DIR)/tdic_$(1).sdc handoff/time_ports.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_SOURCE=flat HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(abspath $(HANDOFF_LIBS_$(2)))" \
	    HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/tdic_$(2).spef) \
	    HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/tdic_$(1).sdc) HANDOFF_REPORT=$$(abspath $$@).part timeout $(HANDOFF_TIMEOUT) \
	    $(HANDOFF_PORTS) > $(HANDOFF_LOGS)/ports_flat_$(1)_$(2).log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/ports_flat_$(1)_$(2).log; rm -f $$@.part; exit 1; }
	mv $$@.part $$@
endef

define handoff_timed_view
$(HANDOFF_WORK)/$(3)_$(1)_$(2).txt: $(4) $(HANDOFF_WRAPPER) $(HANDOFF_DIR)/tdic_$(1).sdc handoff/time_ports.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_SOURCE=view HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_VIEW=$$(abspath $$<) \
	    HANDOFF_WRAPPER=$(abspath $(HANDOFF_WRAPPER)) HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/tdic_$(1).sdc) \
	    HANDOFF_REPORT=$$(abspath $$@).part timeout $(HANDOFF_TIMEOUT) \
	    $(HANDOFF_PORTS) > $(HANDOFF_LOGS)/ports_$(3)_$(1)_$(2).log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/ports_$(3)_$(1)_$(2).log; rm -f $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_flat,$(mode),$(corner))) \
    $(eval $(call handoff_timed_view,$(mode),$(corner),view,$(HANDOFF_DIR)/tdic_$(mode)_$(corner).lib))))
$(foreach mode,$(HANDOFF_SCAN_MODES),$(foreach corner,$(HANDOFF_SCAN_CORNERS),\
    $(eval $(call handoff_flat,$(mode),$(corner))) \
    $(eval $(call handoff_timed_view,$(mode),$(corner),view,$(HANDOFF_DIR)/tdic_$(mode)_$(corner).lib))))

# Fast views written with the slow libraries loaded after the fast ones,
# which the comparison must reject. The libraries read last win, so the
# order matters. They are kept apart from the views and only planted.
HANDOFF_MIXED_MODES := func_fr scan_shift

define handoff_mixed
$(HANDOFF_DIR)/faults/mixed/tdic_$(1)_fast.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/tdic_fast.spef $(HANDOFF_LIBS_slow) \
                                                $(HANDOFF_LIBS_fast) $(HANDOFF_CONSTRAINTS) handoff/write_view.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_LIBS="$(abspath $(HANDOFF_LIBS_fast) $(HANDOFF_LIBS_slow))" \
	    HANDOFF_SDC=$(abspath constraints/tdic_$(1).sdc) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/tdic_fast.spef) \
	    HANDOFF_LIBRARY=tdic_$(1)_fast HANDOFF_VIEW=$$(abspath $$@) timeout $(HANDOFF_TIMEOUT) \
	    $(HANDOFF_PNR) handoff/write_view.tcl > $(HANDOFF_LOGS)/mixed_$(1)_fast.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/mixed_$(1)_fast.log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MIXED_MODES),\
    $(eval $(call handoff_mixed,$(mode))) \
    $(eval $(call handoff_timed_view,$(mode),fast,mixed,$(HANDOFF_DIR)/faults/mixed/tdic_$(mode)_fast.lib)))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
$(HANDOFF_WORK)/liberty.txt: $(HANDOFF_VIEWS) handoff/dump_liberty.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_VIEWS="$(abspath $(HANDOFF_VIEWS))" HANDOFF_DUMP=$(abspath $@) timeout $(HANDOFF_TIMEOUT) \
	    sta -no_init -exit handoff/dump_liberty.tcl > $(HANDOFF_LOGS)/liberty.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/liberty.log; rm -f $@; exit 1; }

HANDOFF_CHECK = python3 handoff/check_views.py \
    --design $(HANDOFF_DESIGN) --signoff $(HANDOFF_SIGNOFF) --held $(HANDOFF_HELD) \
    --stage $(HANDOFF_STAGE) --flow-results $(HANDOFF_RESULTS) \
    --view-modes $(HANDOFF_VIEW_MODES) --sdc-modes $(HANDOFF_SDC_MODES) --corners $(HANDOFF_CORNERS) \
    --scan-modes $(HANDOFF_SCAN_MODES) --scan-corners $(HANDOFF_SCAN_CORNERS) --scan-held $(HANDOFF_SCAN_HELD) \
    --held-in scan_shift $(HANDOFF_SHIFT_HELD) \
    --capacitance slow=$(HANDOFF_CAP_slow) fast=$(HANDOFF_CAP_fast)

handoff-check: $(HANDOFF_WORK)/liberty.txt $(HANDOFF_SDC_MODES:%=$(HANDOFF_WORK)/block_%.txt) \
               $(HANDOFF_FLAT) $(HANDOFF_TIMED)
	set -o pipefail; $(HANDOFF_CHECK) --folder $(HANDOFF_DIR) | tee $(HANDOFF_REPORT)

# Each check must fail on a copy of the views with one fault planted.
handoff-faults: $(HANDOFF_WORK)/liberty.txt $(HANDOFF_SDC_MODES:%=$(HANDOFF_WORK)/block_%.txt) \
                $(HANDOFF_FLAT) $(HANDOFF_TIMED) $(HANDOFF_MIXED_MODES:%=$(HANDOFF_WORK)/mixed_%_fast.txt)
	set -o pipefail; python3 handoff/plant_faults.py --folder $(HANDOFF_DIR) --work $(HANDOFF_DIR)/faults \
	    --signoff $(HANDOFF_SIGNOFF) -- $(HANDOFF_CHECK) --folder {folder} | tee $(HANDOFF_DIR)/handoff_faults.txt

# ----------------------------------------------------------------------------
# Integration note
# ----------------------------------------------------------------------------
# The tables that follow the layout are rewritten in place from the routed
# DEF and the flat timing. Name the runs that made them for a release.
HANDOFF_LAYOUT_RUN ?= r38
HANDOFF_RUN        ?= r40
# A metal change names the spares it put to use with HANDOFF_USED=FILE.
HANDOFF_USED       ?=

handoff-note: $(HANDOFF_FLAT) $(HANDOFF_TIMED)
	python3 handoff/note_tables.py --note doc/integration.rst --def $(HANDOFF_DEF) --folder $(HANDOFF_DIR) \
	    --view-modes $(HANDOFF_VIEW_MODES) --corners $(HANDOFF_CORNERS) \
	    --scan-modes $(HANDOFF_SCAN_MODES) --scan-corners $(HANDOFF_SCAN_CORNERS) \
	    --layout-run $(HANDOFF_LAYOUT_RUN) --run $(HANDOFF_RUN) $(if $(HANDOFF_USED),--used $(HANDOFF_USED))
