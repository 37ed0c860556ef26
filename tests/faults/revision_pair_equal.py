#!/usr/bin/env python3
# ============================================================================
# revision_pair_equal.py : deliberate test bug, partner cell equal to its tie
# ============================================================================

import argparse
import re
import sys

TIES = ("sg13g2_tiehi", "sg13g2_tielo")


def fail(text):
    sys.exit(f"revision_pair_equal: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--netlist", help="netlist changed alike")
    parser.add_argument("--pair", default="minor3", help="revision bit, as in minor3")
    args = parser.parse_args()
    if not re.fullmatch(r"(minor|major)[0-7]", args.pair):
        fail(f"no revision bit {args.pair}")
    tie = f"u_ahb/u_rev/u_{args.pair}"
    partner = f"spare_rev_{args.pair}"

    # Components: the partner takes the cell of its tie.
    text = open(args.def_path).read()
    found = {}
    for name in (tie, partner):
        matches = re.findall(r"^\s*- %s (\S+) " % re.escape(name), text, re.M)
        if len(matches) != 1 or matches[0] not in TIES:
            fail(f"{name} is {len(matches)} times a component of {args.def_path}, cells {matches}")
        found[name] = matches[0]
    if found[tie] == found[partner]:
        fail(f"{tie} and {partner} are both {found[tie]} already")
    if re.search(r"\(\s*%s\s" % re.escape(partner), text):
        fail(f"{partner} is on a net, so its pin would not fit another cell")
    changed = {args.def_path: re.sub(r"^(\s*- %s )%s " % (re.escape(partner), found[partner]),
                                     lambda match: match.group(1) + found[tie] + " ", text, count=1, flags=re.M)}

    # The partner is unconnected, so only its cell name changes in the netlist.
    if args.netlist:
        text = open(args.netlist).read()
        text, count = re.subn(r"^(\s*)%s(\s+\\?%s\s*\()" % (found[partner], re.escape(partner)),
                              lambda match: match.group(1) + found[tie] + match.group(2), text, flags=re.M)
        if count != 1:
            fail(f"{partner} is {count} times a {found[partner]} instance of {args.netlist}")
        changed[args.netlist] = text

    for path, text in changed.items():
        with open(path, "w") as handle:
            handle.write(text)

    print(f"revision_pair_equal: {partner} is now {found[tie]}, as is {tie}")


if __name__ == "__main__":
    main()
