#!/usr/bin/env python3
# ============================================================================
# mask_list.py : GDS layers whose shapes differ between two layouts
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers a metal-only change may alter
# ----------------------------------------------------------------------------
# Kit names of the interconnect from Metal1 up, as the kit's layer map spells
# them. Any other layer that differs, Cont and everything under it included,
# fails the change.
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
METAL_PURPOSES = ("drawing", "pin", "text", "filler", "nofill", "label")
ALLOWED = ({f"{metal}.{purpose}" for metal in METALS for purpose in METAL_PURPOSES}
           | {f"{via}.drawing" for via in VIAS})

# The flat XOR is worked out in windows no larger than a tile.
TILE_UM = 50


class MaskError(Exception):
    pass


def read_layer_map(path):
    """GDS layer and datatype to kit name, from the kit's KLayout layer table"""
    try:
        text = open(path).read()
    except OSError as error:
        raise MaskError(f"cannot read the layer map {path}: {error}")
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    missing = sorted(ALLOWED - set(names.values()))
    if missing:
        raise MaskError(f"the layer map {path} has no layer named {', '.join(missing)}")
    return names


# ----------------------------------------------------------------------------
# Cells by content
# ----------------------------------------------------------------------------
def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return f"T {text.string!r} {text.trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"P {shape.polygon}"
    raise MaskError(f"shape {shape} of a kind this script does not read")


def instance_key(array):
    key = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        key += f" {array.a} {array.b} {array.na} {array.nb}"
    return key


def cell_signatures(layout, top):
    """A hash of each cell below the top from its shapes and instances, names left out"""
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    signatures = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index == top.cell_index():
            continue
        cell = layout.cell(cell_index)
        digest = hashlib.sha256()
        for layer, datatype, index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            digest.update(f"L {layer}/{datatype}\n".encode())
            for key in sorted(shape_key(shape) for shape in shapes.each()):
                digest.update(key.encode() + b"\n")
        for key in sorted(f"{signatures[child.cell_index]} {instance_key(child.cell_inst)}"
                          for child in cell.each_inst()):
            digest.update(b"I " + key.encode() + b"\n")
        signatures[cell_index] = digest.hexdigest()
    return signatures


def top_instances(top, signatures):
    arrays = defaultdict(list)
    for instance in top.each_inst():
        array = instance.cell_inst
        arrays[f"{signatures[array.cell_index]} {instance_key(array)}"].append(array)
    return arrays


def own_instances(layout, arrays, others, name):
    """A new cell holding the top's instances that the other layout lacks"""
    cell = layout.create_cell(name)
    count = 0
    for key, items in arrays.items():
        extra = len(items) - len(others.get(key, ()))
        for array in items[:max(extra, 0)]:
            cell.insert(array)
            count += array.size()
    return cell, count


# ----------------------------------------------------------------------------
# One layer
# ----------------------------------------------------------------------------
def top_region(cell, index):
    iterator = cell.begin_shapes_rec(index)
    iterator.max_depth = 0
    return db.Region(iterator)


