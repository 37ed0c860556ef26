#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the register and sequencing unit test
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/rtla/unit/tdic_regs}
rtl=${RTL:-$root/rtl}

mkdir -p "$out"
verilator --binary --timing -j 4 --Mdir "$out/obj" -o tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tb_tdic_regs \
    "$here/tb_tdic_regs.v" "$rtl/tdic_revision.v" "$rtl/tdic_ahb_regs.v" "$rtl/tdic_cdc.v" \
    "$rtl/tdic_ctrl.v" "$rtl/tdic_sync.v" "$rtl/tdic_clk_gate.v" \
    -v "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

status=0
for rate in full half; do
    "$out/obj/tb" "+$rate" | tee "$out/run_$rate.log"
    grep -q '^1 passed, 0 failed$' "$out/run_$rate.log" || status=1
done
exit $status
