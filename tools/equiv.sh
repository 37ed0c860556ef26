#!/usr/bin/env bash
# ============================================================================
# equiv.sh : RTL to synthesis to placement equivalence with scan held off
# ============================================================================
#
# Usage: equiv.sh WORK_DIR RTL_LIST SYNTH_NETLIST STAGES_DIR PLACED_NETLIST LIB...
# The checker refuses paths through a symbolic link, so WORK_DIR is resolved.

set -euo pipefail

work=$(realpath -m "$1")
rtl=$2
synth=$3
stages=$4
placed=$5
shift 5
libs=("$@")

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# ----------------------------------------------------------------------------
# Reference and netlists without the scan outputs
# ----------------------------------------------------------------------------
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top tdic "${lib_args[@]}" -o in/ref.v --findings in/ref.found \
    --remove-port scan_out $rtl > ref.log 2>&1

cp -r "$stages" in/stages
for pair in "$synth:in/synth.v" "$placed:in/placed.v"; do
    python3 - "${pair%%:*}" "${pair##*:}" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r'(?:^|\n)module tdic\s*\((.*?)\);', text, re.S)
ports = re.sub(r',\s*scan_out\b', '', head.group(1))
text = text[:head.start(1)] + ports + text[head.end(1):]
kept = re.sub(r'\n(\s*)output(\s*\[7:0\]\s*)scan_out\s*;', r'\n\1wire\2scan_out;', text, count=1)
if kept == text:
    sys.exit("no scan_out port in " + sys.argv[1])
open(sys.argv[2], 'w').write(kept)
PY
done

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
libraries=$(printf "'%s', " "${libs[@]}")
common="verilog_design1_top: 'tdic'
verilog_design2_top: 'tdic'
liberty_files: [${libraries%, }]
golden_x: free
clock: ['clk_fr', 'hclk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 1500
threads: 4"

cat > synth.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
$common
mode: replace
coarse_cells: true
hints: ['in/stages']
report_json: 'synth.json'
log_file: 'synth.log'
YAML

cat > placed.yaml <<YAML
input_paths:
  - ['in/synth.v']
  - ['in/placed.v']
$common
registers: paired
report_json: 'placed.json'
log_file: 'placed.log'
YAML

# ----------------------------------------------------------------------------
# Checks: only exit 0 passes
# ----------------------------------------------------------------------------
status=0
for job in synth placed; do
    if eqcheck --config $job.yaml > $job.out 2>&1; then
        echo "PASS equivalence $job: $(grep -o 'Verdict: [A-Z]*' $job.out | tail -1)"
    else
        echo "FAIL equivalence $job (exit $?): $(grep -o 'Verdict: .*' $job.out | tail -1 | cut -c1-200)"
        status=1
    fi
done
exit $status
