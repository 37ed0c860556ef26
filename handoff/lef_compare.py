#!/usr/bin/env python3
# ============================================================================
# lef_compare.py : abstract of a change against its release's
# ============================================================================

import argparse
import re
import sys


def blocks(path):
    """Header, PIN blocks by name and OBS block of a LEF macro, comments out"""
    lines = [line.rstrip() for line in open(path) if not line.startswith("#")]
    head, pins, obs = [], {}, []
    current = None
    for line in lines:
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            current = pins.setdefault(match.group(1), [])
        elif re.match(r"^\s*OBS\b", line):
            current = obs
        elif current is None:
            head.append(line)
            continue
        current.append(line)
        if current is not obs and re.match(r"^\s*END\s+\S+", line) and line.split()[1] in pins:
            current = None
    return head, pins, obs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--new-antenna", action="store_true",
                        help="compare pins without their antenna figures, which a new layout's wiring sets")
    args = parser.parse_args()

    head_before, pins_before, obs_before = blocks(args.before)
    head_after, pins_after, obs_after = blocks(args.after)
    # A layout placed and routed anew has new antenna figures on its pins
    antenna = 0
    if args.new_antenna:
        antenna = sum(1 for name in pins_after if pins_after[name] != pins_before.get(name))
        for pins in (pins_before, pins_after):
            for name in pins:
                pins[name] = [line for line in pins[name] if not line.strip().startswith("ANTENNA")]
    faults = []
    if head_before != head_after:
        faults.append("the macro header differs")
    if obs_before != obs_after:
        faults.append("the obstructions differ")
    for name in sorted(set(pins_before) | set(pins_after)):
        if pins_before.get(name) != pins_after.get(name):
            faults.append("pin %s differs" % name)
    if not pins_before:
        faults.append("no pin read from " + args.before)
    if faults:
        print("lef compare: FAIL, %d differences: %s" % (len(faults), "; ".join(faults[:10])))
        sys.exit(1)
    if args.new_antenna:
        print("lef compare: PASS, header, obstructions and all %d pins equal but for their antenna figures "
              "(pin order aside); the antenna figures differ on %d pins" % (len(pins_before), antenna))
    else:
        print("lef compare: PASS, header, obstructions and all %d pins equal (pin order aside)" % len(pins_before))


if __name__ == "__main__":
    main()
