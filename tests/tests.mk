# ============================================================================
# tests/tests.mk : unit test targets
# ============================================================================

VERILATE   ?= verilator
UNIT_BUILD ?= $(BUILD)/unit

.PHONY: unit unit-lane unit-clocks unit-in-stage unit-monitor unit-regs unit-bank unit-cdc unit-ctrl

unit: unit-lane unit-clocks unit-in-stage unit-monitor unit-regs unit-bank unit-cdc unit-ctrl

# ----------------------------------------------------------------------------
# Combiner lane
# ----------------------------------------------------------------------------

unit-lane:
	rm -rf $(UNIT_BUILD)/lane
	mkdir -p $(UNIT_BUILD)/lane
	$(VERILATE) --cc --exe --build -j $(THREADS) -Wall -O2 \
	    --top-module tdic_lane -Mdir $(UNIT_BUILD)/lane -o lane_tb \
	    rtl/tdic_lane.v $(CURDIR)/tests/unit/lane/lane_tb.cpp
	$(UNIT_BUILD)/lane/lane_tb

# ----------------------------------------------------------------------------
# Clock unit, input stage, monitor, registers, bank, enable request, sequencer
# ----------------------------------------------------------------------------

unit-clocks:
	OUT=$(abspath $(UNIT_BUILD))/clocks bash tests/unit/tdic_clocks/run.sh

unit-in-stage:
	OUT=$(abspath $(UNIT_BUILD))/in_stage bash tests/unit/tdic_in_stage/run.sh

unit-monitor:
	OUT=$(abspath $(UNIT_BUILD))/monitor bash tests/unit/tdic_monitor/run.sh

unit-regs:
	OUT=$(abspath $(UNIT_BUILD))/regs bash tests/unit/tdic_regs/run.sh

unit-bank:
	OUT=$(abspath $(UNIT_BUILD))/bank bash tests/unit/tdic_bank/run.sh

unit-cdc:
	OUT=$(abspath $(UNIT_BUILD))/cdc bash tests/unit/tdic_cdc/run.sh

unit-ctrl:
	OUT=$(abspath $(UNIT_BUILD))/ctrl bash tests/unit/tdic_ctrl/run.sh

# ----------------------------------------------------------------------------
# Lookup and arbiter
# ----------------------------------------------------------------------------

.PHONY: unit-core
unit: unit-core

unit-core:
	OUT=$(abspath $(BUILD))/core/unit bash tests/unit/core/run.sh
