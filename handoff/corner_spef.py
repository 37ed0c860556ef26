#!/usr/bin/env python3
# ============================================================================
# corner_spef.py : corner SPEF from the nominal extraction
# ============================================================================

import argparse
import sys


def scaled(token, factor):
    return "%.6g" % (float(token) * factor)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--factor", required=True, type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = 0
    section = None
    with open(args.nominal) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()

            # Header and section keywords
            if words and words[0] == "*C_UNIT" and words[1:] != ["1", "PF"]:
                sys.exit(f"corner_spef: FAIL capacitance unit {' '.join(words[1:])}, expected 1 PF")
            if words and words[0] == "*D_NET":
                nets += 1
                section = None
                line = f"{words[0]} {words[1]} {scaled(words[2], args.factor)}\n"
            elif words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]

            # Ground and coupling capacitances
            elif section == "*CAP" and len(words) in (3, 4):
                line = " ".join(words[:-1] + [scaled(words[-1], args.factor)]) + "\n"
            target.write(line)

    if nets == 0:
        sys.exit(f"corner_spef: FAIL {args.nominal} holds no net")
    print(f"corner_spef: {nets} nets, capacitance x {args.factor:g}")


if __name__ == "__main__":
    main()
