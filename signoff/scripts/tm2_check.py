#!/usr/bin/env python3
# ============================================================================
# tm2_check.py : no shape on TopMetal2 in the final GDS
# ============================================================================

import argparse
import sys
from collections import defaultdict

import klayout.db as db

# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
METALS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
          "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# TopVia2 only lands on TopMetal2, so a shape on it breaks the layer limit too
BARRED = ["TopVia2", "TopMetal2"]


def read_layer_map(path):
    numbers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, _, layer, datatype = words
            if name in METALS and layer.isdigit() and datatype.isdigit():
                numbers.setdefault(name, int(layer))
    missing = [name for name in METALS if name not in numbers]
    if missing:
        sys.exit(f"tm2_check: {path} has no layer number for {', '.join(missing)}")
    return numbers


# ----------------------------------------------------------------------------
# Flat shape count per GDS layer number, every datatype
# ----------------------------------------------------------------------------
def count_shapes(layout, top):
    copies = defaultdict(int)
    copies[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if copies[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            copies[instance.cell_index] += copies[index] * instance.cell_inst.size()

    counts = defaultdict(int)
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        for index, number in copies.items():
            if number:
                counts[info.layer] += number * layout.cell(index).shapes(info_index).size()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's GDS layer map")
    parser.add_argument("--top", default="tdic")
    args = parser.parse_args()

    numbers = read_layer_map(args.map)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"tm2_check: cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"tm2_check: {args.gds} has no cell {args.top}")

    counts = count_shapes(layout, top)
    if counts[numbers["Metal1"]] == 0:
        sys.exit(f"tm2_check: {args.gds} has no Metal1 shape, so it is no layout")

    print(f"{'Layer':<12}{'GDS':>6}{'Shapes':>14}")
    for name in METALS:
        print(f"{name:<12}{numbers[name]:>6}{counts[numbers[name]]:>14,}")

    found = [name for name in BARRED if counts[numbers[name]]]
    if found:
        print(f"FAIL  shapes on {', '.join(found)}, above the top layer TopMetal1")
        return 1
    print("PASS  no shape above TopMetal1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
