#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, one line per step
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"

threads=${THREADS:-4}
passed=0
failed=0
failures=()

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS %-14s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL %-14s %5d s   (log: %s)\n' "$name" $((SECONDS - start)) "$log_dir/$name.log"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
        return 1
    fi
}

# ----------------------------------------------------------------------------
# Function: unit tests, reference model, proof against release 1.3.1,
# sign-off function checks
# ----------------------------------------------------------------------------
step unit        make unit THREADS="$threads"
step model       python3 -m pytest -q model/test_tdic_ref.py
step fold        make eq-fold eq-fold-planted THREADS="$threads"

step function    signoff run signoff/tdic.toml -j "$threads" --out build/signoff/ci-function \
                     --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Layout through global placement, its checks and equivalence, and the
# synthesized base with the read turn change against the RTL
# ----------------------------------------------------------------------------
step flow        make ci-flow THREADS="$threads"
step flow-plant  make ci-flow-planted THREADS="$threads"
step equivalence make equivalence-flow THREADS="$threads"
step change      make equivalence-change THREADS="$threads"
step early       make ci-early THREADS="$threads"
step xprop       make xprop THREADS="$threads"
step scan        make scan-shift THREADS="$threads"
step scan-spare  make scan-spare-planted THREADS="$threads"

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
