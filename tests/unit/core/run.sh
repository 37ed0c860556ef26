#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the lookup and arbiter unit test
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/core/unit}
rtl=${RTL:-$root/rtl}
status=0

for lanes in 4 2; do
    dir="$out/lanes$lanes"
    mkdir -p "$dir"
    verilator --binary --timing -j 4 --Mdir "$dir/obj" -o tb \
        -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes \
        --top-module tb_core -I"$here" \
        "$here/tb_core.sv" "$rtl/tdic_lookup.v" "$rtl/tdic_class_table.v" \
        "$rtl/tdic_arbiter.v" "$rtl/tdic_write_queue.v" "$rtl/tdic_gated_reg.v" "$rtl/tdic_clk_gate.v" \
        -v "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 1; }

    echo "LANES = $lanes"
    timeout 600 "$dir/obj/tb" "$@" | tee "$dir/run.log" || status=1
    grep -Eq '^[0-9]+ passed, 0 failed$' "$dir/run.log" || status=1
done

exit $status