def texts(cell, index, depth=None):
    found = Counter()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    if depth is not None:
        iterator.max_depth = depth
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def layer_difference(side_a, side_b, info, dbu):
    """Area of the flat XOR of one layer in um2 and the count of texts that differ"""
    regions = []
    found = []
    for layout, top, extra in (side_a, side_b):
        index = layout.find_layer(info)
        if index is None:
            regions.append(db.Region())
            found.append(Counter())
            continue
        regions.append(top_region(top, index) + db.Region(extra.begin_shapes_rec(index)))
        found.append(texts(top, index, 0) + texts(extra, index))

    text_count = sum(((found[0] - found[1]) + (found[1] - found[0])).values())

    # Everything else is identical in both, so the flat XOR lies inside the
    # XOR of these parts. Only there are both layouts flattened and compared.
    outline = regions[0] ^ regions[1]
    if outline.is_empty():
        return 0.0, text_count

    tile = int(round(TILE_UM / dbu))
    windows = set()
    for polygon in outline.each():
        box = polygon.bbox()
        for column in range(box.left // tile, box.right // tile + 1):
            for row in range(box.bottom // tile, box.top // tile + 1):
                windows.add((column, row))

    difference = db.Region()
    for column, row in sorted(windows):
        tile_box = db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
        part = outline & db.Region(tile_box)
        if part.is_empty():
            continue
        window = part.bbox()
        flat = []
        for layout, top, _ in (side_a, side_b):
            index = layout.find_layer(info)
            if index is None:
                flat.append(db.Region())
            else:
                flat.append(db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window))
        difference += flat[0] ^ flat[1]
    difference.merge()
    return difference.area() * dbu * dbu, text_count


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise MaskError(f"{path} has no cell {top_name}")
    return layout, top


def compare(args):
    start = time.time()
    names = read_layer_map(args.map)

    base, base_top = read_layout(args.base, args.top)
    changed, changed_top = read_layout(args.changed, args.top)
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise MaskError(f"database units differ: {base.dbu} and {changed.dbu} um")
    read_time = time.time() - start

    base_arrays = top_instances(base_top, cell_signatures(base, base_top))
    changed_arrays = top_instances(changed_top, cell_signatures(changed, changed_top))
    base_extra, base_only = own_instances(base, base_arrays, changed_arrays, "MASK_LIST_BASE_ONLY")
    changed_extra, changed_only = own_instances(changed, changed_arrays, base_arrays,
                                                "MASK_LIST_CHANGED_ONLY")

    infos = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)

    rows = []
    for number in sorted(infos):
        area, text_count = layer_difference((base, base_top, base_extra), (changed, changed_top, changed_extra),
                                            infos[number], base.dbu)
        if area > 0 or text_count:
            name = names.get(number, "unknown")
            rows.append((number, name, area, text_count, name in ALLOWED))

    return {
        "rows": rows,
        "layers": len(infos),
        "instances": (sum(len(items) for items in base_arrays.values()),
                      sum(len(items) for items in changed_arrays.values())),
        "only": (base_only, changed_only),
        "read_time": read_time,
        "run_time": time.time() - start,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--map", required=True, help="the kit's KLayout layer table (.lyp)")
    parser.add_argument("--top", default="tdic")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.base, args.changed, args.map):
        if not os.path.isfile(path):
            print(f"mask list: FAIL no file {path}")
            return 1
    try:
        result = compare(args)
    except MaskError as error:
        print(f"mask list: FAIL {error}")
        return 1

    report = [
        f"base     {args.base}",
        f"changed  {args.changed}",
        f"map      {args.map}",
        f"{result['layers']} layer and datatype pairs compared in the flat top cell {args.top}",
        f"top cell instances: {result['instances'][0]} base, {result['instances'][1]} changed; "
        f"{result['only'][0]} only in the base, {result['only'][1]} only in the changed layout",
        f"layers a metal-only change may alter: {' '.join(sorted(ALLOWED))}",
        "",
        "Layers whose shapes differ:",
        f"{'GDS':<9}{'Kit name':<22}{'XOR area (um2)':>16}{'Texts':>8}  Allowed",
    ]
    for number, name, area, text_count, allowed in result["rows"]:
        report.append(f"{number[0]:>4}/{number[1]:<4}{name:<22}{area:>16.4f}{text_count:>8}  "
                      f"{'yes' if allowed else 'NO'}")
    if not result["rows"]:
        report.append("none")
    report.append("")
    report.append(f"read time {result['read_time']:.1f} s, run time {result['run_time']:.1f} s")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[3:]))

    changed = ", ".join(name if name != "unknown" else f"unknown {number[0]}/{number[1]}"
                        for number, name, _, _, _ in result["rows"]) or "none"
    barred = [f"{name} {number[0]}/{number[1]}" for number, name, _, _, allowed in result["rows"] if not allowed]
    if barred:
        print(f"mask list: FAIL (changed outside Metal1 to TopMetal2: {', '.join(barred)}; layers changed: {changed})")
        return 1
    print(f"mask list: PASS (layers changed: {changed})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
