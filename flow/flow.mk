# ============================================================================
# flow.mk : layout targets from synthesis to GDS
# ============================================================================

FLOW_WORK    ?= $(BUILD)/flow
# Placement and the clock tree come out the same for one thread count, not
# across counts, so the release is built at this count.
FLOW_CORES   ?= 8
FLOW_SYNTH   := $(FLOW_WORK)/synth
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/tdic/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/tdic/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
FLOW_LOGS    := $(FLOW_WORK)/logs/ihp-sg13g2/tdic/base

# The layout is the routed base of release 1.5 with one change made on it.
# The base is synthesized from the RTL with the change of the lookup's read
# turn taken back (flow/turn_change.patch in reverse); the routed repair makes
# the change in the layout (flow/turn_change.tcl) and the change stage on the
# synthesized netlist (flow/turn_change.py), which the sign-off reads.
FLOW_BASE_LOOKUP := $(FLOW_WORK)/base_rtl/tdic_lookup.v
FLOW_RTL ?= $(patsubst rtl/tdic_lookup.v,$(FLOW_BASE_LOOKUP),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_SDC ?= $(firstword $(wildcard constraints/tdic_flow.sdc) $(FLOW_WORK)/sdc/tdic_flow.sdc)

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_ROOT=$(CURDIR) SRAM_LIB_DIR=$(abspath $(FLOW_SRAM_LIB_DIR)) \
    WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(FLOW_CORES) \
    OPENROAD_EXE=$(PNR_EXE) SDC_FILE=$(abspath $(FLOW_SDC)) TDIC_FLOW_SDC=$(abspath $(FLOW_SDC)) \
    TDIC_CTS_TOOL_ARGS="$(PNR_CTS_ARGS)" TDIC_TOOL_SETTINGS=$(if $(PNR_SETTINGS_TCL),$(abspath $(PNR_SETTINGS_TCL))) \
    SYNTH_NETLIST_FILES=$(abspath $(FLOW_SYNTH))/1_2_yosys.v TDIC_PIN_DEF=$(abspath $(FROZEN_DEF))

# ----------------------------------------------------------------------------
# SRAM timing views
# ----------------------------------------------------------------------------
# The SRAM views give the A_DOUT limit in farads against a unit of pF, which
# reads as no load at all and makes repair buffer every output. The flow
# reads copies with the 64 fF that the delay tables reach.
FLOW_SRAM_LIB_DIR := $(FLOW_WORK)/lib
FLOW_SRAM_VIEWS   := RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C \
                     RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C
FLOW_SRAM_LIBS    := $(addprefix $(FLOW_SRAM_LIB_DIR)/,$(addsuffix .lib,$(FLOW_SRAM_VIEWS)))

$(FLOW_SRAM_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# A stage runs again only when the content of its inputs changes: the hash
# of the previous stage's stamp, the thread counts and every input file is
# compared with the stamp left by the last good run.
define flow_stage
	@mkdir -p $(FLOW_STAMPS); \
	sum=$$( { cat $(FLOW_STAMPS)/$(2).sha 2>/dev/null; echo threads $(FLOW_CORES) $(FLOW_ROUTE_CORES); cat $(3); } | \
	    sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_STAMPS)/$(1).sha 2>/dev/null)" = "$$sum" ]; then \
	    echo "flow: $(1) is up to date"; \
	else \
	    rm -f $(FLOW_STAMPS)/$(1).sha; \
	    echo "flow: running $(1)"; \
	    start=$$(date +%s); \
	    $(5) && echo $$sum > $(FLOW_STAMPS)/$(1).sha && \
	    echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW_WORK)/stage_times.txt; \
	fi
endef

FLOW_HOOKS_FLOORPLAN = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl \
                       flow/keepout.tcl flow/capture_place.tcl flow/pdn.tcl flow/tracks.tcl
FLOW_HOOKS_PLACE     = flow/config.mk flow/pins.tcl flow/scan_stitch.tcl flow/global_place_post.tcl \
                       flow/gate_regroup.tcl flow/spares.tcl flow/spare_sites.py $(PNR_SETTINGS_TCL) $(FROZEN_DEF)
FLOW_HOOKS_CTS       = flow/config.mk $(PNR_SETTINGS_TCL) flow/cts.tcl flow/cts_repair.tcl flow/clock_duty.tcl flow/spares.tcl \
                       flow/spare_sites.py
FLOW_HOOKS_GRT       = flow/config.mk flow/fastroute.tcl flow/antenna.tcl
FLOW_HOOKS_ROUTE     = flow/config.mk

# Routing runs take more threads than the earlier stages.
FLOW_ROUTE_CORES ?= 8

.PHONY: synth change floorplan place place-gp cts grt route eco final ci-flow flow-image flow-check flow-timing \
        flow-clocks flow-gates flow-congestion flow-census flow-clean layout-picture

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(FLOW_BASE_LOOKUP): rtl/tdic_lookup.v flow/turn_change.patch
	mkdir -p $(@D)
	patch -s -F0 --no-backup-if-mismatch -r - -R -o $$(realpath -m $@.part) rtl/tdic_lookup.v flow/turn_change.patch
	mv $@.part $@

synth: $(FLOW_SRAM_LIBS) $(FLOW_BASE_LOOKUP)
	$(call flow_stage,synth,none,$(FLOW_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/unit_report.tcl $(FLOW_SRAM_LIBS),$(FLOW_RESULTS)/1_synth.odb,\
	    mkdir -p $(FLOW_SYNTH) $(FLOW_RESULTS) $(FLOW_REPORTS) && \
	    $(SYNTH_RUN) && \
	    cp $(FLOW_SYNTH)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.v && \
	    cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
	    $(FLOW_ORFS) do-1_synth && \
	    FLOW_DB=$(abspath $(FLOW_RESULTS))/1_synth.odb FLOW_REPORT=$(abspath $(FLOW_REPORTS))/synth_units.txt \
	        $(PNR_RUN) flow/unit_report.tcl > /dev/null)

# The synthesized netlist of the base with the change, which the sign-off
# proves equal to the RTL and to the final netlist.
change: synth
	$(call flow_stage,change,synth,flow/turn_change.py,$(FLOW_RESULTS)/1_2_yosys_change.v,\
	    python3 flow/turn_change.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys_change.v)

# ----------------------------------------------------------------------------
# Floorplan, macros, rows, power grid
# ----------------------------------------------------------------------------
floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOW_HOOKS_FLOORPLAN),$(FLOW_RESULTS)/2_floorplan.odb,\
	    $(FLOW_ORFS) do-floorplan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
place-gp: floorplan $(FROZEN_DEF)
	$(call flow_stage,place-gp,floorplan,$(FLOW_HOOKS_PLACE),$(FLOW_RESULTS)/3_3_place_gp.odb,\
	    $(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: place-gp
	$(call flow_stage,place,place-gp,flow/config.mk,$(FLOW_RESULTS)/3_place.odb,\
	    $(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(MAKE) --no-print-directory flow-image flow-timing flow-congestion flow-gates FLOW_STAGE=3_place

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# After the tree and its repair, the tree's cells on the paths with the
# shortest core clock phases, then on the latest path, are resized to widen
# the phases and shorten the insertion (flow/clock_duty.tcl, with its aims in
# flow/config.mk).
cts: place
	$(call flow_stage,cts,place,$(FLOW_HOOKS_CTS),$(FLOW_RESULTS)/4_cts.odb,\
	    $(FLOW_ORFS) do-cts && \
	    $(FLOW_CHECK_ENV) FLOW_DB=$(abspath $(FLOW_RESULTS))/4_cts.odb \
	        $(PNR_RUN) flow/clock_duty.tcl > $(FLOW_LOGS)/4_2_clock_duty.log 2>&1 && \
	    grep '^Clock duty' $(FLOW_LOGS)/4_2_clock_duty.log)
	$(MAKE) --no-print-directory flow-clocks flow-timing FLOW_STAGE=4_cts

# ----------------------------------------------------------------------------
# Global and detailed routing, fill cells
# ----------------------------------------------------------------------------
grt: cts
	$(call flow_stage,grt,cts,$(FLOW_HOOKS_GRT),$(FLOW_RESULTS)/5_1_grt.odb,\
	    $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_1_grt)

route: grt
	$(call flow_stage,route,grt,$(FLOW_HOOKS_ROUTE),$(FLOW_RESULTS)/5_route.odb,\
	    $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# ----------------------------------------------------------------------------
# Timing repair on the routed layout
# ----------------------------------------------------------------------------
eco: route
	$(call flow_stage,eco,route,flow/config.mk flow/eco.tcl flow/fastroute.tcl flow/turn_change.tcl,$(FLOW_RESULTS)/6_1_fill.odb,\
	    $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco)

# ----------------------------------------------------------------------------
# Final database, DEF and GDS with the SRAM layout merged
# ----------------------------------------------------------------------------
final: eco change
	$(call flow_stage,final,eco,flow/config.mk,$(FLOW_RESULTS)/6_final.gds,\
	    $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	$(MAKE) --no-print-directory flow-image flow-clocks flow-timing FLOW_STAGE=6_final

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
FLOW_STAGE ?= 3_place
FLOW_CHECK_ENV = FLOW_ROOT=$(CURDIR) TDIC_TOOL_SETTINGS=$(if $(PNR_SETTINGS_TCL),$(abspath $(PNR_SETTINGS_TCL))) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_SRAM_LIB_DIR=$(abspath $(FLOW_SRAM_LIB_DIR)) FLOW_UNLEGALIZED=$(FLOW_UNLEGALIZED)

flow-check:
	set -o pipefail; \
	$(FLOW_CHECK_ENV) FLOW_DB=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).odb \
	    $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_REPORTS)/check_floorplan_$(FLOW_STAGE).txt

# The placer's timing repair rebuilds the shift enable tree and may leave a
# net over the fanout limit, which the resize stage mends, so the floorplan
# and scan check reads the legalized placement.
ci-flow: place
	set -o pipefail; \
	$(FLOW_CHECK_ENV) FLOW_DB=$(abspath $(FLOW_RESULTS))/3_3_place_gp.odb FLOW_GRID_OPTIONS=-floorplanning \
	    $(PNR_RUN) flow/ci_check.tcl 2>&1 | tee $(FLOW_REPORTS)/ci_check.txt
	$(MAKE) --no-print-directory flow-check FLOW_STAGE=3_place

# Planted case of the macro origins: a copy of the legalized placement with
# one bank moved one site east must fail the floorplan check by its name.
FLOW_PLANT       = $(FLOW_WORK)/plant
FLOW_PLANT_MACRO = g_bank[3].u_bank/u_sram/u_macro

.PHONY: ci-flow-planted
ci-flow-planted: place
	rm -rf $(FLOW_PLANT)
	mkdir -p $(FLOW_PLANT)
	FLOW_DB=$(abspath $(FLOW_RESULTS))/3_place.odb FLOW_PLANT_DB=$(abspath $(FLOW_PLANT))/3_place.odb \
	FLOW_PLANT_MACRO='$(FLOW_PLANT_MACRO)' $(PNR_RUN) tests/faults/macro_moved.tcl
	! $(FLOW_CHECK_ENV) FLOW_DB=$(abspath $(FLOW_PLANT))/3_place.odb \
	    $(PNR_RUN) flow/check_floorplan.tcl > $(FLOW_PLANT)/check_floorplan.txt 2>&1
	grep -F 'FAIL macro_origins: $(FLOW_PLANT_MACRO) at ' $(FLOW_PLANT)/check_floorplan.txt
	@echo "ci-flow-planted: PASS, the moved macro caught"

# The final DEF comes from the flow itself, without the routing obstructions,
# so a DEF newer than its database is kept.
flow-image:
	[ $(FLOW_RESULTS)/$(FLOW_STAGE).def -nt $(FLOW_RESULTS)/$(FLOW_STAGE).odb ] || \
	FLOW_DB=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).odb FLOW_DEF=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).def \
	    $(PNR_RUN) flow/write_def.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).def \
	    FLOW_PNG=$(abspath $(FLOW_REPORTS))/$(FLOW_STAGE).png FLOW_ROOT=$(CURDIR) \
	    openroad -no_init -exit flow/layout_image.tcl

FLOW_MODES ?= $(FLOW_SDC) $(wildcard constraints/tdic_func_fr.sdc constraints/tdic_func_hr.sdc \
                                     constraints/tdic_scan_shift.sdc constraints/tdic_scan_capture.sdc)

flow-timing:
	rm -f $(FLOW_REPORTS)/timing_$(FLOW_STAGE).txt
	for sdc in $(abspath $(FLOW_MODES)); do for corner in slow fast; do \
	    $(FLOW_CHECK_ENV) FLOW_DB=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).odb FLOW_SDC=$$sdc FLOW_CORNER=$$corner \
	    FLOW_REPORT=$(abspath $(FLOW_REPORTS))/timing_$(FLOW_STAGE).txt \
	        $(PNR_RUN) flow/timing_report.tcl > $(FLOW_REPORTS)/timing_$(FLOW_STAGE)_$$(basename $$sdc .sdc)_$$corner.log 2>&1 || exit 1; \
	done; done
	cat $(FLOW_REPORTS)/timing_$(FLOW_STAGE).txt

FLOW_CLOCK_MODES ?= $(wildcard constraints/tdic_func_fr.sdc constraints/tdic_func_hr.sdc)

# Register clock gates: sinks, distance to their registers and enable slack
flow-gates:
	rm -f $(FLOW_REPORTS)/gates_$(FLOW_STAGE).txt
	for sdc in $(abspath $(FLOW_CLOCK_MODES)); do \
	    $(FLOW_CHECK_ENV) FLOW_DB=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).odb FLOW_SDC=$$sdc \
	    FLOW_REPORT=$(abspath $(FLOW_REPORTS))/gates_$(FLOW_STAGE).txt \
	        $(PNR_RUN) flow/gate_report.tcl > $(FLOW_REPORTS)/gates_$(FLOW_STAGE)_$$(basename $$sdc .sdc).log 2>&1 || exit 1; \
	done
	cat $(FLOW_REPORTS)/gates_$(FLOW_STAGE).txt

