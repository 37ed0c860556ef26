# ============================================================================
# scan.mk : scan shift simulation of the stitched netlist
# ============================================================================

SCAN_BUILD   ?= $(BUILD)/scan
SCAN_STAGE   ?= 3_3_place_gp
SCAN_NETLIST ?= $(SCAN_BUILD)/$(SCAN_STAGE).v
SCAN_SEED    ?= 1
SCAN_OUT      = $(SCAN_BUILD)/$(notdir $(basename $(SCAN_NETLIST)))

SCAN_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
SCAN_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift scan-spare-planted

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

scan-shift: $(SCAN_NETLIST)
	rm -rf $(SCAN_OUT)
	mkdir -p $(SCAN_OUT)
	python3 tests/scan/scan_trace.py --netlist $(SCAN_NETLIST) --models $(SCAN_CELLS) $(SCAN_SRAM) \
	    --report $(SCAN_OUT)/chains.txt --include $(SCAN_OUT)/scan_chains.svh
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
