# ============================================================================
# scan.mk : scan shift simulation of the stitched netlist
# ============================================================================

SCAN_BUILD   ?= $(BUILD)/scan
SCAN_STAGE   ?= 3_3_place_gp
SCAN_NETLIST ?= $(SCAN_BUILD)/$(SCAN_STAGE).v
SCAN_SEED    ?= 1
SCAN_OUT      = $(SCAN_BUILD)/$(notdir $(basename $(SCAN_NETLIST)))

# A metal change's list of used spares and the chain lengths it leaves
SCAN_USED    ?=
SCAN_LENGTHS ?=
SCAN_TRACE_OPTIONS = $(if $(SCAN_USED),--used $(SCAN_USED)) $(if $(SCAN_LENGTHS),--lengths $(SCAN_LENGTHS))

SCAN_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
SCAN_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-spare-planted scan-used-planted scan-used-ready

# ----------------------------------------------------------------------------
# Netlist of a layout stage, from global placement on
# ----------------------------------------------------------------------------
$(SCAN_BUILD)/%.v: $(FLOW_RESULTS)/%.odb
	mkdir -p $(@D)
	SCAN_DB=$(abspath $<) SCAN_NETLIST=$(abspath $@) \
	    $(PNR_RUN) tests/scan/write_netlist.tcl > $(SCAN_BUILD)/$*_netlist.log 2>&1

# ----------------------------------------------------------------------------
# Chain trace, then flush and load-unload through every chain
# ----------------------------------------------------------------------------
scan-shift: SIM_TOP       = scan_tb
scan-shift: SIM_SEED      = $(SCAN_SEED)
scan-shift: SIM_DEFINES   = FUNCTIONAL
scan-shift: SIM_INCLUDES  = $(SCAN_OUT)
scan-shift: SIM_SOURCES   = tests/scan/scan_tb.sv $(SCAN_NETLIST) $(SCAN_SRAM)
scan-shift: SIM_LIBRARIES = $(SCAN_CELLS)
scan-shift: SIM_SDF_SCOPE = scan_tb.dut
scan-shift: SIM_SDF_FILE  = tests/scan/clock_to_q.sdf

scan-shift: $(SCAN_NETLIST) $(SCAN_USED)
	rm -rf $(SCAN_OUT)
	mkdir -p $(SCAN_OUT)
	python3 tests/scan/scan_trace.py --netlist $(SCAN_NETLIST) --models $(SCAN_CELLS) $(SCAN_SRAM) \
	    --report $(SCAN_OUT)/chains.txt --include $(SCAN_OUT)/scan_chains.svh $(SCAN_TRACE_OPTIONS)
	set -o pipefail; $(SIM_RUN) 2>&1 | tee $(SCAN_OUT)/sim.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SCAN_OUT)/sim.log

# ----------------------------------------------------------------------------
# Spare flip-flop rules, each seen to fail on a planted copy
# ----------------------------------------------------------------------------
# A copy of the netlist or database puts one spare flip-flop on a chain or
# its shift enable on scan_en. Each target passes only if the check fails on
# the copy with the message of that breach.
SCAN_PLANT_DIR   = $(SCAN_BUILD)/spare_plant
SCAN_PLANT_SPARE = spare_g00_dff
SCAN_PLANTS      = enable chain

SCAN_TRACE_SAYS_enable = spare flop $(SCAN_PLANT_SPARE) takes its SCE from scan_en
SCAN_TRACE_SAYS_chain  = reaches spare flop $(SCAN_PLANT_SPARE)
CI_CHECK_SAYS_enable   = $(SCAN_PLANT_SPARE) SCE from port scan_en
CI_CHECK_SAYS_chain    = $(SCAN_PLANT_SPARE) Q drives

scan-spare-planted: $(addprefix scan-trace-planted-,$(SCAN_PLANTS)) $(addprefix ci-check-planted-,$(SCAN_PLANTS))
	@echo "scan-spare-planted: PASS, every planted spare flop caught"

scan-trace-planted-%: $(SCAN_NETLIST)
	mkdir -p $(SCAN_PLANT_DIR)
	cp $(SCAN_NETLIST) $(SCAN_PLANT_DIR)/trace_$*.v
	python3 tests/scan/spare_plant.py $(SCAN_PLANT_DIR)/trace_$*.v --fault $* --spare $(SCAN_PLANT_SPARE)
	! python3 tests/scan/scan_trace.py --netlist $(SCAN_PLANT_DIR)/trace_$*.v --models $(SCAN_CELLS) $(SCAN_SRAM) \
	    --report $(SCAN_PLANT_DIR)/trace_$*.txt --include $(SCAN_PLANT_DIR)/trace_$*.svh > $(SCAN_PLANT_DIR)/trace_$*.log 2>&1
	grep -F '$(SCAN_TRACE_SAYS_$*)' $(SCAN_PLANT_DIR)/trace_$*.log
	grep -q '^scan trace: FAIL' $(SCAN_PLANT_DIR)/trace_$*.log

ci-check-planted-%: $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(SCAN_PLANT_DIR)
	SCAN_DB=$(abspath $<) SCAN_PLANT=$* SCAN_PLANT_SPARE=$(SCAN_PLANT_SPARE) \
	    SCAN_PLANT_DB=$(abspath $(SCAN_PLANT_DIR))/ci_$*.odb \
	    $(PNR_RUN) tests/scan/spare_plant.tcl > $(SCAN_PLANT_DIR)/ci_$*_plant.log 2>&1 || \
	    { tail -3 $(SCAN_PLANT_DIR)/ci_$*_plant.log; exit 1; }
	! $(FLOW_CHECK_ENV) FLOW_DB=$(abspath $(SCAN_PLANT_DIR))/ci_$*.odb FLOW_GRID_OPTIONS=-floorplanning \
	    $(PNR_RUN) flow/ci_check.tcl > $(SCAN_PLANT_DIR)/ci_$*.log 2>&1
	grep -F 'FAIL spare_flops' $(SCAN_PLANT_DIR)/ci_$*.log | grep -F '$(CI_CHECK_SAYS_$*)'

