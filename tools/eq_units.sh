#!/usr/bin/env bash
# ============================================================================
# eq_units.sh : one sequential equivalence proof with Yosys and ABC
# ============================================================================
#
# Usage: eq_units.sh NAME WORK_DIR BUDGET_S
# The sides, ties and clock model come from the EQU_* variables of eq_units.mk.

set -uo pipefail

name=$1
work=$(realpath -m "$2")
budget=$3
tools=$(dirname "$(realpath "$0")")

rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

result() {
    echo "$name: $1 after $(( $(date +%s) - start )) s${2:+ ($2)}" | tee "$work/result.txt"
    [ "$1" = PASS ]
}

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------
export EQU_AIGER=$work/miter.aig
if ! yosys -q -l "$work/miter.log" -c "$tools/eq_units.tcl" > "$work/miter.out" 2>&1; then
    grep -m 3 'ERROR' "$work/miter.log" "$work/miter.out"
    result FAIL "miter not built"
    exit 1
fi
grep -A 12 '=== miter ===' "$work/miter.log" | awk '
    $2 == "$_AND_" { gates = $1 }
    $2 == "$_DFF_P_" || $2 == "$_FF_" { flops += $1 }
    END { printf "miter of %d registers and %d AND gates", flops, gates }' > "$work/miter_size.txt"

# ----------------------------------------------------------------------------
# Proof: only "Networks are equivalent" passes
# ----------------------------------------------------------------------------
# dprove sweeps for register and signal correspondence by induction, then
# tries BMC, interpolation and PDR on what is left. A counterexample is
# written as an AIGER witness.
rc=0
TMPDIR=/tmp timeout -k 10 "$budget" yosys-abc -c \
    "read_aiger $work/miter.aig; print_stats; dprove -v; write_cex -a $work/counterexample.aiw" \
    > "$work/abc.log" 2>&1 || rc=$?

if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
    result FAIL "time-out at $budget s"
    exit 1
elif [ $rc -ne 0 ]; then
    tail -3 "$work/abc.log"
    result FAIL "ABC exit $rc"
    exit 1
elif grep -q '^Networks are equivalent' "$work/abc.log"; then
    result PASS "$(cat "$work/miter_size.txt")"
elif grep -qi 'NOT EQUIVALENT\|asserted in frame\|failed in frame' "$work/abc.log"; then
    grep -i -m 1 'asserted in frame\|failed in frame' "$work/abc.log"
    python3 "$tools/eq_trace.py" "$work/miter.aig.map" "$work/counterexample.aiw" | tee "$work/counterexample.txt"
    result FAIL "counterexample in $work/counterexample.txt"
    exit 1
else
    tail -3 "$work/abc.log"
    result FAIL "undecided"
    exit 1
fi
