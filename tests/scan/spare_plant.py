#!/usr/bin/env python3
# ============================================================================
# spare_plant.py : deliberate test bug, a spare flip-flop on the chains
# ============================================================================

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
SPLICE_NET = "spare_plant_chain"


def connection(body, pin):
    found = re.findall(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), body)
    return found[0].strip() if len(found) == 1 else None


def rewire(body, pin, net):
    if connection(body, pin) is None:
        return body.rstrip() + ",\n    .%s(%s)" % (pin, net)
    return re.sub(r"\.%s\s*\([^()]*\)" % re.escape(pin), ".%s(%s)" % (pin, net), body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--fault", choices=("enable", "chain"), required=True)
    parser.add_argument("--spare", default="spare_g00_dff")
    args = parser.parse_args()

    text = open(args.netlist).read()
    matches = list(INSTANCE.finditer(text))
    spare = [match for match in matches if match.group(3).strip().lstrip("\\") == args.spare]
    if len(spare) != 1 or connection(spare[0].group(4), "SCE") is None:
        sys.exit(f"spare_plant: no flip-flop {args.spare} with a shift enable in {args.netlist}")
    edits = {}

    if args.fault == "enable":
        edits[spare[0]] = rewire(spare[0].group(4), "SCE", "scan_en")
        print(f"spare_plant: {args.spare} SCE now on scan_en")
    else:
        # Spliced ahead of the first chain flop of the file
        flops = [match for match in matches if match.group(2).startswith("sg13g2_sdf")
                 and not match.group(3).lstrip("\\").startswith("spare_") and connection(match.group(4), "SCD")]
        if not flops:
            sys.exit(f"spare_plant: no chain flop in {args.netlist}")
        flop = flops[0]
        net = connection(flop.group(4), "SCD")
        body = rewire(spare[0].group(4), "SCD", net)
        edits[spare[0]] = rewire(body, "Q", SPLICE_NET)
        edits[flop] = rewire(flop.group(4), "SCD", SPLICE_NET)
        print(f"spare_plant: {args.spare} between {net} and {flop.group(3).strip()} SCD")

    pieces = []
    last = 0
    for match in sorted(edits, key=lambda item: item.start()):
        pieces.append(text[last:match.start(4)])
        if match is spare[0] and args.fault == "chain":
            pieces[-1] = pieces[-1][:match.start(0) - last] + " wire %s;\n" % SPLICE_NET + pieces[-1][match.start(0) - last:]
        pieces.append(edits[match])
        last = match.end(4)
    pieces.append(text[last:])

    temporary = args.netlist + ".fault"
    with open(temporary, "w") as handle:
        handle.write("".join(pieces))
    os.replace(temporary, args.netlist)


if __name__ == "__main__":
    main()
