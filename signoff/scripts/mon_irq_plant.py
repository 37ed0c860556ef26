#!/usr/bin/env python3
# ============================================================================
# mon_irq_plant.py : planted faults of the release 1.3.1 layout checks
# ============================================================================

import argparse
import gzip
import re
import sys

SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*$")


# ----------------------------------------------------------------------------
# One cell of a digest moved along its row
# ----------------------------------------------------------------------------
def plant_digest(args):
    opener = gzip.open if args.digest.endswith(".gz") else open
    with opener(args.digest, "rt") as handle:
        lines = handle.readlines()

    moved = None
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("#") or fields[0] != args.cell:
            continue
        old = f"( {fields[3]} {fields[4]} )"
        fields[3] = str(int(fields[3]) + args.dx)
        lines[number] = " ".join(fields) + "\n"
        moved = f"{old} -> ( {fields[3]} {fields[4]} )"
        break
    if moved is None:
        sys.exit(f"plant: {args.digest} has no cell {args.cell}")

    opener = gzip.open if args.out.endswith(".gz") else open
    with opener(args.out, "wt") as handle:
        handle.writelines(lines)
    print(f"plant: {args.cell} moved {moved} in {args.out}")


# ----------------------------------------------------------------------------
# One straight segment of a clock net moved by one routing track
# ----------------------------------------------------------------------------
def plant_def(args):
    pitch = {}
    net_start = f"- {args.net} "
    in_net = False
    planted = None

    with open(args.def_path) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["TRACKS"]:
                # TRACKS X|Y start DO count STEP step LAYER name ...
                for layer in words[8:-1]:
                    pitch[(words[1], layer)] = int(words[6])
            elif planted is None:
                if line.lstrip().startswith(net_start):
                    in_net = True
                if in_net:
                    match = SEGMENT.match(line)
                    if match:
                        prefix, layer, x1, y1, x2, y2 = match.groups()
                        if y2 == "*":
                            y1 = str(int(y1) + pitch[("Y", layer)])
                        elif x2 == "*":
                            x1 = str(int(x1) + pitch[("X", layer)])
                        if y2 == "*" or x2 == "*":
                            planted = f"{layer} {line.strip()} -> ( {x1} {y1} ) ( {x2} {y2} )"
                            line = f"{prefix}{layer} ( {x1} {y1} ) ( {x2} {y2} )\n"
                    if line.rstrip().endswith(";"):
                        in_net = False
            target.write(line)

    if planted is None:
        sys.exit(f"plant: no straight segment of net {args.net} in {args.def_path}")
    print(f"plant: net {args.net} segment on {planted} in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    digest = commands.add_parser("digest")
    digest.add_argument("--digest", required=True)
    digest.add_argument("--cell", required=True)
    digest.add_argument("--dx", type=int, default=480, help="database units, one site by default")
    digest.add_argument("--out", required=True)

    def_parser = commands.add_parser("def")
    def_parser.add_argument("--def", dest="def_path", required=True)
    def_parser.add_argument("--net", required=True)
    def_parser.add_argument("--out", required=True)

    args = parser.parse_args()
    {"digest": plant_digest, "def": plant_def}[args.command](args)


if __name__ == "__main__":
    main()
