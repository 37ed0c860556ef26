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

.PHONY: scan-shift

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
