#!/usr/bin/env python3
# ============================================================================
# check_views.py : checks of the hand-off views
# ============================================================================

import argparse
import hashlib
import json
import pathlib
import re
import tomllib

import flat_timing

EDGE_TOLERANCE = 0.01

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))


def listed(items, limit=6):
    items = sorted(items)
    return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


# ----------------------------------------------------------------------------
# Reference ports from the RTL
# ----------------------------------------------------------------------------
def rtl_ports(design):
    files = json.loads(design.read_text()).get("files", [])
    header = None
    for name in files:
        path = pathlib.Path(name)
        if not path.exists():
            raise SystemExit(f"check_views: FAIL {design} lists {path}, which is missing")
        header = re.search(r"\bmodule\s+tdic\b.*?\)\s*\((.*?)\);", path.read_text(), re.S)
        if header:
            break
    if not header:
        raise SystemExit(f"check_views: FAIL no port list of module tdic in the files of {design}")
    ports = {}
    for direction, high, low, name in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header.group(1)):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def group(port):
    name = port.split("[")[0]
    if name.startswith("br0_"):
        return "br0"
    if name.startswith("br1_"):
        return "br1"
    if name.startswith("out_"):
        return "out"
    if name.startswith("ahb_") or name in ("clk_fr", "hclk", "core_rst_n", "hresetn"):
        return "north"
    if name.startswith("scan_"):
        return "scan"
    return "unknown"


# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return {"name": macro.group(1), "class": re.search(r"CLASS\s+(\w+)", body).group(1),
            "width": float(size.group(1)), "height": float(size.group(2)), "pins": pins, "blocked": blocked}


def pin_edges(pin, width, height):
    edges = set()
    for _, x0, y0, x1, y1 in pin["shapes"]:
        if abs(x0) < EDGE_TOLERANCE:
            edges.add("west")
        if abs(x1 - width) < EDGE_TOLERANCE:
            edges.add("east")
        if abs(y0) < EDGE_TOLERANCE:
            edges.add("south")
        if abs(y1 - height) < EDGE_TOLERANCE:
            edges.add("north")
    return edges


