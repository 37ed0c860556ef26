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


# ----------------------------------------------------------------------------
# One rectangle on a base layer in the top cell of a GDS
# ----------------------------------------------------------------------------
def plant_gds(args):
    import klayout.db as db

    text = open(args.map).read()
    sources = dict(re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)</source>", text))
    if args.layer not in sources:
        sys.exit(f"plant: the layer map {args.map} has no layer {args.layer}")
    layer, datatype = (int(value) for value in sources[args.layer].split("/"))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"plant: {args.gds} has no cell {args.top}")
    box = db.DBox(*args.box)
    top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(args.out)
    print(f"plant: {args.layer} ({layer}/{datatype}) box {box} um in {args.top} of {args.out}")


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

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--map", required=True, help="the kit's KLayout layer table (.lyp)")
    gds.add_argument("--layer", required=True, help="kit name, such as Activ.drawing")
    gds.add_argument("--box", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    gds.add_argument("--top", default="tdic")
    gds.add_argument("--out", required=True)

    args = parser.parse_args()
    {"digest": plant_digest, "def": plant_def, "gds": plant_gds}[args.command](args)


if __name__ == "__main__":
    main()
