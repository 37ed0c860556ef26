#!/usr/bin/env python3
# ============================================================================
# timed_check.py : verdict of one timed rate switch run
# ============================================================================

import argparse
import re
import sys

PHASE = re.compile(r"^TIMED PHASE (\S+) high ([\d.]+) ns at ([\d.]+) low ([\d.]+) ns at ([\d.]+) "
                   r"edges (\d+) short (\d+) unknown (\d+)")

WINDOW = re.compile(r"^rate switch: core outputs changed ([\d.-]+) to ([\d.-]+) ns after a core edge, "
                    r"window ([\d.]+) ns")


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
    # The bench runs with an output window, so every one of its checks must pass.
    verdict = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    outputs = [m for m in (WINDOW.match(line) for line in lines) if m]
    checked = [int(m.group(1)) for m in (re.match(r"(\d+) outputs checked", line) for line in lines) if m]
    if len(verdict) != 1 or len(outputs) != 1 or len(checked) != 1:
        misses.append("the run ended without the bench verdict or its output window figures")
    else:
        if verdict[0].strip() != "BENCH PASS":
            misses.append(verdict[0].strip())
        if float(outputs[0].group(3)) <= 0.0:
            misses.append("the bench ran without an output window")
        if checked[0] == 0:
            misses.append("no output beat checked")
    if args.status != 0:
        misses.append(f"the simulation exited with {args.status}")
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:20]:
        misses.append(line.split(": ", 1)[-1].strip())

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
    delays = f"outputs {outputs[0].group(1)} to {outputs[0].group(2)} ns" if len(outputs) == 1 else "outputs -"
    print(f"timed-rateswitch: {args.corner:<5} {switch_text}  gates high {gate_high} ({gate_high_at}) "
          f"low {gate_low} ({gate_low_at})  {delays}  {'FAIL' if misses else 'PASS'}")
    for miss in misses:
        print(f"timed-rateswitch: {args.corner} FAIL {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
