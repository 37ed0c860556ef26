# ============================================================================
# xprop.mk : four-state reset check of the RTL and the synthesized netlist
# ============================================================================

DESIGN_JSON   ?= design.json
XPROP_BUILD   ?= $(BUILD)/xprop
XPROP_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
XPROP_NETLIST ?= $(FLOW_SYNTH)/1_2_yosys.v
XPROP_SEED    ?= 1

XPROP_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
XPROP_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: xprop xprop-rtl xprop-netlist

xprop: xprop-rtl xprop-netlist

# ----------------------------------------------------------------------------
# Common settings
# ----------------------------------------------------------------------------
xprop-rtl xprop-netlist: SIM_TOP       = xprop_tb
xprop-rtl xprop-netlist: SIM_SEED      = $(XPROP_SEED)
xprop-rtl xprop-netlist: SIM_DEFINES   = FUNCTIONAL
xprop-rtl xprop-netlist: SIM_LIBRARIES = $(XPROP_CELLS)

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
xprop-rtl: SIM_SOURCES = tests/xprop/xprop_tb.sv $(XPROP_RTL) $(XPROP_SRAM)

xprop-rtl:
	mkdir -p $(XPROP_BUILD)
	set -o pipefail; $(SIM_RUN) 2>&1 | tee $(XPROP_BUILD)/rtl.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(XPROP_BUILD)/rtl.log

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
# Flops get a small clock-to-output delay, so a flop behind a deeper clock
# path cannot take the value that its neighbour loaded on the same edge.
xprop-netlist: SIM_SOURCES   = tests/xprop/xprop_tb.sv $(XPROP_NETLIST) $(XPROP_SRAM)
xprop-netlist: SIM_SDF_SCOPE = xprop_tb.dut
xprop-netlist: SIM_SDF_FILE  = tests/scan/clock_to_q.sdf

xprop-netlist: $(XPROP_NETLIST)
	mkdir -p $(XPROP_BUILD)
	set -o pipefail; $(SIM_RUN) 2>&1 | tee $(XPROP_BUILD)/netlist.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(XPROP_BUILD)/netlist.log
