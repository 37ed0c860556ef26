#!/usr/bin/env bash
# ============================================================================
# eq_release.sh : gated-clock RTL against the base release RTL
# ============================================================================
#
# Usage: eq_release.sh WORK_DIR BASE_COMMIT NETLIST STAGES_DIR BUDGET THREADS LIB...

set -euo pipefail

work=$(realpath -m "$1")
base=$2
netlist=$3
stages=$4
budget=$5
threads=$6
shift 6
libs=("$@")
repo=$(git rev-parse --show-toplevel)

rm -rf "$work/base" "$work/run"
mkdir -p "$work/base" "$work/run/in"

# ----------------------------------------------------------------------------
# Reference from the base commit
# ----------------------------------------------------------------------------
git -C "$repo" archive "$base" design.json rtl | tar -x -C "$work/base"
base_rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$work/base/design.json")

lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$(realpath "$lib")")
done
(cd "$work/base" && gatesyn ref --top tdic "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
    -o "$work/run/in/reference.v" --findings "$work/run/in/reference.found" $base_rtl) \
    > "$work/run/reference.log" 2>&1 || { tail -5 "$work/run/reference.log"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist of the working RTL without the scan outputs
# ----------------------------------------------------------------------------
sed -z -e 's/,\s*scan_out\s*);/);/' -e 's/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
    "$netlist" > "$work/run/in/netlist.v"
grep -q 'wire \[7:0\] scan_out;' "$work/run/in/netlist.v" || { echo "no scan_out port in $netlist"; exit 1; }
cp -r "$stages" "$work/run/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# The base clocks the lookup's table from the unit gate with hold
# multiplexers, the new RTL from one gate per slice, so the registers pair
# only when every library clock gate is read as an enable of its flops.
libraries=$(for lib in "${libs[@]}"; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/run/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v',   'in/reference.v.boxes']
verilog_design1_top: 'tdic'
verilog_design2_top: 'tdic'
liberty_files:       [${libraries%, }]
coarse_cells:        true
mode:                replace
golden_x:            free
clock:               [clk_fr, hclk, scan_clk]
control_rule:        off
constants:           {scan_mode: 0, scan_en: 0}
clock_gates:         as_enables
hints:               ['in/stages']
budget_wall_s:       $budget
threads:             $threads
report_json:         'report.json'
log_file:            'eqcheck.log'
YAML

# ----------------------------------------------------------------------------
# Check: only exit 0 with the verdict EQUIVALENT passes
# ----------------------------------------------------------------------------
cd "$work/run"
start=$(date +%s)
rc=0
timeout -k 30 $((budget + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1 || rc=$?
grep -h 'Verdict:' eqcheck.out || tail -5 eqcheck.out
echo "eqcheck exit $rc after $(( $(date +%s) - start )) s"
[ "$rc" -eq 0 ] && grep -q '"verdict":"EQUIVALENT"' report.json
