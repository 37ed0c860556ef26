#!/usr/bin/env bash
# ============================================================================
# eq_mon_irq.sh : release 1.3.1 RTL against the release 1.3 RTL
# ============================================================================
#
# Usage: eq_mon_irq.sh WORK_DIR BASE_RTL_DIR PATCHED_RTL_DIR BUDGET_S THREADS LIB TECH_LEF

set -uo pipefail

work=$(realpath -m "$1")
base=$(realpath "$2")
patched=$(realpath "$3")
budget=$4
threads=$5
lib=$(realpath "$6")
tech_lef=$(realpath "$7")
here=$(cd "$(dirname "$0")/.." && pwd)
status=0

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# Every RTL file but the four of the change is byte-identical. The top level
# differs only by the wiring of the two load events.
changed="tdic_ahb_regs.v tdic_cdc.v tdic.v tdic_revision.v"
same=0
differ=0
for file in "$base"/*.v; do
    name=$(basename "$file")
    case " $changed " in *" $name "*) continue ;; esac
    if cmp -s "$file" "$patched/$name"; then
        same=$((same + 1))
    else
        echo "$name differs"
        differ=$((differ + 1))
    fi
done
strip() {
    grep -v 'mon[01]_new_h' "$1" | sed -e 's/,[[:space:]]*$//'
}
if ! cmp -s <(strip "$base/tdic.v") <(strip "$patched/tdic.v"); then
    echo "tdic.v differs beyond the wiring of mon0_new_h and mon1_new_h"
    differ=$((differ + 1))
fi
if [ "$differ" -eq 0 ] && [ "$same" -gt 0 ]; then
    echo "files: PASS ($same identical, tdic.v equal but for the load events)"
else
    echo "files: FAIL ($differ files differ)"
    status=1
fi

# ----------------------------------------------------------------------------
# Proofs of one unit
# ----------------------------------------------------------------------------
# The checker takes a gate netlist as its second design, so the 1.3.1 unit
# is synthesized, and two proofs meet in that netlist: the 1.3 reference
# against it, and the 1.3.1 reference against it. Registers are left free,
# so the four new flip-flops need no partner and the interrupt register,
# which only ahb_irq reads, drops out with its port. A time-out or an
# undecided proof fails.
check() {
    local dir=$1 golden=$2 top=$3 rc=0 start
    mkdir -p "$dir/in"
    cp "$golden" "$golden.boxes" "$dir/in/"
    cp "$(dirname "$dir")/netlist.v" "$dir/in/"
    cat > "$dir/job.yaml" <<YAML
input_paths:
  - ['in/$(basename "$golden")', 'in/$(basename "$golden").boxes']
  - ['in/netlist.v',             'in/$(basename "$golden").boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files:       ['$lib']
coarse_cells:        true
mode:                $MODE
golden_x:            free
clock:               [$CLOCKS]
$RESET
control_rule:        off
budget_wall_s:       $budget
threads:             $threads
report_json:         'report.json'
log_file:            'eqcheck.log'
YAML
    start=$(date +%s)
    (cd "$dir" && timeout -k 30 $((budget + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1) || rc=$?
    grep -h 'Verdict:' "$dir/eqcheck.out" | sed 's/.*Verdict:/  Verdict:/' || tail -5 "$dir/eqcheck.out"
    if [ $rc -eq 0 ] && grep -q '"verdict":"EQUIVALENT"' "$dir/report.json"; then
        echo "  $(basename "$dir"): EQUIVALENT after $(( $(date +%s) - start )) s"
    else
        echo "  $(basename "$dir"): not proved after $(( $(date +%s) - start )) s (eqcheck exit $rc)"
        return 1
    fi
}

prove() {
    local name=$1 top=$2 dir=$work/$1 ok=1
    shift 2
    mkdir -p "$dir"
    gatesyn ref --top "$top" --lib "$lib" --threads "$threads" -o "$dir/base.v" \
        --findings "$dir/base.found" "$@" $BASE_SOURCES > "$dir/base_ref.log" 2>&1 || \
        { tail -5 "$dir/base_ref.log"; echo "$name: FAIL (reference of 1.3)"; return 1; }
    gatesyn ref --top "$top" --lib "$lib" --threads "$threads" -o "$dir/patched.v" \
        --findings "$dir/patched.found" "$@" $PATCHED_SOURCES > "$dir/patched_ref.log" 2>&1 || \
        { tail -5 "$dir/patched_ref.log"; echo "$name: FAIL (reference of 1.3.1)"; return 1; }
    cat > "$dir/synth.tcl" <<TCL
set_thread_count $threads
read_lef $tech_lef
read_liberty $lib
read_rtl -top $top -language 1364-2005 $PATCHED_SOURCES
set_register_policy keep
set_keep_registers
synthesize
write_netlist $dir/netlist.v
TCL
    gatesyn "$dir/synth.tcl" > "$dir/synth.log" 2>&1 || \
        { tail -5 "$dir/synth.log"; echo "$name: FAIL (synthesis of 1.3.1)"; return 1; }
    for port in "$@"; do
        case $port in --remove-port) continue ;; esac
        python3 - "$dir/netlist.v" "$port" <<'PY' || { echo "$name: FAIL (port $port left in the netlist)"; return 1; }
import re, sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % port, r"wire \1%s;" % port, text)
text = re.sub(r",\s*%s\s*\)" % port, ")", text, count=1)
text = re.sub(r"\(\s*%s\s*,\s*" % port, "(", text, count=1)
text = re.sub(r",\s*%s\s*," % port, ",", text, count=1)
open(path, "w").write(text)
sys.exit(0 if count == 1 else 1)
PY
    done
    start=$(date +%s)
    check "$dir/1.3" "$dir/base.v" "$top" || ok=0
    check "$dir/1.3.1" "$dir/patched.v" "$top" || ok=0
    if [ $ok -eq 1 ]; then
        echo "$name: PASS after $(( $(date +%s) - start )) s"
    else
        echo "$name: FAIL"
        return 1
    fi
}

# Register file inside the wrapper that masks the changed read bits
mkdir -p "$work/regs_src/base" "$work/regs_src/patched"
cp "$here/tests/mon_irq/regs_compare.v" "$work/regs_src/base/"
sed 's/^        \.mon1_h         (mon1_h)$/        .mon1_h (mon1_h), .mon0_new_h (mon0_new_h), .mon1_new_h (mon1_new_h)/' \
    "$here/tests/mon_irq/regs_compare.v" > "$work/regs_src/patched/regs_compare.v"
grep -q 'mon0_new_h (mon0_new_h)' "$work/regs_src/patched/regs_compare.v" || \
    { echo "regs: FAIL (the wrapper's instance was not found)"; exit 1; }
BASE_SOURCES="$work/regs_src/base/regs_compare.v $base/tdic_ahb_regs.v $base/tdic_revision.v $base/tdic_clk_gate.v"
PATCHED_SOURCES="$work/regs_src/patched/regs_compare.v $patched/tdic_ahb_regs.v $patched/tdic_revision.v $patched/tdic_clk_gate.v"
# The wrapper's copy of the address phase meets the register file's own only
# after a reset, so this proof starts both designs from one.
CLOCKS=clk
MODE=reset
RESET="reset:               {rst_n: 0}
reset_cycles:        1"
prove regs regs_compare || status=1

# Crossing unit on the ports of 1.3
BASE_SOURCES="$base/tdic_cdc.v $base/tdic_sync.v $base/tdic_gated_reg.v $base/tdic_clk_gate.v"
PATCHED_SOURCES="$patched/tdic_cdc.v $patched/tdic_sync.v $patched/tdic_gated_reg.v $patched/tdic_clk_gate.v"
CLOCKS="clk_h, clk_core, clk_fr_scan"
MODE=replace
RESET=
prove cdc tdic_cdc --remove-port mon0_new_h --remove-port mon1_new_h || status=1

exit $status
