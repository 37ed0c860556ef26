#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the bank read capture unit test
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit/bank}
rtl=${RTL:-$root/rtl}

mkdir -p "$out"
verilator --binary --timing -j 4 --Mdir "$out/obj" -o tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
    --x-initial unique --x-assign unique --top-module tb_tdic_bank \
    "$here/tb_tdic_bank.v" "$rtl/tdic_bank.v" "$rtl/tdic_sram.v" \
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# Registers without a reset start at ones, so a lost reset shows
"$out/obj/tb" +verilator+rand+reset+1 | tee "$out/run.log"
grep -q '^1 passed, 0 failed$' "$out/run.log"
