# ============================================================================
# tests/tests.mk : unit test targets
# ============================================================================

VERILATE   ?= verilator
UNIT_BUILD ?= $(BUILD)/unit

.PHONY: unit unit-lane

unit: unit-lane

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
