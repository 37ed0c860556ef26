# ============================================================================
# tb.mk : top-level testbench build and runs
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The design description: the RTL list, the bench files and the bench runs.
# DESIGN_JSON=file points every check at a patched copy (files relative to
# the checkout root).
DESIGN_JSON ?= design.json

TB_DIR      := $(BUILD)/tb
TB_OBJ      := $(TB_DIR)/obj
TB_TOP      := tdic_tb
TB_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
TB_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
TB_RTL_DIRS := $(sort $(patsubst %/,%,$(dir $(TB_RTL))))
TB_KIT_SRAM := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TB_KIT_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
TB_RUNS     := $(shell python3 -c 'import json; b = json.load(open("$(DESIGN_JSON)"))["bench"] or {}; \
                 print(" ".join(p.replace(" ", ",") for p in b.get("plusargs", [])))')
TB_PERIOD   := +period_ns=11.186

TB_VFLAGS := --cc --main --exe --timing --timescale 1ns/1ps \
             -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
             -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
             --output-split-cfuncs 1000 --top-module $(TB_TOP) -o bench

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: bench bench-build

bench-build: $(TB_OBJ)/bench

$(TB_OBJ)/bench: $(TB_FILES) $(TB_RTL) $(DESIGN_JSON)
	@mkdir -p $(TB_DIR)
	verilator $(TB_VFLAGS) --Mdir $(TB_OBJ) $(addprefix -y ,$(TB_RTL_DIRS)) $(TB_RTL) $(TB_KIT_SRAM) $(TB_FILES) -v $(TB_KIT_CELLS) \
	    > $(TB_DIR)/verilate.log 2>&1 || { tail -20 $(TB_DIR)/verilate.log; exit 1; }
	$(MAKE) -s -C $(TB_OBJ) -f V$(TB_TOP).mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    > $(TB_DIR)/compile.log 2>&1 || { tail -20 $(TB_DIR)/compile.log; exit 1; }

# Every run of the bench entry in $(DESIGN_JSON), each passing only on a last line BENCH PASS
bench: $(TB_OBJ)/bench
	@test -n "$(TB_RUNS)" || { echo "$(DESIGN_JSON) lists no bench runs"; exit 1; }
	@fail=0; \
	for run in $(TB_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(TB_DIR)/run.$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	    $(TB_OBJ)/bench $$args $(TB_PERIOD) > $$log 2>&1; \
	    cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	    if [ "$$(grep -v '^- \|^FIGURE ' $$log | grep -v '^\s*$$' | tail -1)" = "BENCH PASS" ] && \
	       ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	        echo "pass  $$run  $${cpu}s"; \
	    else \
	        echo "FAIL  $$run  $${cpu}s  ($$log)"; fail=1; \
	    fi; \
	done; \
	exit $$fail