# ----------------------------------------------------------------------------
# Chain rules of a metal change, each seen to fail on a planted copy
# ----------------------------------------------------------------------------
# SCAN_NETLIST, SCAN_USED and SCAN_LENGTHS name the changed netlist, its list
# and its chain lengths, and the trace must first pass on them as they are.
# The plants take the first spare flop of the list's chain lines: left out of
# the list, listed between its neighbours swapped, and its chain expected one
# flop longer than it is.
SCAN_USED_DIR    = $(SCAN_BUILD)/used_plant
SCAN_USED_PLANTS = unlisted place length
SCAN_USED_CHAIN  = $(if $(SCAN_USED),$(shell awk '$$1 == "chain" {print $$2; exit}' $(SCAN_USED)))
SCAN_USED_SPARE  = $(if $(SCAN_USED),$(shell awk '$$1 == "chain" {print $$4; exit}' $(SCAN_USED)))
SCAN_USED_LENGTH = $(if $(SCAN_USED_CHAIN),$(shell echo $(SCAN_LENGTHS) | cut -d, -f$$(($(SCAN_USED_CHAIN) + 1))))

SCAN_USED_TRACE = python3 tests/scan/scan_trace.py --netlist $(SCAN_NETLIST) --models $(SCAN_CELLS) $(SCAN_SRAM) \
    --report $(SCAN_USED_DIR)/$@.txt --include $(SCAN_USED_DIR)/$@.svh

SCAN_TRACE_SAYS_unlisted = chain $(SCAN_USED_CHAIN) reaches spare flop $(SCAN_USED_SPARE)
SCAN_TRACE_SAYS_place    = listed spare flop $(SCAN_USED_SPARE) on chain $(SCAN_USED_CHAIN) follows
SCAN_TRACE_SAYS_length   = chain $(SCAN_USED_CHAIN) length $(SCAN_USED_LENGTH), expected $(shell echo $$(($(SCAN_USED_LENGTH) + 1)))

scan-used-planted: $(addprefix scan-used-planted-,$(SCAN_USED_PLANTS))
	@echo "scan-used-planted: PASS, every planted breach of the list caught"

scan-used-ready: $(if $(SCAN_USED),$(SCAN_NETLIST))
	@test -n "$(SCAN_USED)" -a -n "$(SCAN_LENGTHS)" || \
	    { echo "scan-used-planted: FAIL SCAN_USED and SCAN_LENGTHS must name the change's list and lengths"; exit 1; }
	@test -n "$(SCAN_USED_SPARE)" -a -n "$(SCAN_USED_LENGTH)" || \
	    { echo "scan-used-planted: FAIL $(SCAN_USED) joins no spare flop to a chain of SCAN_LENGTHS"; exit 1; }
	mkdir -p $(SCAN_USED_DIR)
	$(SCAN_USED_TRACE) --used $(SCAN_USED) --lengths $(SCAN_LENGTHS) > $(SCAN_USED_DIR)/$@.log 2>&1 || \
	    { tail -5 $(SCAN_USED_DIR)/$@.log; echo "scan-used-planted: FAIL the trace fails on the change as listed"; exit 1; }
	tail -1 $(SCAN_USED_DIR)/$@.log

scan-used-planted-unlisted: scan-used-ready
	awk -v spare=$(SCAN_USED_SPARE) '!($$1 == "spare" && $$2 == spare) && !($$1 == "chain" && $$4 == spare)' \
	    $(SCAN_USED) > $(SCAN_USED_DIR)/$@.list
	! cmp -s $(SCAN_USED) $(SCAN_USED_DIR)/$@.list
	! $(SCAN_USED_TRACE) --used $(SCAN_USED_DIR)/$@.list --lengths $(SCAN_LENGTHS) > $(SCAN_USED_DIR)/$@.log 2>&1
	grep -F '$(SCAN_TRACE_SAYS_unlisted)' $(SCAN_USED_DIR)/$@.log
	grep -q '^scan trace: FAIL' $(SCAN_USED_DIR)/$@.log

scan-used-planted-place: scan-used-ready
	awk -v spare=$(SCAN_USED_SPARE) '$$1 == "chain" && $$4 == spare {swap = $$3; $$3 = $$5; $$5 = swap} {print}' \
	    $(SCAN_USED) > $(SCAN_USED_DIR)/$@.list
	! cmp -s $(SCAN_USED) $(SCAN_USED_DIR)/$@.list
	! $(SCAN_USED_TRACE) --used $(SCAN_USED_DIR)/$@.list --lengths $(SCAN_LENGTHS) > $(SCAN_USED_DIR)/$@.log 2>&1
	grep -F '$(SCAN_TRACE_SAYS_place)' $(SCAN_USED_DIR)/$@.log
	grep -q '^scan trace: FAIL' $(SCAN_USED_DIR)/$@.log

scan-used-planted-length: scan-used-ready
	! $(SCAN_USED_TRACE) --used $(SCAN_USED) --lengths \
	    $$(echo $(SCAN_LENGTHS) | awk -F, -v OFS=, '{$$($(SCAN_USED_CHAIN) + 1) += 1; print}') > $(SCAN_USED_DIR)/$@.log 2>&1
	grep -F '$(SCAN_TRACE_SAYS_length)' $(SCAN_USED_DIR)/$@.log
	grep -q '^scan trace: FAIL' $(SCAN_USED_DIR)/$@.log