flow-clocks:
	rm -f $(FLOW_REPORTS)/clocks_$(FLOW_STAGE).txt
	for sdc in $(abspath $(FLOW_CLOCK_MODES)); do for corner in slow fast; do \
	    $(FLOW_CHECK_ENV) FLOW_DB=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).odb FLOW_SDC=$$sdc FLOW_CORNER=$$corner \
	    FLOW_REPORT=$(abspath $(FLOW_REPORTS))/clocks_$(FLOW_STAGE).txt \
	        $(PNR_RUN) flow/clock_report.tcl > $(FLOW_REPORTS)/clocks_$(FLOW_STAGE)_$$(basename $$sdc .sdc)_$$corner.log 2>&1 || exit 1; \
	done; done
	cat $(FLOW_REPORTS)/clocks_$(FLOW_STAGE).txt

# The README picture of a final layout, 960 pixels wide: the SRAM macros with
# their pin edges, the top-level pins by group and the standard-cell density,
# without routing or power grid. LAYOUT_DEF names another layout to draw, e.g.
# make layout-picture LAYOUT_DEF=path/to/6_final.def
LAYOUT_DEF ?= $(FLOW_RESULTS)/6_final.def
LAYOUT_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
                          RM_IHPSG13_1P_2048x64_c2_bm_bist.lef)
