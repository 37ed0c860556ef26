#!/usr/bin/env python3
# ============================================================================
# readme_picture.py : README picture of a final layout
# ============================================================================

import argparse
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

# Top-level pin groups: (label, colour, name pattern). The first match wins.
PIN_GROUPS = [
    ("branch 0 in", "#1a9850", r"^br0_"),
    ("branch 1 in", "#1a9850", r"^br1_"),
    ("combined out", "#6a3d9a", r"^out_"),
    ("scan test", "#d01c8b", r"^scan_"),
    ("AHB, clocks, resets", "#1f5fa8", r"."),
]

# Standard-cell density, one colour per tenth (ColorBrewer YlOrRd).
DENSITY_COLOURS = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c",
                   "#fc4e2a", "#e31a1c", "#bd0026", "#a00026", "#800026"]

DIE_FILL = "#e6e6e6"
DIE_FRAME = "#404040"
MACRO_FILL = "#a9b4c2"
MACRO_FRAME = "#2f3b4a"
MACRO_PINS = "#2f3b4a"
TEXT = "#202020"
SPARE_FILL = "#1f78b4"
SPARE_FRAME = "#08306b"
USED_FILL = "#33a02c"
USED_FRAME = "#00441b"


def parse_lefs(paths):
    """Sizes, classes and (for blocks) the signal pin box of every LEF macro."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                tok = line.split()
                if not tok:
                    continue
                if tok[0] in ("MACRO", "SITE") and len(tok) == 2:
                    name, pin = tok[1], None
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": None}
                elif name is None:
                    continue
                elif tok[0] == "END" and len(tok) > 1 and tok[1] == name:
                    name = None
                elif tok[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(tok[1:]).rstrip(" ;")
                elif tok[0] == "SIZE":
                    macros[name]["size"] = (float(tok[1]), float(tok[3]))
                elif tok[0] == "PIN":
                    pin = tok[1]
                elif tok[0] == "USE" and pin is not None and tok[1] in ("POWER", "GROUND"):
                    pin = "-supply-"
                elif tok[0] == "OBS":
                    pin = None
                elif tok[0] == "RECT" and pin not in (None, "-supply-"):
                    x0, y0, x1, y1 = (float(v) for v in tok[1:5])
                    box = macros[name]["pins"]
                    box = (x0, y0, x1, y1) if box is None else \
                        (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
                    macros[name]["pins"] = box
    return macros


def parse_def(path):
    """Die, rows, placed components and pin locations; stops after PINS."""
    die, units, rows, comps, pins = None, 1000.0, [], [], []
    section = None
    pin = None
    placed = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as d:
        for line in d:
            tok = line.split()
            if not tok:
                continue
            if section is None:
                if tok[0] == "UNITS":
                    units = float(tok[3])
                elif tok[0] == "DIEAREA":
                    die = [int(tok[2]), int(tok[3]), int(tok[6]), int(tok[7])]
                elif tok[0] == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy
                    rows.append((tok[2], int(tok[3]), int(tok[4]), int(tok[7]), int(tok[9]),
                                 int(tok[11]), int(tok[12])))
                elif tok[0] in ("COMPONENTS", "PINS"):
                    section = tok[0]
                continue
            if tok[0] == "END" and tok[1] == section:
                if section == "PINS":
                    break
                section = None
                continue
            if section == "COMPONENTS":
                if tok[0] == "-":
                    comps.append([tok[1], tok[2], None])
                m = placed.search(line)
                if m:
                    comps[-1][2] = (int(m.group(1)), int(m.group(2)), m.group(3))
            elif section == "PINS":
                if tok[0] == "-":
                    pin = {"name": tok[1], "use": "SIGNAL", "at": None}
                    pins.append(pin)
                if "USE" in tok:
                    pin["use"] = tok[tok.index("USE") + 1]
                m = placed.search(line)
                if m:
                    pin["at"] = (int(m.group(1)), int(m.group(2)))
    return die, units, rows, comps, pins


def oriented_box(box, size, orient):
    """A box inside a macro of the given size, moved to the placed orientation."""
    x0, y0, x1, y1 = box
    w, h = size
    if orient in ("E", "W", "FE", "FW"):
        return None  # rotated macros: the pin strip is left out
    if orient in ("S", "FN"):
        x0, x1 = w - x1, w - x0
    if orient in ("S", "FS"):
        y0, y1 = h - y1, h - y0
    return x0, y0, x1, y1


def hexcolour(text):
    return int(text.lstrip("#"), 16)


def main():
    ap = argparse.ArgumentParser(description="README picture of a final layout DEF")
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--lef", action="append", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--used", help="list of a metal-only change, whose groups in use are marked")
    ap.add_argument("--width", type=int, default=960, help="picture width in pixels")
    ap.add_argument("--bin", type=float, default=4, help="density bin in pixels")
    ap.add_argument("--smooth", type=int, default=2, help="density window half-width in bins")
    args = ap.parse_args()

    macros = parse_lefs(args.lef)
    die, units, rows, comps, pins = parse_def(args.def_file)
    if die is None:
        sys.exit("readme_picture: no DIEAREA in " + args.def_file)
    um = units  # DEF units per micron; the layout below keeps the DEF units

    # Margins in pixels: pin ticks west and east, labels north and south.
    margin_x, margin_top, margin_bottom = 18, 32, 34
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    scale = die_w / (args.width - 2 * margin_x)  # DEF units per pixel
    px = lambda n: int(round(n * scale))

    layout = db.Layout()
    layout.dbu = 1.0 / um
    top = layout.create_cell("picture")
    props = []  # (layer index, fill, frame, name), drawn in this order

    def layer(name, fill, frame=None, frame_width=0):
        index = layout.layer(len(props) + 1, 0)
        props.append((index, len(props) + 1, fill, frame or fill, frame_width, name))
        return index

    def text(layer_index, string, x, y, height_px, anchor="left"):
        gen = db.TextGenerator.default_generator()
        mag = px(height_px) / 700.0 * (layout.dbu / 0.001)
        region = gen.text(string, layout.dbu, mag)
        box = region.bbox()
        dx = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
        region.move(x + dx - box.left, y - box.height() // 2 - box.bottom)
        top.shapes(layer_index).insert(region)
        return box.width()

    # Die and the area left to the standard cells.
    l_die = layer("die", DIE_FILL, DIE_FRAME, 1)
    top.shapes(l_die).insert(db.Box(*die))

    # Standard-cell density: cell area over row area in square bins.
    bin_size = px(args.bin)
    nx = -(-die_w // bin_size)
    ny = -(-die_h // bin_size)
    cell_area = np.zeros((nx, ny))
    row_area = np.zeros((nx, ny))
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        height = int(round(macros.get(site, {"size": (0, 3.78)})["size"][1] * um))
        width = max(count_x * step_x, 1)
        x0, x1 = x - die[0], x - die[0] + width
        y0, y1 = y - die[1], y - die[1] + height * count_y
        for by in range(y0 // bin_size, min((y1 - 1) // bin_size, ny - 1) + 1):
            dy = min(y1, (by + 1) * bin_size) - max(y0, by * bin_size)
            edges = np.arange(x0 // bin_size, min((x1 - 1) // bin_size, nx - 1) + 1)
            dx = np.minimum(x1, (edges + 1) * bin_size) - np.maximum(x0, edges * bin_size)
            row_area[edges, by] += dx * dy
    cx, cy, area = [], [], []
    blocks = []
    for name, master, at in comps:
        info = macros.get(master)
        if at is None or info is None:
            continue
        w, h = (int(round(v * um)) for v in info["size"])
        if at[2] in ("E", "W", "FE", "FW"):
            w, h = h, w
        if info["class"].startswith("BLOCK"):
            blocks.append((name, master, at, w, h))
            continue
        if info["class"].startswith("CORE SPACER"):
            continue
        cx.append(at[0] - die[0] + w / 2)
        cy.append(at[1] - die[1] + h / 2)
        area.append(w * h)
    if cx:
        ix = np.clip((np.array(cx) // bin_size).astype(int), 0, nx - 1)
        iy = np.clip((np.array(cy) // bin_size).astype(int), 0, ny - 1)
        np.add.at(cell_area, (ix, iy), np.array(area, dtype=float))
    # Local density: both areas summed over the bins around each bin.
    def window(a, k=args.smooth):
        padded = np.pad(a, k)
        return sum(padded[k + i:k + i + nx, k + j:k + j + ny]
                   for i in range(-k, k + 1) for j in range(-k, k + 1))
    cell_sum, row_sum = window(cell_area), window(row_area)
    density = np.where(row_area > 0.25 * bin_size * bin_size,
                       cell_sum / np.maximum(row_sum, 1), 0.0)
    density_layers = [layer("density %d%%" % (10 * i), c) for i, c in enumerate(DENSITY_COLOURS)]
    for i in range(nx):
        for j in range(ny):
            d = density[i, j]
            if d < 0.05:
                continue
            level = min(int(d * 10), 9)
            x0, y0 = die[0] + i * bin_size, die[1] + j * bin_size
            box = db.Box(x0, y0, min(x0 + bin_size, die[2]), min(y0 + bin_size, die[3]))
            top.shapes(density_layers[level]).insert(box)

    # Macros, the edge with their pins, and their names.
    l_macro = layer("macros", MACRO_FILL, MACRO_FRAME, 1)
    l_macro_pins = layer("macro pins", MACRO_PINS)
    l_macro_text = layer("macro names", "#ffffff")
    strip = px(4)
    for name, master, (x, y, orient), w, h in blocks:
        top.shapes(l_macro).insert(db.Box(x, y, x + w, y + h))
        pin_box = macros[master]["pins"]
        box = oriented_box(pin_box, macros[master]["size"], orient) if pin_box else None
        if box:
            mw, mh = (v * um for v in macros[master]["size"])
            x0, y0, x1, y1 = (v * um for v in box)
            # Stretch the pin box to a strip along the macro edge that holds it.
            if y1 <= 0.1 * mh:
                strip_box = db.Box(x, y, x + w, y + strip)
            elif y0 >= 0.9 * mh:
                strip_box = db.Box(x, y + h - strip, x + w, y + h)
            elif x1 <= 0.1 * mw:
                strip_box = db.Box(x, y, x + strip, y + h)
            elif x0 >= 0.9 * mw:
                strip_box = db.Box(x + w - strip, y, x + w, y + h)
            else:
                strip_box = db.Box(int(x + x0), int(y + y0), int(x + x1), int(y + y1))
            top.shapes(l_macro_pins).insert(strip_box)
        bank = re.findall(r"\[(\d+)\]", name.replace("\\", ""))
        label = "SRAM " + bank[0] if bank else name.split("/")[-1]
        text(l_macro_text, label, x + w // 2, y + h // 2, 16, "centre")

    # Spare groups: a square at the centre of each group's cells.
    l_spare = layer("spare groups", SPARE_FILL, SPARE_FRAME, 1)
    spare_at = {}
    for name, master, at in comps:
        match = re.match(r"spare_g(\d+)_", name)
        if match and at is not None:
            spare_at.setdefault(match.group(1), []).append(at)
    used_groups = set()
    if args.used:
        with open(args.used) as used:
            for line in used:
                fields = line.split()
                match = re.match(r"spare_g(\d+)_", fields[1]) if len(fields) > 1 and fields[0] == "spare" else None
                if match:
                    used_groups.add(match.group(1))
    l_used = layer("spare groups in use", USED_FILL, USED_FRAME, 1)
    mark = px(4)
    for group, places in spare_at.items():
        x = sum(at[0] for at in places) // len(places)
        y = sum(at[1] for at in places) // len(places)
        size = mark + px(2) if group in used_groups else mark
        top.shapes(l_used if group in used_groups else l_spare).insert(db.Box(x - size, y - size, x + size, y + size))

    # Top-level pins: ticks outside the die edge, one layer per group colour.
    tick = px(margin_x - 4)
    half = px(1.5)
    group_layers = {}
    group_pins = {}
    for pin in pins:
        if pin["at"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        for label, colour, pattern in PIN_GROUPS:
            if re.search(pattern, pin["name"]):
                break
        if colour not in group_layers:
            group_layers[colour] = layer("pins " + label, colour)
        x, y = pin["at"]
        side = min((x - die[0], "W"), (die[2] - x, "E"), (y - die[1], "S"), (die[3] - y, "N"))[1]
        if side == "W":
            box = db.Box(die[0] - tick, y - half, die[0], y + half)
        elif side == "E":
            box = db.Box(die[2], y - half, die[2] + tick, y + half)
        elif side == "S":
            box = db.Box(x - half, die[1] - tick, x + half, die[1])
        else:
            box = db.Box(x - half, die[3], x + half, die[3] + tick)
        top.shapes(group_layers[colour]).insert(box)
        group_pins.setdefault((label, colour), []).append((side, x, y))

    # Pin group names: west and east inside the die, north and south outside.
    text_layers = {}
    for (label, colour), where in group_pins.items():
        if colour not in text_layers:
            text_layers[colour] = layer("text " + label, colour)
        side = max(set(s for s, _, _ in where), key=[s for s, _, _ in where].count)
        xs = [x for s, x, _ in where if s == side]
        ys = [y for s, _, y in where if s == side]
        mid_x, mid_y = (min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2
        if side == "W":
            text(text_layers[colour], label, die[0] + px(6), mid_y, 13, "left")
        elif side == "E":
            text(text_layers[colour], label, die[2] - px(6), mid_y, 13, "right")
        elif side == "N":
            text(text_layers[colour], label, mid_x, die[3] + tick + px(10), 13, "centre")
        else:
            text(text_layers[colour], label, mid_x, die[1] - tick - px(10), 13, "centre")

    # Keys in the south margin: the macro pin edge on the west, the density
    # scale on the east (the stroke font has no good per cent sign).
    l_text = layer("legend text", TEXT)
    y_leg = die[1] - tick - px(10)
    top.shapes(l_macro).insert(db.Box(die[0], y_leg - px(6), die[0] + px(30), y_leg + px(6)))
    top.shapes(l_macro_pins).insert(db.Box(die[0], y_leg + px(6) - strip,
                                           die[0] + px(30), y_leg + px(6)))
    text(l_text, "SRAM, PIN EDGE DARK", die[0] + px(36), y_leg, 13, "left")
    if spare_at:
        y_spare = die[3] + tick + px(10)
        top.shapes(l_spare).insert(db.Box(die[0], y_spare - mark, die[0] + 2 * mark, y_spare + mark))
        width = text(l_text, "SPARE GROUP", die[0] + 2 * mark + px(6), y_spare, 13, "left")
        if used_groups:
            x_used = die[0] + 2 * mark + px(30) + width
            top.shapes(l_used).insert(db.Box(x_used, y_spare - mark - px(2), x_used + 2 * mark + px(4),
                                             y_spare + mark + px(2)))
            text(l_text, "IN USE", x_used + 2 * mark + px(10), y_spare, 13, "left")
    swatch = px(16)
    x_leg = die[2] - text(l_text, "100 PER CENT", die[2], y_leg, 13, "right") - px(6) - 10 * swatch
    for i, l_d in enumerate(density_layers):
        top.shapes(l_d).insert(db.Box(x_leg + i * swatch, y_leg - px(6),
                                      x_leg + (i + 1) * swatch, y_leg + px(6)))
    text(l_text, "CELL DENSITY 0", x_leg - px(6), y_leg, 13, "right")

    # Render.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    cv = view.show_layout(layout, False)
    view.cellview(cv).cell = top
    view.max_hier_levels = 1
    view.clear_layers()
    for index, number, fill, frame, frame_width, name in props:
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number, cv + 1)
        node.name = name
        node.fill_color = hexcolour(fill)
        node.frame_color = hexcolour(frame)
        node.width = frame_width
        node.dither_pattern = 0
        node.visible = True
        view.insert_layer(view.end_layers(), node)
    target = db.DBox(die[0] / um - margin_x * scale / um, die[1] / um - margin_bottom * scale / um,
                     die[2] / um + margin_x * scale / um, die[3] / um + margin_top * scale / um)
    height = int(round(args.width * target.height() / target.width()))
    view.save_image_with_options(args.out, args.width, height, 1, 3, 0, target, False)
    print("readme_picture: %s, %d x %d px, %.2f um per pixel"
          % (args.out, args.width, height, scale / um))


if __name__ == "__main__":
    main()
