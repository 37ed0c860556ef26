#!/usr/bin/env bash
# ============================================================================
# eq_fold.sh : working RTL against the release 1.3.1 RTL
# ============================================================================
#
# Usage: eq_fold.sh WORK_DIR REFERENCE_DIR SOURCE_DIR BUDGET_S THREADS LIB TECH_LEF

set -uo pipefail

work=$(realpath -m "$1")
reference=$(realpath "$2")
source=$(realpath "$3")
budget=$4
threads=$5
lib=$(realpath "$6")
tech_lef=$(realpath "$7")
status=0

rm -rf "$work"
mkdir -p "$work/reference"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The release 1.3.1 tree is rebuilt in the work folder from the reference
# copies and from the working files whose digest is that of 1.3.1. A working
# file that differs from 1.3.1 must belong to a unit proved below, or be one
# of the files whose function release 1.5 mends. Those are not compared, and
# their unit tests cover the change.
proved_files="rtl/tdic_ahb_regs.v rtl/tdic_cdc.v rtl/tdic_revision.v"
mended_files="rtl/tdic.v rtl/tdic_ctrl.v rtl/tdic_lookup.v"

python3 - "$reference" "$source" "$work/reference" "$proved_files" "$mended_files" > "$work/files.log" 2>&1 <<'PY'
import hashlib, json, os, shutil, sys

reference, source, tree = sys.argv[1], sys.argv[2], sys.argv[3]
proved, mended = sys.argv[4].split(), sys.argv[5].split()

def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()

listed = []
for line in open(os.path.join(reference, "rtl_1.3.1.sha256")):
    if line.startswith("#") or not line.strip():
        continue
    words = line.split()
    if len(words) != 2:
        sys.exit(f"unread line in the digest list: {line.rstrip()}")
    listed.append((words[1], words[0]))

working = json.load(open(os.path.join(source, "design.json")))["files"]
errors = []
if working != [name for name, _ in listed]:
    errors.append("the RTL list of design.json is not that of release 1.3.1")

