#!/usr/bin/env python3
# ============================================================================
# antenna_gate.py : deliberate test bug, one inverter input on 300 um of
#                   Metal1 that only Metal2 joins to its driver
# ============================================================================
#
# Two sg13g2_inv_1 are placed in the top cell right of the outline. A Metal1
# strip of 300 x 0.33 um runs left from the input pin of the first, and a
# Metal2 bar with two Via1 cuts joins the strip's far end to the output pin of
# the second. Up to Metal1 the gate of about 0.24 um2 carries about 99 um2 of
# metal and no diode, a ratio of about 400 against the kit's 200; the
# driver's diffusion only joins it on Metal2. The kit's deck takes the
# driver as the gate's diode on every layer and passes this, so the fault
# shows what the strict check adds.

import argparse
import os
import sys

import klayout.db as db

CELL = "sg13g2_inv_1"
STRIP_UM = 300.0


def pin_box(layout, cell, layer, name):
    """The shape on layer under the cell's text name"""
    points = [shape.text.trans.disp for index in layout.layer_indexes()
              for shape in cell.shapes(index).each() if shape.is_text() and shape.text.string == name]
    if len(points) != 1:
        sys.exit(f"antenna_gate: {cell.name} has {len(points)} texts {name}")
    boxes = [shape.bbox() for shape in cell.shapes(layer).each() if shape.bbox().contains(points[0])]
    if len(boxes) != 1:
        sys.exit(f"antenna_gate: {cell.name} has {len(boxes)} shapes under its text {name}")
    return boxes[0]


def layer_number(map_path, name, purpose):
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == name and purpose in words[1].split(","):
                return int(words[2]), int(words[3])
    sys.exit(f"antenna_gate: {map_path} has no {purpose} layer {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="tdic")
    parser.add_argument("--map", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--cells", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"antenna_gate: {args.gds} has no cell {args.top}")

    # The inverter's layout: the design's own copy, or the kit's
    inverter = layout.cell(CELL)
    if inverter is None:
        cells = db.Layout()
        cells.read(args.cells)
        source = cells.cell(CELL)
        if source is None:
            sys.exit(f"antenna_gate: {args.cells} has no cell {CELL}")
        inverter = layout.create_cell(CELL)
        inverter.copy_tree(source)

    metal1 = layout.layer(*layer_number(args.map, "Metal1", "NET"))
    via1 = layout.layer(*layer_number(args.map, "Via1", "VIA"))
    metal2 = layout.layer(*layer_number(args.map, "Metal2", "NET"))
    pin = pin_box(layout, inverter, metal1, "A")
    out = pin_box(layout, inverter, metal1, "Y")
    um = int(1.0 / layout.dbu)

    # The input pin lies on the cell's left side, with no other Metal1 to its
    # left at its height, so the strip runs left from it. The gate stands far
    # enough right of the outline that the driver ends 100 um clear of it.
    strip_dbu = int(STRIP_UM * um)
    outline = top.bbox()
    gate = db.Point(outline.right + strip_dbu + 110 * um, outline.bottom + 20 * um)
    strip = db.Box(pin.left - strip_dbu, pin.bottom, pin.right, pin.top).moved(gate.x, gate.y)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(gate)))
    top.shapes(metal1).insert(strip)
    area = strip.width() * strip.height() * layout.dbu ** 2

    # The driver stands 3 um left of the strip's end; Metal2 joins its output
    # pin to the strip.
    driver = db.Point(strip.left - 3 * um - inverter.bbox().width(), gate.y)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(driver)))
    y = strip.center().y
    cut = int(0.19 * um) // 2
    near = db.Point(strip.left + um, y)
    far = db.Point(driver.x + out.center().x, y)
    for point in (near, far):
        top.shapes(via1).insert(db.Box(point.x - cut, point.y - cut, point.x + cut, point.y + cut))
    top.shapes(metal2).insert(db.Box(far.x - 2 * cut, y - 2 * cut, near.x + 2 * cut, y + 2 * cut))

    temporary = args.gds + ".fault.gds"
    layout.write(temporary)
    os.replace(temporary, args.gds)
    print(f"antenna_gate: {CELL} at {gate} with {area:.1f} um2 of Metal1 on its input, "
          f"joined on Metal2 to the {CELL} at {driver}, in {args.gds}")


if __name__ == "__main__":
    main()
