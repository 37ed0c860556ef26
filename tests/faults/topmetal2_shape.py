#!/usr/bin/env python3
# ============================================================================
# topmetal2_shape.py : deliberate test bug, one TopMetal2 shape added
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def layer_number(map_path, name):
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == name and "NET" in words[1].split(","):
                return int(words[2]), int(words[3])
    sys.exit(f"topmetal2_shape: {map_path} has no drawing layer {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="tdic")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--map", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"topmetal2_shape: {args.gds} has no cell {args.top}")

    number, datatype = layer_number(args.map, args.layer)
    layer = layout.layer(number, datatype)
    centre = top.bbox().center()
    half = int(5.0 / layout.dbu)
    top.shapes(layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # The writer takes the format from the file name.
    temporary = args.gds + ".fault.gds"
    layout.write(temporary)
    os.replace(temporary, args.gds)
    print(f"topmetal2_shape: one {args.layer} ({number}/{datatype}) square at {centre} in {args.gds}")


if __name__ == "__main__":
    main()
