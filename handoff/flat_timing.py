#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : Liberty views against the flat routed block
# ============================================================================

import re

# Largest difference between a view and the flat block that passes, in ns.
# The flat clock latencies are read to 0.01 ns, and the views interpolate
# their tables at the zero slew of an ideal edge.
TOLERANCE = 0.025

GROUPS = [
    ("br0_in", "branch 0 inputs", "input"),
    ("br1_in", "branch 1 inputs", "input"),
    ("ahb_in", "AHB inputs", "input"),
    ("ready_out", "br0_ready, br1_ready", "output"),
    ("out_out", "out_*", "output"),
    ("ahb_out", "AHB outputs", "output"),
]

# The scan modes time the same groups against SCAN_CLK, and the chains too
SCAN_GROUPS = GROUPS[:3] + [("scan_in", "scan_in[7:0]", "input")] + GROUPS[3:] + \
    [("scan_out", "scan_out[7:0]", "output")]

FIGURES = {
    ("input", "max"): "setup requirement",
    ("input", "min"): "hold requirement",
    ("output", "max"): "latest clock to output",
    ("output", "min"): "earliest clock to output",
}

# Clock pins of the views and the flat clocks that reach their sinks. In the
# scan modes hclk stops at its scan mux.
PINS = {"clk_fr": ("CLK_FR", "CLK_HR"), "hclk": ("HCLK",)}
SCAN_PINS = {"scan_clk": ("SCAN_CLK",), "clk_fr": ("CLK_FR", "CLK_HR")}


def is_scan(mode):
    return mode.startswith("scan_")


def mode_groups(mode):
    return SCAN_GROUPS if is_scan(mode) else GROUPS


def mode_pins(mode):
    return SCAN_PINS if is_scan(mode) else PINS


def read_session(path):
    """Figures of one timing session: groups and clock insertion."""
    groups = {}
    insertion = {}
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["group"] and len(words) >= 5:
            groups[(words[1], words[3])] = None if words[4] == "none" else float(words[4])
        elif words[:1] == ["insertion"] and len(words) == 4:
            insertion[words[1]] = (float(words[2]), float(words[3]))
        elif words and words[0] != "session":
            raise ValueError(f"{path.name}: unparsed line '{line}'")
    return {"groups": groups, "insertion": insertion}


def derates(sdc):
    """Early and late cell-delay derates of a block SDC."""
    early = late = None
    for line in sdc.read_text().splitlines():
        match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", line)
        if match and match.group(1) == "early":
            early = float(match.group(2))
        elif match:
            late = float(match.group(2))
    if early is None or late is None:
        raise ValueError(f"{sdc.name} sets no early and late cell-delay derate")
    return early, late


def view_insertion(view, pin):
    """First entry of the clock tree path tables of one clock pin of a view."""
    text = view.read_text()
    start = re.search(r'^\s*pin\("?%s"?\)\s*\{' % re.escape(pin), text, re.M)
    if not start:
        raise ValueError(f"{view.name} has no pin {pin}")
    following = re.search(r"^\s*pin\(", text[start.end():], re.M)
    body = text[start.end(): start.end() + following.start()] if following else text[start.end():]
    figures = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(kind + r'.*?cell_rise\([^)]*\)\s*\{\s*values\(\s*"([^",]+)', body, re.S)
        if not match:
            raise ValueError(f"{view.name} pin {pin} has no {kind}")
        figures[kind] = float(match.group(1))
    return figures["min_clock_tree_path"], figures["max_clock_tree_path"]


def compare(folder, mode, corner):
    """Rows of (figure, clock or pin, flat, view, difference) for one view."""
    check = folder / "check"
    flat = read_session(check / f"flat_{mode}_{corner}.txt")
    view = read_session(check / f"view_{mode}_{corner}.txt")
    if flat is None or view is None:
        raise ValueError(f"timing of {mode} {corner} is missing")
    rows = []

    # Port groups
    for name, ports, direction in mode_groups(mode):
        for min_max in ("max", "min"):
            key = (name, min_max)
            if key not in flat["groups"] or key not in view["groups"]:
                raise ValueError(f"{name} {min_max} is missing from the timing of {mode} {corner}")
            ours, theirs = flat["groups"][key], view["groups"][key]
            if ours is None or theirs is None:
                raise ValueError(f"{name} {min_max} has no path in the timing of {mode} {corner}")
            rows.append((FIGURES[(direction, min_max)], ports, ours, theirs, theirs - ours))

    # Clock insertion, with the derates that the top applies to the view
    early, late = derates(folder / f"tdic_{mode}.sdc")
    for pin, clocks in mode_pins(mode).items():
        reached = [flat["insertion"][clock] for clock in clocks if clock in flat["insertion"]]
        if not reached:
            raise ValueError(f"no flat insertion of {pin} in {mode} {corner}")
        shortest, longest = view_insertion(folder / f"tdic_{mode}_{corner}.lib", pin)
        ours = min(low for low, _ in reached)
        rows.append(("earliest clock insertion", pin, ours, shortest * early, shortest * early - ours))
        ours = max(high for _, high in reached)
        rows.append(("latest clock insertion", pin, ours, longest * late, longest * late - ours))
    return rows

