#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare groups and revision ties of the final layout
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Spare groups and revision ties
# ----------------------------------------------------------------------------
# Kind, cell and the tie net of every input
GROUP_CELLS = {
    "dff":     ("sg13g2_sdfrbp_1", {"CLK": "lo_0", "D": "lo_0", "SCD": "lo_0", "SCE": "lo_0", "RESET_B": "lo_0"}),
    "nand2_0": ("sg13g2_nand2_1",  {"A": "lo_1", "B": "lo_1"}),
    "nand2_1": ("sg13g2_nand2_1",  {"A": "lo_1", "B": "lo_1"}),
    "nor2_0":  ("sg13g2_nor2_1",   {"A": "lo_1", "B": "lo_1"}),
    "nor2_1":  ("sg13g2_nor2_1",   {"A": "lo_1", "B": "lo_1"}),
    "inv_0":   ("sg13g2_inv_1",    {"A": "lo_0"}),
    "inv_1":   ("sg13g2_inv_1",    {"A": "lo_0"}),
    "aoi21":   ("sg13g2_a21oi_1",  {"A1": "hi_0", "A2": "hi_0", "B1": "hi_0"}),
    "oai21":   ("sg13g2_o21ai_1",  {"A1": "hi_0", "A2": "hi_0", "B1": "hi_0"}),
    "mux2":    ("sg13g2_mux2_1",   {"A0": "hi_1", "A1": "hi_1", "S": "hi_1"}),
    "xor2":    ("sg13g2_xor2_1",   {"A": "hi_0", "B": "hi_0"}),
    "buf4":    ("sg13g2_buf_4",    {"A": "lo_0"}),
    "tielo_0": ("sg13g2_tielo",    {}),
    "tielo_1": ("sg13g2_tielo",    {}),
    "tiehi_0": ("sg13g2_tiehi",    {}),
    "tiehi_1": ("sg13g2_tiehi",    {}),
}
TIE_OF_NET = {"lo_0": "tielo_0", "lo_1": "tielo_1", "hi_0": "tiehi_0", "hi_1": "tiehi_1"}
FANOUT_LIMIT = 8

GROUP_NAME = re.compile(r"^spare_g(\d{2,})_(\w+)$")
PARTNER_NAME = re.compile(r"^spare_rev_(minor|major)([0-7])$")
REVISION_PREFIX = "u_ahb/u_rev/u_"
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
CORE_CLASS = "CORE"

# Each row orientation gives the rotation of the GDS instance and the offset
# of its origin from the placed lower left corner of a cell w by h.
GDS_ORIENT = {
    "N":  ("r0",   lambda w, h: (0, 0)),
    "S":  ("r180", lambda w, h: (w, h)),
    "FN": ("m90",  lambda w, h: (w, 0)),
    "FS": ("m0",   lambda w, h: (0, h)),
}


def plain(name):
    """Instance or net name without escapes, as DEF and Verilog agree on it"""
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# LEF: class, size and pin directions
# ----------------------------------------------------------------------------
def read_lefs(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": {}}
                    cells[words[1]] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not cell["class"]:
                    cell["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    cell["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    cell["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not cells:
        sys.exit("spare_report: no cell in the LEF files")
    return cells


# ----------------------------------------------------------------------------
# DEF: placed components and the pins of every signal net
# ----------------------------------------------------------------------------
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue

            if section == "components":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if words[0] != "-":
                    continue
                name, cell = plain(words[1]), words[2]
                place = None
                for status in ("PLACED", "FIXED"):
                    if status in words[3:]:
                        at = words.index(status, 3)
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5], status)
                components[name] = (cell, place)
                continue

            # Nets: pins come ahead of the first '+', wires after it.
            if text.startswith("- "):
                net = plain(text.split()[1])
                nets[net] = []
                collecting = True
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if collecting:
                head = text.split(" +")[0] if not text.startswith("+") else ""
                for instance, pin in CONNECTION.findall(head):
                    nets[net].append((plain(instance) if instance != "PIN" else "PIN", plain(pin)))
                if text.startswith("+") or " +" in text or text.endswith(";"):
                    collecting = False
    if units is None or not components or not nets:
        sys.exit(f"spare_report: {path} has no units, components or nets")
    return units, components, nets


# ----------------------------------------------------------------------------
# Verilog netlist: cell and pin connections of every instance
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    instances = {}
    text = open(path).read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "macromodule"):
            continue
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in PIN.findall(body)})
    if not instances:
        sys.exit(f"spare_report: no instance in {path}")
    return instances