same = 0
changed = []
skipped = []
for name, expected in listed:
    copy = os.path.join(reference, name)
    here = os.path.join(source, name)
    target = os.path.join(tree, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.exists(copy):
        if digest(copy) != expected:
            errors.append(f"{name}: the reference copy does not match its digest")
            continue
        shutil.copyfile(copy, target)
    if not os.path.exists(here):
        errors.append(f"{name}: missing from the working tree")
        continue
    if digest(here) == expected:
        same += 1
        if not os.path.exists(target):
            shutil.copyfile(here, target)
    elif name in proved and os.path.exists(copy):
        changed.append(name)
    elif name in mended:
        skipped.append(name)
    else:
        errors.append(f"{name}: differs from release 1.3.1 and is not proved")

for error in errors:
    print(error)
print(f"{same} identical, changed: {' '.join(changed) or 'none'}, "
      f"mended in 1.5 and not compared: {' '.join(skipped) or 'none'}")
sys.exit(1 if errors or same == 0 else 0)
PY
if [ $? -eq 0 ]; then
    echo "files: PASS ($(tail -1 "$work/files.log"))"
else
    cat "$work/files.log"
    echo "files: FAIL"
    status=1
fi

# ----------------------------------------------------------------------------
# Proof of one unit
# ----------------------------------------------------------------------------
# The checker takes a gate netlist as its second design, so the working unit
# is synthesized and two proofs meet in that netlist: the 1.3.1 reference
# against it and the working reference against it. Each must end in exit 0
# with the verdict EQUIVALENT and every compare point compared. A time-out,
# a refused input or an undecided proof fails.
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
golden_x:            free
$SETTINGS
budget_wall_s:       $budget
threads:             $threads
report_json:         'report.json'
log_file:            'eqcheck.log'
YAML

    start=$(date +%s)
    (cd "$dir" && timeout -k 30 $((budget + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1) || rc=$?
    grep -h 'Verdict:' "$dir/eqcheck.out" | sed 's/.*Verdict:/  Verdict:/' || tail -5 "$dir/eqcheck.out"
    if [ $rc -eq 0 ] && python3 - "$dir/report.json" > "$dir/summary.txt" 2>&1 <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
points = report["comparison"]
outputs = [design["compare_points"]["top_outputs"] for design in report["designs"]]
one_sided = sum(design["compare_points"]["one_sided"] for design in report["designs"])
print(f"{outputs[0]} outputs, {points['compare_points_compared']} compare points")
sys.exit(0 if report["verdict"] == "EQUIVALENT" and one_sided == 0 and outputs[0] == outputs[1] > 0
         and points["compare_points_compared"] == points["compare_points_comparable"] > 0 else 1)
PY
    then
        echo "  $(basename "$dir"): EQUIVALENT after $(( $(date +%s) - start )) s, $(cat "$dir/summary.txt")"
    else
        echo "  $(basename "$dir"): not proved after $(( $(date +%s) - start )) s (eqcheck exit $rc)"
        return 1
    fi
}

prove() {
    local name=$1 top=$2 dir=$work/$1 ok=1 start file
    shift 2
    local old_sources="" new_sources=""
    for file in "$@"; do
        old_sources+="$work/reference/$file "
        new_sources+="$source/$file "
    done
    mkdir -p "$dir"

    gatesyn ref --top "$top" --lib "$lib" --threads "$threads" -o "$dir/release.v" \
        --findings "$dir/release.found" $old_sources > "$dir/release_ref.log" 2>&1 || \
        { tail -5 "$dir/release_ref.log"; echo "$name: FAIL (reference of 1.3.1)"; return 1; }
    gatesyn ref --top "$top" --lib "$lib" --threads "$threads" -o "$dir/working.v" \
        --findings "$dir/working.found" $new_sources > "$dir/working_ref.log" 2>&1 || \
        { tail -5 "$dir/working_ref.log"; echo "$name: FAIL (working reference)"; return 1; }

    cat > "$dir/synth.tcl" <<TCL
set_thread_count $threads
read_lef $tech_lef
read_liberty $lib
read_rtl -top $top -language 1364-2005 $new_sources

set_register_policy keep
set_keep_registers

synthesize
write_netlist $dir/netlist.v
TCL
    gatesyn "$dir/synth.tcl" > "$dir/synth.log" 2>&1 || \
        { tail -5 "$dir/synth.log"; echo "$name: FAIL (synthesis of the working unit)"; return 1; }

    start=$(date +%s)
    check "$dir/1.3.1" "$dir/release.v" "$top" || ok=0
    check "$dir/working" "$dir/working.v" "$top" || ok=0
    if [ $ok -eq 1 ]; then
        echo "$name: PASS after $(( $(date +%s) - start )) s"
    else
        echo "$name: FAIL"
        return 1
    fi
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Register file at every output, ahb_irq among them, from one reset tick
SETTINGS="mode:                reset
clock:               [clk]
reset:               {rst_n: 0}
reset_cycles:        1"
prove regs tdic_ahb_regs rtl/tdic_ahb_regs.v rtl/tdic_revision.v rtl/tdic_clk_gate.v || status=1

# Crossing unit from a reset of all three domains. With three clocks the
# pulse rule is off, so glitches and the crossings themselves are unchecked.
SETTINGS="mode:                reset
clock:               [clk_h, clk_core, clk_fr_scan]
reset:               {rst_h_n: 0, rst_core_n: 0, rst_fr_n: 0}
reset_cycles:        1
control_rule:        off"
prove cdc tdic_cdc rtl/tdic_cdc.v rtl/tdic_sync.v || status=1

# Revision ties, which hold no register
SETTINGS="mode:                strict"
prove revision tdic_revision rtl/tdic_revision.v || status=1

exit $status
