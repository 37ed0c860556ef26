#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the sequencer unit test
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit/ctrl}
rtl=${RTL:-$root/rtl}

mkdir -p "$out"
verilator --binary --timing -j 4 --Mdir "$out/obj" -o tb \
    -Wno-fatal -Wno-lint -Wno-style --top-module tb_tdic_ctrl \
    "$here/tb_tdic_ctrl.v" "$rtl/tdic_ctrl.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/tb" | tee "$out/run.log"
grep -q '^6 passed, 0 failed$' "$out/run.log"