# ----------------------------------------------------------------------------
# List of the spares that a metal change put to use
# ----------------------------------------------------------------------------
# A pin given as PIN=- , or left out, is to be on no net.
def read_used(path):
    spares = {}
    revisions = {}
    problems = []
    entries = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"spare_report: cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        pairs = [word.split("=") for word in words[3:]]
        if words[0] == "spare" and len(words) >= 4 and all(len(pair) == 2 and all(pair) for pair in pairs):
            pins = {pin: (None if net == "-" else net) for pin, net in pairs}
            if words[1] in spares or len(pins) != len(pairs):
                problems.append(f"line {number} lists {words[1]} or one of its pins twice")
            spares[words[1]] = (words[2], pins)
        elif words[0] == "revision" and len(words) == 4:
            if words[1] in revisions:
                problems.append(f"line {number} lists {words[1]} twice")
            revisions[words[1]] = (words[2], words[3])
        elif words[0] == "chain" and len(words) == 5 and words[1].isdigit():
            pass
        else:
            problems.append(f"line {number} not understood: {line.strip()}")
            continue
        entries += 1
    if not entries:
        problems.append("no spare, revision or chain line")
    if problems:
        for problem in problems:
            print(f"{path}: {problem}")
        sys.exit(f"spare_report: FAIL, {len(problems)} faults in the list {path}")
    return spares, revisions


# ----------------------------------------------------------------------------
# RTL: revision value of the ties and the ID of the register file
# ----------------------------------------------------------------------------
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TIE_BIT = re.compile(r"\b(sg13g2_tie(?:hi|lo))\s+u_(minor|major)([0-7])\s*"
                     r"\(\s*\.L_(HI|LO)\s*\(\s*(minor|major)\s*\[\s*([0-7])\s*\]\s*\)\s*\)\s*;")
STATED = re.compile(r"MAJOR\s+0x([0-9A-Fa-f]{2})\s*,\s*MINOR\s+0x([0-9A-Fa-f]{2})")
ID_WORD = re.compile(r"\b(?:localparam|parameter)\s+(?:logic\s+)?\[31:0\]\s*(ID\w*)\s*=\s*32'h([0-9A-Fa-f_]+)\s*;")
ID_PART = re.compile(r"\b(?:localparam|parameter)\s+(?:logic\s+)?\[15:0\]\s*ID_PART\s*=\s*16'h([0-9A-Fa-f_]+)\s*;")
ID_READ = re.compile(r"\{\s*ID_PART\s*,\s*major\s*,\s*minor\s*\}")


def read_source(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"spare_report: cannot read {path}: {error.strerror}")
    return COMMENT.sub(" ", text), " ".join(COMMENT.findall(text))


def read_revision(rtl_path, regs_path):
    code, comments = read_source(rtl_path)
    value = {"major": 0, "minor": 0}
    found = set()
    problems = []
    for cell, field, bit, level, port, port_bit in TIE_BIT.findall(code):
        if (field, bit) in found:
            problems.append(f"u_{field}{bit} twice")
        found.add((field, bit))
        if (port, port_bit) != (field, bit):
            problems.append(f"u_{field}{bit} drives {port}[{port_bit}]")
        if cell[-2:].upper() != level:
            problems.append(f"u_{field}{bit} is {cell} on pin L_{level}")
        if level == "HI":
            value[field] |= 1 << int(bit)
    ties = len(re.findall(r"\bsg13g2_tie", code))
    if ties != 16 or len(found) != 16:
        problems.append(f"{ties} tie cells, {len(found)} of the 16 bits u_minor0 to u_major7 understood")
    if re.search(r"\bassign\b", code):
        problems.append("an assign beside the ties")
    stated = STATED.search(comments)
    if stated and (int(stated.group(1), 16), int(stated.group(2), 16)) != (value["major"], value["minor"]):
        problems.append(f"the ties give MAJOR 0x{value['major']:02X}, MINOR 0x{value['minor']:02X}, "
                        f"the comment states MAJOR 0x{stated.group(1)}, MINOR 0x{stated.group(2)}")

    # The register file may hold the whole ID or only its upper half.
    code, _ = read_source(regs_path)
    word, part = ID_WORD.search(code), ID_PART.search(code)
    identity = None
    if word:
        identity = int(word.group(2).replace("_", ""), 16)
        if identity & 0xFFFF != value["major"] << 8 | value["minor"]:
            problems.append(f"{regs_path} holds {word.group(1)} 0x{identity:08X}, against the ties' "
                            f"MAJOR 0x{value['major']:02X}, MINOR 0x{value['minor']:02X}")
    elif part and ID_READ.search(code):
        identity = int(part.group(1).replace("_", ""), 16) << 16 | value["major"] << 8 | value["minor"]
    else:
        problems.append(f"{regs_path} holds no 32-bit ID and reads no {{ID_PART, major, minor}}")
    if problems:
        for problem in problems:
            print(f"{rtl_path}: {problem}")
        sys.exit(f"spare_report: FAIL, no revision read from {rtl_path}")
    return value, identity


