#!/usr/bin/env python3
# ============================================================================
# netlist_pin.py : deliberate test bug, reconnect cell pins in a netlist
# ============================================================================

import argparse
import os
import re
import sys

CONSTANTS = {"high": "1'b1", "low": "1'b0"}
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--connect", nargs=3, action="append", required=True, metavar=("INSTANCE", "PIN", "NET"),
                        help="instance name pattern, pin and the new connection")
    parser.add_argument("--count", type=int, default=None, help="instances that must match each pattern")
    args = parser.parse_args()

    text = open(args.netlist).read()
    matched = [0] * len(args.connect)
    # Instance names hold brackets, so * is the only wildcard.
    patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern, _, _ in args.connect]

    def rewire(match):
        name = match.group(3).lstrip("\\")
        body = match.group(4)
        for index, (_, pin, net) in enumerate(args.connect):
            if not patterns[index].match(name):
                continue
            net = CONSTANTS.get(net, net)
            body, count = re.subn(r"\.%s\s*\([^()]*\)" % re.escape(pin), ".%s(%s)" % (pin, net), body)
            if count != 1:
                sys.exit(f"netlist_pin: {name} has {count} connections of pin {pin}")
            matched[index] += 1
            print(f"netlist_pin: {name} {pin} now on {net}")
        return match.group(0)[:match.start(4) - match.start(0)] + body + ");"

    text = INSTANCE.sub(rewire, text)
    for (pattern, pin, _), count in zip(args.connect, matched):
        if count == 0 or (args.count is not None and count != args.count):
            sys.exit(f"netlist_pin: {count} instances match {pattern} in {args.netlist}")

    temporary = args.netlist + ".fault"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.netlist)


if __name__ == "__main__":
    main()
