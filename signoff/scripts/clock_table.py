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
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
