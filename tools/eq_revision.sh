#!/usr/bin/env bash
# ============================================================================
# eq_revision.sh : revision ties against the release 1.2 register file
# ============================================================================
#
# Usage: eq_revision.sh WORK_DIR BASE SOURCE_DIR BUDGET_S THREADS LIB TECH_LEF
# The unit's files come from the EQV_* variables of eq_revision.mk.

set -uo pipefail

work=$(realpath -m "$1")
base=$2
source=$(realpath "$3")
budget=$4
threads=$5
lib=$(realpath "$6")
tech_lef=$(realpath "$7")
repo=$(git rev-parse --show-toplevel)
top=tdic_ahb_regs
status=0

rm -rf "$work"
mkdir -p "$work/base" "$work/synth" "$work/in"

# ----------------------------------------------------------------------------
# Design files against the base
# ----------------------------------------------------------------------------
# The base list must be the working list without the new files, in the same
# order, and every file but the changed ones must be byte-identical.
files_check() {
    git -C "$repo" show "$base:design.json" > "$work/base/design.json" || return 1
    python3 - "$source/design.json" "$work/base/design.json" "$EQV_NEW" > "$work/files.txt" <<'PY' || return 1
import json, sys
work = json.load(open(sys.argv[1]))["files"]
base = json.load(open(sys.argv[2]))["files"]
new = sys.argv[3].split()
absent = [name for name in new if name not in work]
if absent:
    sys.exit("new files not in design.json: " + " ".join(absent))
kept = [name for name in work if name not in new]
if kept != base:
    print("only in the working list: " + " ".join(sorted(set(kept) - set(base))), file=sys.stderr)
    print("only in the base list: " + " ".join(sorted(set(base) - set(kept))), file=sys.stderr)
    sys.exit("the file lists differ beyond the new files")
print("\n".join(work))
PY

    local same=0 differ=0
    for file in $(cat "$work/files.txt"); do
        case " $EQV_CHANGED " in *" $file "*) continue ;; esac
        if git -C "$repo" show "$base:$file" 2>/dev/null | cmp -s - "$source/$file"; then
            same=$((same + 1))
        else
            echo "$file differs from $base"
            differ=$((differ + 1))
        fi
    done
    echo "$same identical, $differ different"
    [ "$differ" -eq 0 ] && [ "$same" -gt 0 ]
}

if files_check > "$work/files.log" 2>&1; then
    echo "files: PASS ($(tail -1 "$work/files.log"), changed: $EQV_CHANGED)"
else
    cat "$work/files.log"
    echo "files: FAIL"
    status=1
fi

# ----------------------------------------------------------------------------
# References of both releases
# ----------------------------------------------------------------------------
for file in $EQV_UNIT_BASE; do
    mkdir -p "$work/base/$(dirname "$file")"
    git -C "$repo" show "$base:$file" > "$work/base/$file" || { echo "reference: FAIL ($file not in $base)"; exit 1; }
done

(cd "$work/base" && gatesyn ref --top $top --lib "$lib" --threads "$threads" \
    -o "$work/in/release.v" --findings "$work/in/release.found" $EQV_UNIT_BASE) \
    > "$work/release_ref.log" 2>&1 || { tail -5 "$work/release_ref.log"; echo "reference: FAIL (base)"; exit 1; }

(cd "$source" && gatesyn ref --top $top --lib "$lib" --threads "$threads" \
    -o "$work/in/revision.v" --findings "$work/in/revision.found" $EQV_UNIT) \
    > "$work/revision_ref.log" 2>&1 || { tail -5 "$work/revision_ref.log"; echo "reference: FAIL (working)"; exit 1; }

# ----------------------------------------------------------------------------
# Netlist of the working register file
# ----------------------------------------------------------------------------
# The flow's settings, so the ties stay as named cells behind their border.
# The netlist is only the common partner of the two proofs below.
sources=$(for file in $EQV_UNIT; do printf '%s ' "$source/$file"; done)
cat > "$work/synth/synth.tcl" <<TCL
set_thread_count $threads
read_lef $tech_lef
read_liberty $lib
set_dont_use {$EQV_DONT_USE}
read_rtl -top $top -language 1364-2005 $sources

