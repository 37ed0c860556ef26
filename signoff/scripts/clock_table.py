#!/usr/bin/env python3
# ============================================================================
# clock_table.py : clock figures of every mode and corner
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", nargs="+", required=True, help="one row file per mode and corner")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--insertion", type=float, required=True, help="ns")
    parser.add_argument("--skew", type=float, required=True, help="ns")
    parser.add_argument("--phase", type=float, required=True, help="ns")
    parser.add_argument("--goal-corner", default="slow")
    parser.add_argument("--insertion-goal", type=float, help="ns, largest insertion at the goal corner")
    parser.add_argument("--phase-goal", type=float, help="ns, shortest phase at the goal corner")
    parser.add_argument("--insertion-before", type=float, help="ns, insertion of the release changed")
    parser.add_argument("--phase-before", type=float, help="ns, shortest phase of the release changed")
    args = parser.parse_args()

    found = {}
    for path in args.rows:
        try:
            lines = [line for line in open(path) if line.strip()]
        except OSError:
            continue
        for line in lines:
            words = line.rstrip("\n").split("\t")
            if len(words) != 10:
                print(f"clock_table: FAIL unreadable row in {path}: {line.strip()}")
                return 1
            found[(words[0], words[1])] = words

    print(f"{'Mode':<10}{'Corner':<7}{'Sinks':>7}{'Macros':>7}{'Ins ns':>8}{'Skew ns':>9}{'High ns':>9}{'Low ns':>8}  Verdict")
    failed = 0
    for mode in args.modes:
        for corner in args.corners:
            row = found.get((mode, corner))
            if row is None:
                print(f"{mode:<10}{corner:<7}{'missing':>7}{'':>48}  FAIL")
                failed += 1
                continue
            sinks, macros = int(row[2]), int(row[3])
            insertion, skew, high, low = map(float, row[4:8])
            misses = [name for name, bad in (("insertion", insertion > args.insertion), ("skew", skew > args.skew),
                                             ("high", high < args.phase), ("low", low < args.phase),
                                             ("sinks", sinks == 0 or macros == 0)) if bad]
            verdict = "FAIL " + ", ".join(misses) if misses else "PASS"
            failed += bool(misses)
            print(f"{mode:<10}{corner:<7}{sinks:>7}{macros:>7}{insertion:>8.3f}{skew:>9.3f}{high:>9.3f}{low:>8.3f}  {verdict}")

    print(f"Limits: insertion {args.insertion:g} ns, skew {args.skew:g} ns, each phase {args.phase:g} ns or more")

    # Goals against the previous release, over both modes at one corner
    rows = [found.get((mode, args.goal_corner)) for mode in args.modes]
    if args.insertion_goal is not None or args.phase_goal is not None:
        if None in rows:
            print(f"Goals: FAIL, a mode is missing at {args.goal_corner}")
            return 1
        # Goals are set to the ps, as the table prints them.
        insertion = round(max(float(row[4]) for row in rows), 3)
        phase = round(min(min(float(row[6]), float(row[7])) for row in rows), 3)
        for name, value, goal, met, before in (
                ("insertion", insertion, args.insertion_goal, args.insertion_goal is None or insertion <= args.insertion_goal,
                 args.insertion_before),
                ("shortest phase", phase, args.phase_goal, args.phase_goal is None or phase >= args.phase_goal,
                 args.phase_before)):
            if goal is not None:
                change = "" if before is None else f", {1000 * (value - before):+.0f} ps from {before:.3f} ns before"
                print(f"Goal at {args.goal_corner}: {name} {value:.3f} ns against {goal:.3f} ns{change}  {'PASS' if met else 'FAIL'}")
                failed += not met
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
