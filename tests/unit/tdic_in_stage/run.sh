#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the input stage unit test
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/rtla/unit/tdic_in_stage}
rtl=${RTL:-$root/rtl}

mkdir -p "$out"
verilator --binary --timing -j 4 --Mdir "$out/obj" -o tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tb_tdic_in_stage \
    "$here/tb_tdic_in_stage.v" "$rtl/tdic_in_stage.v" "$rtl/tdic_port_reg.v" \
    "$rtl/tdic_clocks.v" "$rtl/tdic_clk_gate.v" "$rtl/tdic_clk_mux.v" "$rtl/tdic_clk_or.v" \
    -v "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/tb" "$@" | tee "$out/run.log"
grep -q '^1 passed, 0 failed$' "$out/run.log"