# ----------------------------------------------------------------------------
# GDS: top-level instances of the spare cells
# ----------------------------------------------------------------------------
def read_gds(path, top_name, cell_names):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"spare_report: cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"spare_report: {path} has no cell {top_name}")
    found = Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name not in cell_names:
            continue
        for trans in instance.cell_inst.each_trans():
            code = trans.to_s().split()[0]
            found[(name, code, round(trans.disp.x * layout.dbu, 3), round(trans.disp.y * layout.dbu, 3))] += 1
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, path):
        self.lines = []
        self.items = []
        self.path = path

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def title(self, text):
        self.say()
        self.say(text)
        self.say("-" * len(text))

    def item(self, name, ok, detail):
        self.items.append((name, bool(ok), detail))

    def close(self):
        self.title("Verdict")
        for name, ok, detail in self.items:
            self.say(f"{'PASS' if ok else 'FAIL'}  {name:<10} {detail}")
        failed = [name for name, ok, _ in self.items if not ok]
        self.say()
        self.say("spare-report: " + ("FAIL " + ", ".join(failed) if failed else f"PASS, {len(self.items)} items"))
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")
        return 1 if failed else 0


def listed(names, count=3):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="tdic")
    parser.add_argument("--limit", type=float, default=200.0, help="largest distance to a group, um")
    parser.add_argument("--pair-limit", type=float, default=20.0, help="largest distance of a revision pair, um")
    parser.add_argument("--report")
    parser.add_argument("--used", help="list of the spares that a metal change put to use")
    parser.add_argument("--rtl", default="rtl/tdic_revision.v", help="RTL of the revision ties")
    parser.add_argument("--regs", help="register file RTL, by default beside --rtl")
    args = parser.parse_args()

    revision, identity = read_revision(args.rtl, args.regs or os.path.join(os.path.dirname(args.rtl), "tdic_ahb_regs.v"))
    lefs = read_lefs(args.lef)
    units, components, nets = read_def(args.def_path)
    netlist = read_netlist(args.netlist)
    used, moved = read_used(args.used) if args.used else ({}, {})
    report = Report(args.report)
    report.say(f"Spare report of {args.def_path}")
    report.say(f"Revision of {args.rtl}: MAJOR 0x{revision['major']:02X}, MINOR 0x{revision['minor']:02X}, "
               f"ID 0x{identity:08X}")

    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN":
                pins_of[instance][pin] = net

    def direction(cell, pin):
        return lefs.get(cell, {"pins": {}})["pins"].get(pin)

    missing_lef = sorted({cell for cell, _ in components.values() if cell not in lefs})
    if missing_lef:
        sys.exit(f"spare_report: no LEF for {listed(missing_lef)}")

    def centre(name):
        cell, place = components[name]
        width, height = lefs[cell]["size"]
        x, y, orient, _ = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # ------------------------------------------------------------------------
    # Counts by cell and by group
    # ------------------------------------------------------------------------
    spares = sorted(name for name in components if name.startswith("spare_"))
    groups = defaultdict(dict)
    partners = {}
    strangers = []
    for name in spares:
        match = GROUP_NAME.match(name)
        if match and match.group(2) in GROUP_CELLS:
            groups[match.group(1)][match.group(2)] = name
        elif PARTNER_NAME.match(name):
            partners[name] = components[name][0]
        else:
            strangers.append(name)

    used_groups = {f"spare_g{number}" for number, members in groups.items()
                   if any(name in used for name in members.values())}
    # A group still serves a later fix while any of its logic cells is free.
    logic_kinds = [kind for kind in GROUP_CELLS if not kind.startswith("tie")]
    spent_groups = {f"spare_g{number}" for number, members in groups.items()
                    if all(members.get(kind) in used for kind in logic_kinds)}
    flop_groups = {f"spare_g{number}" for number, members in groups.items() if members.get("dff") in used}

    report.title("Spare cells by type")
    by_cell = Counter(components[name][0] for name in spares)
    report.say(f"{'Cell':<20}{'Count':>8}")
    for cell, count in sorted(by_cell.items()):
        report.say(f"{cell:<20}{count:>8}")
    report.say(f"{'total':<20}{len(spares):>8}")

    report.title("Spare groups")
    report.say(f"{'Group':<12}{'Cells':>6}{'Centre x um':>14}{'Centre y um':>14}  Faults")
    bad_groups = []
    group_centre = {}
    for number in sorted(groups):
        members = groups[number]
        faults = []
        for kind, (cell, _) in GROUP_CELLS.items():
            name = f"spare_g{number}_{kind}"
            if kind not in members:
                faults.append(f"no {kind}")
            elif components[name][0] != cell:
                faults.append(f"{kind} is {components[name][0]}")
            elif components[name][1] is None:
                faults.append(f"{kind} unplaced")
        placed = [name for name in members.values() if components[name][1] is not None]
        if placed:
            boxes = []
            for name in placed:
                cell, (x, y, orient, _) = components[name]
                width, height = lefs[cell]["size"]
                boxes.append((x / units, y / units, x / units + width, y / units + height))
            group_centre[f"spare_g{number}"] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
            cx, cy = group_centre[f"spare_g{number}"]
        else:
            cx = cy = float("nan")
        if faults:
            bad_groups.append(number)
        report.say(f"spare_g{number:<6}{len(members):>6}{cx:>14.2f}{cy:>14.2f}  {', '.join(faults) or '-'}")
    if strangers:
        report.say(f"Spares outside every group and pair: {listed(strangers)}")
    cells_in_groups = sum(len(members) for members in groups.values())
    report.item("counts", groups and not bad_groups and not strangers and len(partners) == 16,
                f"{len(groups)} groups holding {cells_in_groups} cells, {len(bad_groups)} incomplete"
                f"{' (' + listed(['spare_g' + n for n in bad_groups]) + ')' if bad_groups else ''}, "
                f"{len(partners)} of 16 revision partners, {len(strangers)} other spares, {len(spares)} spare cells")

    # ------------------------------------------------------------------------
    # Spares in use, each connected exactly as listed
    # ------------------------------------------------------------------------
    if args.used:
        report.title("Spares in use")
        report.say(f"{'Group':<12}{'Spare':<22}{'Cell':<18}{'Function':<24}Faults")
        wrong = []
        for name in sorted(used):
            function, listed_pins = used[name]
            match = GROUP_NAME.match(name)
            group = f"spare_g{match.group(1)}" if match else "-"
            faults = []
            if not name.startswith("spare_") or name not in components:
                faults.append("no spare cell of this name in the DEF")
                cell = "-"
            else:
                cell = components[name][0]
                signal = {pin: pin_direction for pin, pin_direction in lefs[cell]["pins"].items()
                          if pin_direction in ("INPUT", "OUTPUT")}
                for pin in sorted(set(listed_pins) - set(signal)):
                    faults.append(f"{cell} has no signal pin {pin}")
                for pin, pin_direction in sorted(signal.items()):
                    want, have = listed_pins.get(pin), pins_of[name].get(pin)
                    if have != want:
                        faults.append(f"{pin} on {have or 'no net'}, listed {want or 'on no net'}")
                    elif have is None and pin_direction == "INPUT":
                        faults.append(f"{pin} floating")
            if faults:
                wrong.append(name)
            report.say(f"{group:<12}{name:<22}{cell:<18}{function:<24}{'; '.join(faults) or '-'}")

        # Remaining spares by cell, the revision partners apart
        report.title("Spare cells left")
        report.say(f"{'Cell':<20}{'Count':>8}{'In use':>8}{'Left':>8}")
        group_cells = [name for name in spares if not PARTNER_NAME.match(name)]
        for cell in sorted({components[name][0] for name in group_cells}):
            count = len([name for name in group_cells if components[name][0] == cell])
            taken = len([name for name in group_cells if components[name][0] == cell and name in used])
            report.say(f"{cell:<20}{count:>8}{taken:>8}{count - taken:>8}")
        report.say(f"{'revision partner':<20}{len(partners):>8}{len(moved):>8}{len(partners) - len(moved):>8}")
        report.say(f"{len(groups) - len(used_groups)} of {len(groups)} groups have no cell in use.")
        report.item("used", not wrong,
                    f"{len(used) - len(wrong)} of {len(used)} listed spares connected as listed"
                    + (f", {len(wrong)} not as listed ({listed(wrong)})" if wrong else ""))

    # ------------------------------------------------------------------------
    # Distance from every logic cell to the nearest group centre
    # ------------------------------------------------------------------------
    logic = []
    unplaced_logic = 0
    for name, (cell, place) in components.items():
        if name.startswith("spare_") or PHYSICAL_CELLS.match(cell) or lefs[cell]["class"] != CORE_CLASS:
            continue
        if place is None:
            unplaced_logic += 1
            continue
        logic.append(name)

    def nearest(centres):
        sets = defaultdict(list)
        for name in logic:
            x, y = centre(name)
            if centres:
                distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres)
            else:
                distance, group = float("inf"), "-"
            row = (distance, name, group)
            sets["all logic cells"].append(row)
            if "capture_q" in name:
                sets["SRAM capture flip-flops"].append(row)
            if name.startswith("u_ahb/"):
                sets["AHB slave"].append(row)
            sets["unit " + (name.split("/")[0] if "/" in name else "(top)")].append(row)
        return sets

    # A group with every logic cell in use no longer counts for reach.
    judged = [(group, place) for group, place in group_centre.items() if group not in spent_groups]
    sets = nearest(judged)

    if args.used:
        report.title(f"Distance to the nearest group centre, groups with a free logic cell (limit {args.limit:g} um)")
    else:
        report.title(f"Distance to the nearest group centre (limit {args.limit:g} um)")
    if unplaced_logic:
        report.say(f"{unplaced_logic} unplaced logic cells are left out.")
    report.say(f"{'Set':<32}{'Cells':>8}{'Largest um':>12}  {'Group':<12}Farthest cell")
    far = []
    order = ["all logic cells", "SRAM capture flip-flops", "AHB slave"]
    order += sorted(key for key in sets if key not in order)
    for key in order:
        rows = sets.get(key, [])
        if not rows:
            report.say(f"{key:<32}{0:>8}{'-':>12}  {'-':<12}-")
            if key in ("all logic cells", "SRAM capture flip-flops", "AHB slave"):
                far.append(key + " (none found)")
            continue
        distance, name, group = max(rows)
        report.say(f"{key:<32}{len(rows):>8}{distance:>12.1f}  {group:<12}{name}")
        if distance > args.limit:
            far.append(f"{key} {distance:.1f} um")
    worst = max(sets["all logic cells"]) if sets["all logic cells"] else (float("inf"), "-", "-")
    with_all = ""
    if args.used:
        every = nearest(list(group_centre.items()))["all logic cells"]
        top = max(every) if every else (float("inf"), "-", "-")
        report.say()
        report.say(f"With all {len(group_centre)} groups counted, the largest distance is {top[0]:.1f} um "
                   f"({top[1]}, group {top[2]}).")
        with_all = f"; {top[0]:.1f} um with all {len(group_centre)} groups"
        for label, kept in (("no cell in use", used_groups), ("a free flip-flop", flop_groups)):
            rows = nearest([(group, place) for group, place in group_centre.items() if group not in kept])["all logic cells"]
            far_row = max(rows) if rows else (float("inf"), "-", "-")
            report.say(f"With the groups that have {label} only, the largest distance is {far_row[0]:.1f} um "
                       f"({far_row[1]}, group {far_row[2]}).")
    report.item("distance", not far,
                f"largest {worst[0]:.1f} um ({worst[1]}) over {len(logic)} logic cells, limit {args.limit:g} um"
                + (f", {len(judged)} groups with a free logic cell{with_all}" if args.used else "")
                + (f"; above it: {listed(far, 4)}" if far else ""))

    # ------------------------------------------------------------------------
    # Inputs tied, outputs unloaded
    # ------------------------------------------------------------------------
    untied = []
    loaded = []
    fanout = {}
    idle = []
    for number, members in sorted(groups.items()):
        for kind, name in members.items():
            if name in used:
                continue
            cell = components[name][0]
            wanted = GROUP_CELLS[kind][1]
            for pin, pin_direction in lefs[cell]["pins"].items():
                net = pins_of[name].get(pin)
                if pin_direction == "INPUT":
                    tie_net = f"spare_g{number}_{wanted.get(pin, '?')}"
                    tie = f"spare_g{number}_{TIE_OF_NET.get(wanted.get(pin), '?')}"
                    drivers = [(other, other_pin) for other, other_pin in nets.get(net, [])
                               if other != "PIN" and direction(components.get(other, ("",))[0], other_pin) == "OUTPUT"]
                    if net is None:
                        untied.append(f"{name}/{pin} floating")
                    elif net != tie_net or [other for other, _ in drivers] != [tie]:
                        untied.append(f"{name}/{pin} on {net}, driven by {listed(other for other, _ in drivers) or 'nothing'}")
                elif pin_direction == "OUTPUT" and kind not in TIE_OF_NET.values():
                    others = [pair for pair in nets.get(net, []) if pair != (name, pin)] if net else []
                    if others:
                        loaded.append(f"{name}/{pin} drives {len(others)} pins on {net}")
        for tie_key, tie_kind in TIE_OF_NET.items():
            net = f"spare_g{number}_{tie_key}"
            pins = nets.get(net, [])
            fanout[net] = len([other for other, _ in pins if other != f"spare_g{number}_{tie_kind}"])
            strangers_on_net = [f"{other}/{pin}" for other, pin in pins
                                if (other == "PIN" or not other.startswith(f"spare_g{number}_"))
                                and used.get(other, ("", {}))[1].get(pin) != net]
            if fanout[net] == 0:
                held = [f"spare_g{number}_{kind}" for kind, (_, wanted) in GROUP_CELLS.items() if tie_key in wanted.values()]
                taken = [name for name in held if name in used]
                state = "has no load" if net in nets else "is not in the DEF"
                idle.append(f"{net} {state}, with every cell it held in use ({listed(taken)})" if taken == held
                            else f"{net} {state}, with {len(taken)} of the {len(held)} cells it held in use")
            if strangers_on_net:
                untied.append(f"{net} also reaches {listed(strangers_on_net)}")
            if fanout[net] > FANOUT_LIMIT:
                untied.append(f"{net} has {fanout[net]} loads, over {FANOUT_LIMIT}")
    for name in partners:
        if name in used or name in {partner for partner, _ in moved.values()}:
            continue
        for pin, pin_direction in lefs[partners[name]]["pins"].items():
            net = pins_of[name].get(pin)
            others = [pair for pair in nets.get(net, []) if pair != (name, pin)] if net else []
            if pin_direction == "OUTPUT" and others:
                loaded.append(f"{name}/{pin} drives {len(others)} pins on {net}")

    report.title("Tie nets")
    counts = Counter(fanout.values())
    report.say(f"{len(fanout)} tie nets, loads per net: "
               + ", ".join(f"{loads} on {nets_with}" for loads, nets_with in sorted(counts.items())))
    for line in untied[:20] + loaded[:20]:
        report.say("  " + line)
    for line in idle:
        report.say("  " + line)
    if not groups:
        report.item("inputs", False, "no spare group in the DEF")
        report.item("outputs", False, "no spare group in the DEF")
    else:
        report.item("inputs", not untied, f"{len(untied)} spare inputs or tie nets off their own group tie, "
                    f"tie nets at most {max(fanout.values())} loads"
                    + (f", {len(idle)} without a load" if idle else ""))
        report.item("outputs", not loaded, f"{len(loaded)} spare outputs with a load")

    # ------------------------------------------------------------------------
    # Presence in the netlist, the DEF and the GDS
    # ------------------------------------------------------------------------
    in_netlist = {name for name in netlist if name.startswith("spare_")}
    only_netlist = sorted(in_netlist - set(spares))
    only_def = sorted(set(spares) - in_netlist)
    other_cell = sorted(name for name in in_netlist & set(spares) if netlist[name][0] != components[name][0])
    other_nets = []
    for name in sorted(in_netlist & set(spares)):
        def_pins = {pin: net for pin, net in pins_of[name].items()}
        net_pins = {pin: net for pin, net in netlist[name][1].items() if net}
        if def_pins != net_pins:
            other_nets.append(name)
    unplaced = [name for name in spares if components[name][1] is None]

    spare_cells = {components[name][0] for name in spares}
    gds = read_gds(args.gds, args.top, spare_cells)
    not_in_gds = []
    odd_orient = []
    for name in spares:
        cell, place = components[name]
        if place is None:
            continue
        x, y, orient, _ = place
        if orient not in GDS_ORIENT or lefs[cell]["origin"] != (0.0, 0.0):
            odd_orient.append(name)
            continue
        code, offset = GDS_ORIENT[orient]
        dx, dy = offset(*lefs[cell]["size"])
        key = (cell, code, round(x / units + dx, 3), round(y / units + dy, 3))
        if gds[key] > 0:
            gds[key] -= 1
        else:
            not_in_gds.append(name)

    report.title("Presence")
    report.say(f"{'View':<10}{'Spares':>8}  Missing")
    report.say(f"{'DEF':<10}{len(spares):>8}  {len(only_netlist)} of the netlist's, {len(unplaced)} unplaced")
    report.say(f"{'netlist':<10}{len(in_netlist):>8}  {len(only_def)} of the DEF's, "
               f"{len(other_cell)} of another cell, {len(other_nets)} with other pin nets")
    report.say(f"{'GDS':<10}{len(spares) - len(unplaced) - len(not_in_gds) - len(odd_orient):>8}  "
               f"{len(not_in_gds)} of the DEF's at their origin and orientation, {len(odd_orient)} not judged")
    faults = []
    for label, names in (("missing from the DEF", only_netlist), ("missing from the netlist", only_def),
                         ("of another cell in the netlist", other_cell), ("on other nets in the netlist", other_nets),
                         ("unplaced in the DEF", unplaced), ("missing from the GDS", not_in_gds),
                         ("in an orientation or cell origin not judged", odd_orient)):
        if names:
            faults.append(f"{len(names)} {label} ({listed(names)})")
    if not spares:
        faults.append("no spare in the DEF")
    report.item("presence", not faults,
                "; ".join(faults) if faults else f"{len(spares)} spares in the netlist, the DEF and the GDS")

    # ------------------------------------------------------------------------
    # Scan chains and clock tree
    # ------------------------------------------------------------------------
    def clock_pins(cell):
        pins = lefs[cell]["pins"]
        if "GCLK" in pins:
            return {"CLK"}
        if re.match(r"^sg13g2_dl[hl]", cell):
            return {pin for pin in pins if pin.startswith("GATE")}
        return {pin for pin in pins if pin == "CLK" or pin.endswith("_CLK")}

    # Nets of the clock network: back from every clock pin but an unused spare's,
    # through clock gates by their clock input and through any other
    # combinational cell by all of its inputs.
    driver_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and direction(components[instance][0], pin) == "OUTPUT":
                driver_of[net] = (instance, pin)
    clock_nets = set()
    todo = []
    for name, (cell, _) in components.items():
        if name.startswith("spare_") and name not in used:
            continue
        for pin in clock_pins(cell):
            net = pins_of[name].get(pin)
            if net:
                todo.append(net)
    while todo:
        net = todo.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        if net not in driver_of:
            continue
        instance, _ = driver_of[net]
        cell = components[instance][0]
        pins = lefs[cell]["pins"]
        if "GCLK" in pins:
            inputs = ["CLK"]
        elif clock_pins(cell):
            continue
        else:
            inputs = [pin for pin, pin_direction in pins.items() if pin_direction == "INPUT"]
        todo.extend(pins_of[instance][pin] for pin in inputs if pin in pins_of[instance])

    on_chain = []
    on_clock = []
    for name in spares:
        if name in used:
            continue
        for pin, net in pins_of[name].items():
            if net in clock_nets:
                on_clock.append(f"{name}/{pin} on {net}")
        cell = components[name][0]
        if "SCD" in lefs[cell]["pins"]:
            number = GROUP_NAME.match(name).group(1) if GROUP_NAME.match(name) else None
            for pin in ("SCD", "SCE"):
                net = pins_of[name].get(pin)
                if number is None or net != f"spare_g{number}_lo_0" or \
                        driver_of.get(net, ("",))[0] != f"spare_g{number}_tielo_0":
                    on_chain.append(f"{name}/{pin} on {net}")
            for pin in ("Q", "Q_N"):
                net = pins_of[name].get(pin)
                reached = [f"{other}/{other_pin}" for other, other_pin in nets.get(net, [])
                           if other_pin == "SCD" or (other == "PIN" and other_pin.startswith("scan_"))]
                if reached:
                    on_chain.append(f"{name}/{pin} reaches {listed(reached)}")
    flops = [name for name in spares if "SCD" in lefs[components[name][0]]["pins"] and name not in used]
    flops_in_use = [name for name in used if name in components and "SCD" in lefs[components[name][0]]["pins"]]
    clock_on_tie = [name for name in flops if GROUP_NAME.match(name)
                    and pins_of[name].get("CLK") == f"spare_g{GROUP_NAME.match(name).group(1)}_lo_0"]

    report.title("Scan chains and clock tree")
    if args.used:
        report.say(f"{len(flops)} spare flip-flops out of use, {len(clock_on_tie)} of them with CLK on their own tie, "
                   f"{len(flops_in_use)} in use and left to the list, {len(clock_nets)} clock network nets")
    else:
        report.say(f"{len(flops)} spare flip-flops, {len(clock_on_tie)} with CLK on their own tie, "
                   f"{len(clock_nets)} clock network nets")
    for line in on_chain[:20] + on_clock[:20]:
        report.say("  " + line)
    if not flops:
        report.item("scan", False, "no spare flip-flop in the DEF")
        report.item("clock", False, "no spare flip-flop in the DEF")
    else:
        report.item("scan", not on_chain,
                    f"{len(flops)} spare flip-flops, {len(on_chain)} scan pins off their own tie or outputs on a chain")
        report.item("clock", not on_clock and len(clock_on_tie) == len(flops),
                    f"{len(on_clock)} spare pins on the clock network, "
                    f"{len(flops) - len(clock_on_tie)} of {len(flops)} spare flip-flops with CLK off their own tie")

    # ------------------------------------------------------------------------
    # Revision tie pairs
    # ------------------------------------------------------------------------
    report.title(f"Revision tie pairs (limit {args.pair_limit:g} um)")
    report.say(f"{'Bit':<8}{'Value':>5}  {'Tie':<14}{'Loads':>6}  {'Partner':<14}{'Loads':>6}{'Apart um':>10}  Faults")
    bad_pairs = []
    for field in ("minor", "major"):
        for bit in range(8):
            tie = f"{REVISION_PREFIX}{field}{bit}"
            partner = f"spare_rev_{field}{bit}"
            value = revision[field] >> bit & 1
            driver, idle = ("sg13g2_tiehi", "sg13g2_tielo") if value else ("sg13g2_tielo", "sg13g2_tiehi")
            # A bit that a metal change moved is driven by its partner, and
            # its old tie is left with the other level.
            want, other = (idle, driver) if tie in moved else (driver, idle)
            faults = []
            loads = partner_loads = 0
            apart = float("nan")
            if tie in components and partner in components and components[tie][0] == components[partner][0]:
                faults.append(f"tie and partner both {components[tie][0]}")
            if tie not in components or components[tie][1] is None:
                faults.append("tie missing from the DEF")
            elif components[tie][0] != want:
                faults.append(f"tie is {components[tie][0]}, wants {want}")
            elif tie in moved:
                net = next(iter(pins_of[tie].values()), None)
                if net:
                    faults.append(f"old tie still on {net}")
            else:
                net = next(iter(pins_of[tie].values()), None)
                loads = len([pair for pair in nets.get(net, []) if pair[0] != tie and pair[0] != "PIN"
                             and not pair[0].startswith("spare_")])
                if loads == 0:
                    faults.append("tie drives no read logic")
            if tie not in netlist or netlist[tie][0] != want:
                faults.append("tie missing from the netlist or of another cell")
            if partner not in components or components[partner][1] is None:
                faults.append("partner missing from the DEF")
            elif components[partner][0] != other:
                faults.append(f"partner is {components[partner][0]}, wants {other}")
            elif tie in moved:
                listed_partner, listed_net = moved[tie]
                net = next(iter(pins_of[partner].values()), None)
                partner_loads = len([pair for pair in nets.get(net, []) if pair[0] != partner and pair[0] != "PIN"
                                     and not pair[0].startswith("spare_")])
                if listed_partner != partner:
                    faults.append(f"listed with partner {listed_partner}")
                if net != listed_net:
                    faults.append(f"partner on {net or 'no net'}, listed {listed_net}")
                elif partner_loads == 0:
                    faults.append("partner drives no read logic")
            else:
                net = next(iter(pins_of[partner].values()), None)
                partner_loads = len([pair for pair in nets.get(net, []) if pair[0] != partner])
                if partner_loads:
                    faults.append("partner has a load")
            if not faults or all("partner has" in fault or "tie drives" in fault for fault in faults):
                (tx, ty), (px, py) = centre(tie), centre(partner)
                apart = abs(tx - px) + abs(ty - py)
                if apart > args.pair_limit:
                    faults.append(f"{apart:.1f} um apart")
            if faults:
                bad_pairs.append(f"{field}{bit}")
            state = "moved to the partner" if tie in moved else "-"
            report.say(f"{field + str(bit):<8}{value:>5}  {tie[len(REVISION_PREFIX):]:<14}{loads:>6}  "
                       f"{partner[len('spare_rev_'):]:<14}{partner_loads:>6}{apart:>10.2f}  {', '.join(faults) or state}")
    known = {f"{REVISION_PREFIX}{field}{bit}" for field in ("minor", "major") for bit in range(8)}
    unknown = sorted(set(moved) - known)
    if unknown:
        report.say(f"The list moves {listed(unknown)}, which are no revision ties.")
    report.item("revision", not bad_pairs and not unknown,
                f"{16 - len(bad_pairs)} of 16 pairs in order for MAJOR 0x{revision['major']:02X}, "
                f"MINOR 0x{revision['minor']:02X}"
                + (f", {len(moved) - len(unknown)} listed as moved to their partners" if args.used else "")
                + (f", faults on {listed(bad_pairs, 4)}" if bad_pairs else "")
                + (f", {len(unknown)} listed ties unknown" if unknown else ""))

    return report.close()


if __name__ == "__main__":
    sys.exit(main())
