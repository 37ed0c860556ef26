#!/usr/bin/env python3
# ============================================================================
# timed_check.py : verdict of one timed rate switch run
# ============================================================================

import argparse
import re
import sys

PHASE = re.compile(r"^TIMED PHASE (\S+) high ([\d.]+) ns at ([\d.]+) low ([\d.]+) ns at ([\d.]+) "
                   r"edges (\d+) short (\d+) unknown (\d+)")

# Bench errors that a timed netlist always raises, counted by the probes
ZERO_DELAY_RULES = ("core output changed off a core edge", "core outputs changed ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, type=int, help="exit status of the simulation")
    parser.add_argument("--points", required=True, help="generated probe list")
    parser.add_argument("--limit", required=True, type=float)
    parser.add_argument("--annotation", required=True, help="summary of the SDF annotation and timing checks")
    parser.add_argument("--annotation-status", required=True, type=int)
    args = parser.parse_args()

    misses = []
    with open(args.points) as points:
        expected_points = len(re.findall(r"^phase_monitor ", points.read(), re.M))
    with open(args.log) as log:
        lines = log.read().splitlines()

    # ------------------------------------------------------------------------
    # Phases
    # ------------------------------------------------------------------------
    phases = {}
    for line in lines:
        found = PHASE.match(line)
        if found:
            point = found.group(1)
            high, low = float(found.group(2)), float(found.group(4))
            edges, short, unknown = (int(found.group(n)) for n in (6, 7, 8))
            phases[point] = (high, low)
            if edges < 3:
                misses.append(f"{point} has {edges} edges after the reset, no whole phase")
            if short or unknown or high < args.limit or low < args.limit:
                misses.append(f"{point} has {short} phases under {args.limit:.3f} ns and {unknown} unknown "
                              f"values, shortest high {high:.3f} ns, low {low:.3f} ns")
    if len(phases) != expected_points or expected_points == 0:
        misses.append(f"{len(phases)} phase summaries for {expected_points} probes")
    switch = [value for point, value in phases.items() if point.endswith("u_sw_or")]
    gates = {point: value for point, value in phases.items() if "u_gate_" in point}
    if len(switch) != 1 or not gates:
        misses.append("no summary of the switch output or of the root gates")

    # ------------------------------------------------------------------------
    # Bench
    # ------------------------------------------------------------------------
    # Every bench error must be one of the zero-delay edge rule's, which the
    # probes count in the same way, so all the other checks have passed.
    verdict = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL ")]
    expected = [int(m.group(1)) for m in (re.match(r"TIMED BENCH errors expected (\d+)", line) for line in lines) if m]
    outputs = [m for m in (re.match(r"TIMED OUTPUTS changes (\d+) off the edge, (\d+) late, ([\d.-]+) to ([\d.-]+) ns",
                                    line) for line in lines) if m]
    checked = [int(m.group(1)) for m in (re.match(r"(\d+) outputs checked", line) for line in lines) if m]
    if len(verdict) != 1 or len(expected) != 1 or len(outputs) != 1 or len(checked) != 1:
        misses.append("the run ended without the bench verdict or the output summary")
    else:
        found = re.match(r"BENCH FAIL (\d+) errors", verdict[0])
        errors = int(found.group(1)) if found else 0
        if errors != expected[0]:
            misses.append(f"the bench counts {errors} errors, of which {expected[0]} are off-edge output changes")
        if int(outputs[0].group(2)):
            misses.append(f"{outputs[0].group(2)} core output changes outside the half period after a core edge")
        if checked[0] == 0:
            misses.append("no output beat checked")
        if args.status not in ((1,) if errors else (0,)):
            misses.append(f"the simulation exited with {args.status}")
    for line in lines:
        if line.startswith("ERROR") and "BENCH FAIL" not in line and not any(r in line for r in ZERO_DELAY_RULES):
            misses.append(line.split(": ", 1)[-1].strip())
            if len(misses) > 20:
                break

    # ------------------------------------------------------------------------
    # Annotation and timing checks
    # ------------------------------------------------------------------------
    with open(args.annotation) as annotation:
        summary = annotation.read().splitlines()
    failed = [line.split("FAIL ", 1)[1] for line in summary if " FAIL " in line]
    if args.annotation_status or failed or not any(line.startswith("timing checks:") for line in summary):
        misses.extend(f"annotation: {line}" for line in failed or ["no complete summary"])

    # ------------------------------------------------------------------------
    # Result line
    # ------------------------------------------------------------------------
    def shortest(rows, index):
        if not rows:
            return "-", "-"
        point = min(rows, key=lambda name: rows[name][index])
        return f"{rows[point][index]:.3f}", point.split("/u_gate_")[-1]

    switch_text = f"switch high {switch[0][0]:.3f} low {switch[0][1]:.3f}" if len(switch) == 1 else "switch -"
    gate_high, gate_high_at = shortest(gates, 0)
    gate_low, gate_low_at = shortest(gates, 1)
    delays = f"outputs {outputs[0].group(3)} to {outputs[0].group(4)} ns" if len(outputs) == 1 else "outputs -"
    print(f"timed-rateswitch: {args.corner:<5} {switch_text}  gates high {gate_high} ({gate_high_at}) "
          f"low {gate_low} ({gate_low_at})  {delays}  {'FAIL' if misses else 'PASS'}")
    for miss in misses:
        print(f"timed-rateswitch: {args.corner} FAIL {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
