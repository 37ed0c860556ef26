#!/usr/bin/env python3
# ============================================================================
# block_sdc.py : stand-alone block SDC of one sign-off mode
# ============================================================================

import argparse
import pathlib
import re
import sys

NOTE = """\
# ============================================================================
# tdic_{mode}.sdc : block constraints of mode {mode}, as signed off
# ============================================================================

# The sign-off constraint files of this mode, in the order they are read.
# The port budgets count from the register clock pin set in each *_outside
# variable, the register of that clock whose arrival lies nearest the mean
# over the three corners.
#
# At the top level:
#  - drive every input from sg13g2_buf_4 or a stronger cell next to the pin,
#  - load no output with more than 20 fF, or buffer it next to the pin,
#  - bring each clock to its pin with the period given here,
#  - hold scan_mode and scan_en at the values that this mode sets.
"""

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")


def flatten(path, seen):
    if path in seen:
        sys.exit(f"block_sdc: FAIL {path} is read twice")
    seen.add(path)
    folder = path.parent
    lines = []
    for line in path.read_text().splitlines(keepends=True):
        match = SOURCE.match(line)
        if re.match(r"^\s*set\s+constraints\s+\[file dirname \[info script\]\]", line):
            continue
        if match and match.group(1).startswith("$constraints/"):
            lines += flatten(folder / match.group(1)[len("$constraints/"):], seen)
            continue
        if match and match.group(1).endswith("/sdc.tcl"):
            continue
        if match:
            sys.exit(f"block_sdc: FAIL {path.name} reads {match.group(1)}, which has no place in a block SDC")
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--references", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    references = {}
    for line in args.references.read_text().splitlines():
        words = line.split()
        if words[:1] == ["reference"]:
            references[words[1]] = words[2]

    body = "".join(flatten(args.sdc.resolve(), set()))

    def resolved(match):
        clock = match.group(1)
        if clock not in references:
            sys.exit(f"block_sdc: FAIL no reference pin for {clock} in {args.references}")
        return f"[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"

    body, count = ARRIVAL.subn(resolved, body)
    if "at_mean_arrival" in body or "mean_clock_arrival" in body:
        sys.exit("block_sdc: FAIL a clock arrival is left unresolved")

    args.out.write_text(NOTE.format(mode=args.mode) + "\n" + body)
    print(f"block_sdc: {args.out.name}, {count} port budgets resolved")


if __name__ == "__main__":
    main()