layout-picture:
	[ "$(abspath $(LAYOUT_DEF))" != "$(abspath $(FLOW_RESULTS))/6_final.def" ] || \
	[ $(FLOW_RESULTS)/6_final.def -nt $(FLOW_RESULTS)/6_final.odb ] || $(MAKE) --no-print-directory flow-image FLOW_STAGE=6_final
	$(or $(PYTHON_EXE),/opt/eda/bin/python3) flow/readme_picture.py --def $(abspath $(LAYOUT_DEF)) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) --out $(CURDIR)/doc/layout.png

flow-congestion:
	set -o pipefail; \
	$(FLOW_CHECK_ENV) FLOW_DB=$(abspath $(FLOW_RESULTS))/$(FLOW_STAGE).odb \
	    FLOW_REPORT=$(abspath $(FLOW_REPORTS))/congestion_$(FLOW_STAGE).rpt \
	    $(PNR_RUN) flow/congestion_report.tcl 2>&1 | tee $(FLOW_REPORTS)/congestion_$(FLOW_STAGE).log | \
	    sed -n '/^Layer  *Resource/,/Total wirelength/p'

# Each stage's census reads the cell list that the one before it left, so
# the stages are counted in flow order.
FLOW_CENSUS_STAGES ?= 3_place 4_cts 5_route 6_final

flow-census:
	for stage in $(FLOW_CENSUS_STAGES); do \
	    FLOW_DB=$(abspath $(FLOW_RESULTS))/$$stage.odb FLOW_STAGE=$$stage FLOW_LOGS=$(abspath $(FLOW_LOGS)) \
	    FLOW_CENSUS_DIR=$(abspath $(FLOW_REPORTS)) FLOW_REPORT=$(abspath $(FLOW_REPORTS))/census_$$stage.txt \
	    FLOW_CENSUS_TOOL=$(if $(PNR_CENSUS_TCL),$(abspath $(PNR_CENSUS_TCL))) \
	        $(PNR_RUN) flow/repair_census.tcl > $(FLOW_REPORTS)/census_$$stage.log 2>&1 || \
	        { grep -h ERROR $(FLOW_REPORTS)/census_$$stage.log; exit 1; }; \
	    cat $(FLOW_REPORTS)/census_$$stage.txt; \
	done

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
	    $(FLOW_STAMPS) $(FLOW_SYNTH)