set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1"]
set_dont_touch [get_cells u_rev]

synthesize -stages $work/synth/stages
write_netlist $work/synth/netlist.v
TCL
gatesyn "$work/synth/synth.tcl" > "$work/synth/synth.log" 2>&1 \
    || { tail -5 "$work/synth/synth.log"; echo "synthesis: FAIL"; exit 1; }
grep -h 'FLOW-040' "$work/synth/synth.log"

# ----------------------------------------------------------------------------
# Proofs, register by register
# ----------------------------------------------------------------------------
# Each reference against the one netlist, in mode strict with every register
# paired. The scan flops are barred as in the flow, and the other flops have
# no set, so a register that resets to 1 holds its complement (polarity:
# either), which needs plain controls.
prove() {
    local name=$1 dir=$work/$1
    mkdir -p "$dir/in"
    cp "$work/in/$name.v" "$work/in/$name.v.boxes" "$work/synth/netlist.v" "$dir/in/"
    cp -r "$work/synth/stages" "$dir/in/stages"
    cat > "$dir/job.yaml" <<YAML
input_paths:
  - ['in/$name.v',   'in/$name.v.boxes']
  - ['in/netlist.v', 'in/$name.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files:       ['$lib']
coarse_cells:        true
golden_x:            free
registers:           paired
polarity:            either
controls:            plain
clock:               [clk]
hints:               ['in/stages']
budget_wall_s:       $budget
threads:             $threads
report_json:         'report.json'
log_file:            'eqcheck.log'
YAML

    local rc=0 start
    start=$(date +%s)
    (cd "$dir" && timeout -k 30 $((budget + 60)) eqcheck --config job.yaml > eqcheck.out 2>&1) || rc=$?
    grep -h 'Verdict:' "$dir/eqcheck.out" | sed 's/.*Verdict:/Verdict:/' || tail -5 "$dir/eqcheck.out"

    # Exit 0 and EQUIVALENT, every register paired and every point compared
    if [ $rc -eq 0 ] && python3 - "$dir/report.json" > "$dir/summary.txt" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
registers = report["registers"]
points = report["comparison"]
ok = (report["verdict"] == "EQUIVALENT" and registers["unpaired"] == [0, 0]
      and registers["paired"] > 0
      and points["compare_points_compared"] == points["compare_points_comparable"] > 0)
print(registers["paired"], report["designs"][0]["compare_points"]["top_outputs"])
partner = dict(registers["renamed"])
turned = sorted(partner.get(name, name) for name in registers["turned"])
open(sys.argv[1].replace("report.json", "turned.txt"), "w").write("".join(name + "\n" for name in turned))
sys.exit(0 if ok else 1)
PY
    then
        read -r paired outputs < "$dir/summary.txt"
        echo "$name: PASS after $(( $(date +%s) - start )) s ($paired registers paired, $outputs outputs)"
    else
        python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["why"])' "$dir/report.json" 2>/dev/null
        echo "$name: FAIL after $(( $(date +%s) - start )) s (eqcheck exit $rc)"
        return 1
    fi
}

prove release || status=1
prove revision || status=1

# Both proofs must pair the same number of registers and turn the same
# netlist registers, so each register of one release has exactly one
# partner of the same polarity in the other.
if [ $status -eq 0 ]; then
    if ! cmp -s <(cut -d' ' -f1 "$work/release/summary.txt") <(cut -d' ' -f1 "$work/revision/summary.txt"); then
        echo "pairing: FAIL (the two proofs paired different register counts)"
        status=1
    elif ! cmp -s "$work/release/turned.txt" "$work/revision/turned.txt"; then
        echo "pairing: FAIL (the two proofs hold different registers inverted)"
        status=1
    else
        echo "pairing: PASS ($(wc -l < "$work/release/turned.txt") registers held inverted in both proofs)"
    fi
fi

exit $status