def check_lef(path, ports):
    if not path.exists():
        check("lef: file", False, f"{path} is missing")
        return None
    lef = read_lef(path)
    if lef is None:
        check("lef: macro", False, "no MACRO section")
        return None
    check("lef: macro tdic of class BLOCK", lef["name"] == "tdic" and lef["class"] == "BLOCK",
          f"{lef['name']} {lef['class']}, {lef['width']:.2f} x {lef['height']:.2f} um")

    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(ports) - set(signal)
    extra = set(signal) - set(ports)
    check("lef: every RTL port has a pin", not missing and not extra,
          f"{len(signal)} signal pins" + (f", missing {listed(missing)}" if missing else "")
          + (f", extra {listed(extra)}" if extra else ""))
    wrong = {name for name in set(ports) & set(signal) if signal[name]["direction"] != ports[name]}
    check("lef: pin directions match the RTL", not wrong, listed(wrong) if wrong else "")

    # Pins by edge
    width, height = lef["width"], lef["height"]
    expected = {"br0": "west", "br1": "west", "out": "east", "north": "north", "scan": "south"}
    misplaced = set()
    counts = {}
    for name in set(ports) & set(signal):
        edges = pin_edges(signal[name], width, height)
        want = expected.get(group(name))
        counts[want] = counts.get(want, 0) + 1
        if edges != {want}:
            misplaced.add(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}")
            continue
        middle = [(y0 + y1) / 2 for _, x0, y0, x1, y1 in signal[name]["shapes"]]
        if group(name) == "br0" and max(middle) > height / 2:
            misplaced.add(f"{name} in the north half")
        if group(name) == "br1" and min(middle) < height / 2:
            misplaced.add(f"{name} in the south half")
    check("lef: pins on their edges (branch 0 south half and branch 1 north half of the west edge)",
          not misplaced, listed(misplaced) if misplaced else
          ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # Supply pins and obstructions
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        layers = {shape[0] for shape in pin["shapes"]} if pin else set()
        check(f"lef: {net} is a {use.lower()} pin on TopMetal1 alone",
              pin is not None and pin["use"] == use and layers == {"TopMetal1"},
              f"{len(pin['shapes'])} straps on {'/'.join(sorted(layers))}" if pin else "no pin")
    wanted = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    check("lef: obstructions on Metal1 to TopMetal1, none on TopMetal2",
          wanted <= lef["blocked"] and "TopMetal2" not in lef["blocked"],
          "/".join(sorted(lef["blocked"])) or "no OBS")
    on_top = [name for name, pin in lef["pins"].items() if any(shape[0] == "TopMetal2" for shape in pin["shapes"])]
    check("lef: no pin on TopMetal2", not on_top, listed(on_top) if on_top else "")
    return lef


# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
def read_dump(path):
    views = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["view"]:
            current = views.setdefault(words[1], {"library": words[2], "ports": {}, "arcs": []})
        elif words[:1] == ["port"]:
            current["ports"][words[1]] = (words[2], words[3] == "1")
        elif words[:1] == ["arc"] and len(words) >= 5:
            current["arcs"].append((words[1], words[2], set(words[3].split("/")), " ".join(words[4:])))
        elif words:
            raise SystemExit(f"check_views: FAIL unparsed line in {path.name}: '{line}'")
    return views


def allowed_ports(path):
    config = tomllib.loads(path.read_text())
    allowed = {}
    for entry in config.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            for name in entry.get("names", []):
                allowed[name] = entry["what"].replace("_", " ")
    return allowed


def check_sessions(logs, views):
    for mode, corner in views:
        log = logs / f"view_{mode}_{corner}.log"
        if not log.exists():
            check(f"views: tdic_{mode}_{corner} session", False, f"{log.name} is missing")
            continue
        text = log.read_text()
        libraries = re.findall(r"^view: library (\S+)$", text, re.M)
        parasitics = re.findall(r"^view: parasitics (\S+)$", text, re.M)
        left_out = "view: set_driving_cell left out" in text
        one_corner = libraries and all(f"_{corner}_" in name for name in libraries)
        check(f"views: tdic_{mode}_{corner} from one corner, its SPEF and no port driver",
              one_corner and parasitics == [f"tdic_{corner}.spef"] and left_out,
              f"{' '.join(libraries) or 'no library'}; {' '.join(parasitics) or 'no SPEF'}"
              + ("" if left_out else "; driver kept"))


def check_liberty(path, ports, views, held, allowed):
    if not path.exists():
        check("liberty: views read in OpenSTA", False, f"{path} is missing")
        return
    dump = read_dump(path)
    clocks = {"clk_fr", "hclk", "scan_clk"}
    named = set(allowed) | {port for names in held.values() for port in names}
    unknown = named - set(ports)
    check("liberty: exempt ports are ports of the RTL", not unknown, listed(unknown) if unknown else
          f"{len(named)} ports: {listed(named, 30)}")

    for mode, corner in views:
        name = f"tdic_{mode}_{corner}"
        scan = flat_timing.is_scan(mode)
        exempt = dict(allowed) | {port: "held by the mode" for port in held.get(mode, [])}
        view = dump.get(f"{name}.lib")
        if view is None:
            check(f"liberty: {name} read in OpenSTA", False, "not in the dump")
            continue
        bits = {port: value for port, value in view["ports"].items()
                if port in ports or not any(other.startswith(port + "[") for other in view["ports"])}
        missing = set(ports) - set(bits)
        extra = set(bits) - set(ports)
        wrong = {port for port in set(ports) & set(bits) if bits[port][0] != ports[port]}
        check(f"liberty: {name} has every port with its direction",
              view["library"] == name and not missing and not extra and not wrong,
              f"library {view['library']}, {len(bits)} ports"
              + (f", missing {listed(missing)}" if missing else "") + (f", extra {listed(extra)}" if extra else "")
              + (f", direction of {listed(wrong)}" if wrong else ""))

        marked = {port for port, value in bits.items() if value[1]}
        check(f"liberty: {name} clock pins", marked == clocks, "/".join(sorted(marked)) or "none")

        touched = {port for arc in view["arcs"] for port in arc[:2]}
        bare = {port for port in ports if port not in touched and port not in exempt}
        check(f"liberty: {name} has an arc at every port", not bare,
              listed(bare) if bare else f"{len(view['arcs'])} arc sets")

        # Each interface is timed against its own clock, every one against
        # scan_clk in the scan modes
        related = {}
        for source, target, _, role in view["arcs"]:
            if source in clocks and target != source:
                related.setdefault(target, set()).add(source)
        astray = set()
        for port in ports:
            if scan:
                want = "scan_clk" if group(port) in ("br0", "br1", "out", "scan") or port.startswith("ahb_") else None
            else:
                want = {"br0": "clk_fr", "br1": "clk_fr", "out": "clk_fr"}.get(group(port))
                if port.startswith("ahb_"):
                    want = "hclk"
            if want and port in related and related[port] != {want}:
                astray.add(f"{port} to {'/'.join(sorted(related[port]))}")
        title = "data and scan ports on scan_clk" if scan else "branch and output ports on clk_fr, AHB ports on hclk"
        check(f"liberty: {name} {title}", not astray, listed(astray) if astray else "")

        if scan:
            check_chains(name, ports, view["arcs"])
            continue

        # AHB outputs come from HCLK registers, ahb_hresp too unless the
        # configuration makes it a constant.
        launched = {target for source, target, edges, role in view["arcs"]
                    if source == "hclk" and role == "Reg Clk to Q" and "rise" in edges}
        outputs = {port for port, direction in ports.items()
                   if port.startswith("ahb_") and direction == "output" and port not in exempt}
        unlaunched = outputs - launched
        response = "ahb_hresp " + ("included" if "ahb_hresp" in outputs else
                                   f"left out as {exempt.get('ahb_hresp', 'not a port')}")
        check(f"liberty: {name} AHB outputs clocked from the rising edge of hclk", bool(outputs) and not unlaunched,
              f"no such arc at {listed(unlaunched)}" if unlaunched else f"{len(outputs)} outputs, {response}")


def check_chains(name, ports, arcs):
    """Setup and hold at every scan_in bit, clock to output at every scan_out bit."""
    chains = sorted(port for port in ports if port.startswith(("scan_in[", "scan_out[")))
    short = set()
    for port in chains:
        wanted = {"setup", "hold"} if ports[port] == "input" else {"Reg Clk to Q"}
        found = {role for source, target, edges, role in arcs
                 if source == "scan_clk" and target == port and "rise" in edges}
        if not wanted <= found:
            short.add(f"{port} without {'/'.join(sorted(wanted - found))}")
    check(f"liberty: {name} scan chains timed on the rising edge of scan_clk", bool(chains) and not short,
          listed(short) if short else f"{len(chains)} chain ports")


# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------
def check_configuration(path, design, flow_results):
    config = tomllib.loads(path.read_text())
    names = dict(config.get("vars", {}))
    gds = config.get("files", {}).get("gds", "")
    for _ in range(len(names) + 1):
        gds = re.sub(r"\$(\w+)", lambda match: names.get(match.group(1), match.group(0)), gds)
    named = pathlib.Path(config.get("design", "")).resolve()
    layout = pathlib.Path(gds).resolve().parent if gds else None
    check("stage: sign-off configuration names this layout and design",
          named == design.resolve() and layout == flow_results.resolve(),
          f"{path}: design {config.get('design', 'not given')}, GDS {gds or 'not given'}")


# ----------------------------------------------------------------------------
# GDS and netlist
# ----------------------------------------------------------------------------
def check_gds(path, flow_gds, lef):
    if not path.exists():
        check("gds: file", False, f"{path} is missing")
        return
    same = flow_gds.exists() and digest(path) == digest(flow_gds)
    check("gds: equal to the flow's final GDS", same, flow_gds.name)
    try:
        import klayout.db as db
    except ImportError:
        check("gds: top cell and outline", False, "klayout.db cannot be imported")
        return
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        check("gds: readable", False, str(error).splitlines()[0])
        return
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    size = f"{box.width():.2f} x {box.height():.2f} um" if box else ""
    fits = box is not None and lef is not None and box.width() <= lef["width"] + EDGE_TOLERANCE \
        and box.height() <= lef["height"] + EDGE_TOLERANCE and box.left >= -EDGE_TOLERANCE \
        and box.bottom >= -EDGE_TOLERANCE
    check("gds: one top cell tdic within the LEF outline", tops == ["tdic"] and fits,
          f"top {'/'.join(tops)}, {size}")


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            value.update(chunk)
    return value.hexdigest()


def check_netlist(path, ports):
    if not path.exists():
        check("netlist: file", False, f"{path} is missing")
        return
    text = path.read_text()
    module = re.search(r"\bmodule\s+tdic\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        check("netlist: module tdic", False, "not found")
        return
    found = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                  module.group(2), re.M):
        for name in (word.strip() for word in names.split(",")):
            if high:
                for bit in range(int(low), int(high) + 1):
                    found[f"{name}[{bit}]"] = direction
            else:
                found[name] = direction
    check("netlist: ports equal the RTL's", found == ports,
          f"{len(found)} port bits" if found == ports else
          f"missing {listed(set(ports) - set(found))}, extra {listed(set(found) - set(ports))}")
    others = set(re.findall(r"^\s*module\s+(\S+)", text, re.M)) - {"tdic"}
    check("netlist: flat, one module", not others, listed(others) if others else "")


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
def spef_total(path):
    total = 0.0
    nets = 0
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    return nets, total


def check_spef(folder, corners, factors, logs):
    nominal = folder / "tdic_typ.spef"
    if not nominal.exists():
        check("spef: typical extraction", False, f"{nominal} is missing")
        return
    nets, total = spef_total(nominal)
    check("spef: typical extraction holds the routed nets", nets > 0 and total > 0,
          f"{nets} nets, {total:.1f} pF")
    for corner, factor in factors.items():
        path = folder / f"tdic_{corner}.spef"
        if not path.exists():
            check(f"spef: {corner}", False, f"{path} is missing")
            continue
        count, scaled = spef_total(path)
        ratio = scaled / total if total else 0
        check(f"spef: {corner} capacitance x {factor:g}", count == nets and abs(ratio - factor) < 1e-3,
              f"{count} nets, {scaled:.1f} pF, ratio {ratio:.4f}")

    # Annotation of the netlist, read in the timing sessions
    for log in logs:
        if not log.exists():
            check(f"spef: annotation in {log.name}", False, "log is missing")
            continue
        text = log.read_text()
        found = re.findall(r"^annotation (\w+) unannotated (\d+) dangling (\d+)$", text, re.M)
        seen = {corner for corner, _, _ in found}
        bad = [f"{corner} {loaded}" for corner, loaded, _ in found if int(loaded)]
        dangling = sorted({int(count) for _, _, count in found})
        check(f"spef: every loaded net of the netlist annotated ({log.name})",
              seen == set(corners) and not bad,
              f"unannotated {', '.join(bad)}" if bad else
              f"{'/'.join(sorted(seen))}, drivers without load {'/'.join(map(str, dangling))}")
        strays = re.findall(r"^\[WARNING STA-\d+\] \S+\.spef line \d+, (.*)$", text, re.M)
        check(f"spef: read without a warning, every net and pin in the netlist ({log.name})", not strays,
              f"{len(strays)} warnings, first: {strays[0]}" if strays else "")


# ----------------------------------------------------------------------------
# Block SDCs
# ----------------------------------------------------------------------------
def written(path):
    if not path.exists():
        return None
    return [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def check_sdc(folder, modes):
    for mode in modes:
        block = folder / f"tdic_{mode}.sdc"
        if not block.exists():
            check(f"sdc: tdic_{mode}.sdc", False, "missing")
            continue
        text = block.read_text()
        loose = re.findall(r"^\s*source\s+\S+|at_mean_arrival|/opt/\S+", text, re.M)
        check(f"sdc: tdic_{mode}.sdc stands alone", not loose, listed(set(loose)) if loose else "")

        report = folder / "check" / f"signoff_{mode}.txt"
        references = {tuple(line.split()[1:3]) for line in report.read_text().splitlines()
                      if line.startswith("reference")} if report.exists() else set()
        used = set(re.findall(r"-clock (\w+) -reference_pin \[get_pins \{([^}]+)\}\]", text))
        check(f"sdc: tdic_{mode}.sdc port budgets from a register clock pin",
              used and used <= references,
              "; ".join(f"{clock} {pin}" for clock, pin in sorted(used)) or "no reference pin")

        signoff = written(folder / "check" / f"signoff_{mode}.sdc")
        own = written(folder / "check" / f"block_{mode}.sdc")
        same = signoff is not None and signoff == own
        difference = ""
        if signoff is not None and own is not None and not same:
            changed = [line for line in own if line not in set(signoff)]
            difference = f"{len(changed)} lines differ, first: {changed[0][:100] if changed else ''}"
        check(f"sdc: tdic_{mode}.sdc gives the sign-off constraints", same,
              difference or ("timer output missing" if signoff is None or own is None else
                             f"{len(own)} constraints equal"))


# ----------------------------------------------------------------------------
# Views against the flat block
# ----------------------------------------------------------------------------
def check_flat(folder, views):
    tolerance = flat_timing.TOLERANCE
    for mode, corner in views:
        name = f"tdic_{mode}_{corner}"
        try:
            rows = flat_timing.compare(folder, mode, corner)
        except (OSError, ValueError) as error:
            check(f"flat: {name} timed against the flat block", False, str(error))
            continue
        for part, kinds in (("port timing", ("requirement", "output")), ("clock insertion", ("insertion",))):
            chosen = [row for row in rows if any(kind in row[0] for kind in kinds)]
            worst = max(chosen, key=lambda row: abs(row[4]))
            beyond = [row for row in chosen if abs(row[4]) > tolerance]
            detail = "; ".join(f"{figure} of {ports} {theirs:.3f} against {ours:.3f}"
                               for figure, ports, ours, theirs, _ in beyond[:3])
            check(f"flat: {name} {part} within {tolerance} ns of the flat block", bool(chosen) and not beyond,
                  detail or f"{len(chosen)} figures, worst {worst[4]:+.4f} ns ({worst[0]} of {worst[1]})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--scan-held", nargs="*", default=[])
    parser.add_argument("--held-in", nargs="+", action="append", default=[], metavar=("MODE", "PORT"))
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--flow-results", required=True, type=pathlib.Path)
    parser.add_argument("--view-modes", nargs="+", required=True)
    parser.add_argument("--sdc-modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--scan-modes", nargs="*", default=[])
    parser.add_argument("--scan-corners", nargs="*", default=[])
    parser.add_argument("--capacitance", nargs="*", default=[])
    args = parser.parse_args()

    # Groups and clocks follow the mode's name, so a mode in the wrong list
    # would be checked against the wrong clocks.
    misfiled = [mode for mode in args.view_modes if flat_timing.is_scan(mode)]
    misfiled += [mode for mode in args.scan_modes if not flat_timing.is_scan(mode)]
    if misfiled or bool(args.scan_modes) != bool(args.scan_corners):
        raise SystemExit(f"check_views: FAIL scan modes {' '.join(args.scan_modes) or 'none'} at corners "
                         f"{' '.join(args.scan_corners) or 'none'}" + (f", misfiled {' '.join(misfiled)}" if misfiled else ""))

    ports = rtl_ports(args.design)
    views = [(mode, corner) for mode in args.view_modes for corner in args.corners]
    views += [(mode, corner) for mode in args.scan_modes for corner in args.scan_corners]
    held = {mode: list(args.held) for mode in args.view_modes} | {mode: list(args.scan_held) for mode in args.scan_modes}
    for mode, *names in args.held_in:
        if mode not in held:
            raise SystemExit(f"check_views: FAIL --held-in names {mode}, which has no view")
        held[mode] += names
    check("stage: views of the routed layout", args.stage == "6_final", args.stage)
    check_configuration(args.signoff, args.design, args.flow_results)

    # A layout run that ends while the views are written leaves them mixed.
    written = [path for path in args.folder.glob("tdic*") if path.is_file()]
    sources = [args.flow_results / f"{args.stage}.{suffix}" for suffix in ("odb", "def", "gds")]
    newer = [path.name for path in sources if path.exists() and written
             and path.stat().st_mtime > min(view.stat().st_mtime for view in written)]
    check("stage: layout unchanged since the views were written", written and not newer,
          f"newer: {listed(newer)}" if newer else f"{len(written)} views")
    lef = check_lef(args.folder / "tdic.lef", ports)
    check_gds(args.folder / "tdic.gds", args.flow_results / f"{args.stage}.gds", lef)
    check_netlist(args.folder / "tdic.v", ports)
    check_sessions(args.folder / "logs", views)
    check_liberty(args.folder / "check" / "liberty.txt", ports, views, held, allowed_ports(args.signoff))
    factors = {item.split("=")[0]: float(item.split("=")[1]) for item in args.capacitance}
    check_spef(args.folder, args.corners, factors,
               [args.folder / "logs" / f"block_{mode}.log" for mode in args.sdc_modes])
    check_sdc(args.folder, args.sdc_modes)
    check_flat(args.folder, views)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    raise SystemExit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
