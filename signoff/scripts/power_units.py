#!/usr/bin/env python3
# ============================================================================
# power_units.py : standard-cell power of one window by unit and group
# ============================================================================

import argparse
import re
import sys

from power_ratio import read_power

GROUPS = ("sequential", "clock", "combinational")
TOLERANCE_MW = 0.001

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Units are the instances of the top module, in its order. The ten banks of
# the generate loop share one row.
UNITS = ("u_clocks", "u_rst_fr", "u_rst_core", "u_rst_h", "u_ahb", "u_cdc", "u_ctrl", "u_in0", "u_in1",
         "u_lookup", "u_arb", "g_bank", "u_col", "u_comb", "u_out", "u_mon0", "u_mon1")
UNIT_NAME = re.compile(r"^(\w+)(\[\d+\]\.\w+)?/")

# Cells outside every unit, by name and where needed by cell: the label, the
# instance name and the cell name.
OTHERS = (
    ("top-level logic",      r"_\d+_",                                       None),
    ("top-level ties",       r"_\d+__\d+",                                   r"sg13g2_tie(hi|lo)"),
    ("clock tree",           r"(clkbuf|clkinv)_.+|clk_root_buf_\w+",         None),
    ("hold buffers",         r"hold\d+",                                     None),
    ("port buffers",         r"(input|output|eco_port_buf|eco_out_buf)\d+",  None),
    ("repair buffers",       r"(rebuffer|fanout|max_cap|load_slew)\d+",      None),
    ("setup restructuring",  r"(remap|split|clone)\d+",                      None),
    ("spare cells",          r"spare_(g\d+|rev)_\w+",                        None),
    ("antenna diodes",       r"ANTENNA_\d+",                                 r"sg13g2_antennanp"),
    ("fillers",              r"FILLER_\d+_\d+",                              r"sg13g2_fill_\d+"),
)


def empty():
    return dict.fromkeys(GROUPS + ("total",), 0.0) | {"cells": 0}


def fail(message):
    print(f"power_units: FAIL {message}")
    sys.exit(1)


def row_of(name, cell):
    unit = UNIT_NAME.match(name)
    if unit and unit.group(1) in UNITS:
        return unit.group(1)
    for label, pattern, cell_pattern in OTHERS:
        if re.fullmatch(pattern, name) and (cell_pattern is None or re.fullmatch(cell_pattern, cell)):
            return label
    return None


# ----------------------------------------------------------------------------
# Instance table of the timer
# ----------------------------------------------------------------------------
def read_instances(path):
    rows = {}
    macros = {"cells": 0, "total": 0.0}
    unclassified = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            fail(f"{path} line {number} has {len(fields)} fields, not 7")
        name, cell, group = fields[:3]
        try:
            total_mw = float(fields[6]) * 1e3
        except ValueError:
            fail(f"{path} line {number} has no power figure")

        if group == "macro":
            macros["cells"] += 1
            macros["total"] += total_mw
            continue
        if group not in GROUPS + ("none",):
            fail(f"{path} line {number} has the unknown group {group}")

        row = row_of(name, cell)
        if row is None:
            unclassified.append(f"{name} ({cell})")
            continue
        figures = rows.setdefault(row, empty())
        figures["cells"] += 1
        if group != "none":
            figures[group] += total_mw
            figures["total"] += total_mw

    if unclassified:
        shown = ", ".join(unclassified[:10])
        counted = "1 instance belongs" if len(unclassified) == 1 else f"{len(unclassified)} instances belong"
        fail(f"{counted} to no unit or row in {path}, among them {shown}")
    if not rows:
        fail(f"{path} lists no standard cell")
    return rows, macros


# ----------------------------------------------------------------------------
# Table and sums
# ----------------------------------------------------------------------------
# Rounded before printing, so that a few femtowatts of negative internal power
# (antenna diodes) do not show as -0.000.
def milliwatts(value, width=10, places=3):
    return f"{round(value, places) + 0.0:>{width}.{places}f}"


def line(label, figures, cells_mw):
    share = 100.0 * figures["total"] / cells_mw if cells_mw > 0 else 0.0
    return (f"{label:<24}{figures['cells']:>8}" + "".join(milliwatts(figures[group]) for group in GROUPS) +
            milliwatts(figures["total"]) + milliwatts(share, 9, 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance table of power_report.tcl")
    parser.add_argument("--power", required=True, help="group figures of power_report.tcl")
    parser.add_argument("--window", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    timer = read_power(args.power)
    rows, macros = read_instances(args.instances)

    total = empty()
    for figures in rows.values():
        for key in total:
            total[key] += figures[key]

    # Sums against the timer's groups
    mismatches = []
    for group in GROUPS:
        if abs(total[group] - timer[f"{group}_mw"]) > TOLERANCE_MW:
            mismatches.append(f"{group} {total[group]:.6f} mW against {timer[group + '_mw']:.6f} mW")
    if abs(total["total"] - timer["cells_mw"]) > TOLERANCE_MW:
        mismatches.append(f"standard cells {total['total']:.6f} mW against {timer['cells_mw']:.6f} mW")
    if abs(macros["total"] - timer["macro_mw"]) > TOLERANCE_MW:
        mismatches.append(f"macros {macros['total']:.6f} mW against {timer['macro_mw']:.6f} mW")
    if mismatches:
        fail(f"the rows of {args.instances} do not add up to {args.power}: " + "; ".join(mismatches))

    cells_mw = total["total"]
    heading = f"{'Row':<24}{'Cells':>8}{'Seq mW':>10}{'Clock mW':>10}{'Comb mW':>10}{'Total mW':>10}{'Share %':>9}"
    rule = "-" * len(heading)
    text = [f"Standard-cell power by unit and group, {args.window} window of {timer['window_ns']:.0f} ns",
            f"Pins annotated {timer['annotated_pct']:.1f}%, groups as the timer counts them", "",
            heading, rule]
    units = empty()
    for unit in UNITS:
        figures = rows.get(unit, empty())
        text.append(line(unit, figures, cells_mw))
        for key in units:
            units[key] += figures[key]
    text += [rule, line("units", units, cells_mw), rule]
    others = empty()
    for label, _, _ in OTHERS:
        figures = rows.get(label, empty())
        text.append(line(label, figures, cells_mw))
        for key in others:
            others[key] += figures[key]
    text += [rule, line("outside units", others, cells_mw), rule, line("standard cells", total, cells_mw)]
    text.append(f"{'timer groups':<32}" + "".join(milliwatts(timer[group + "_mw"]) for group in GROUPS) +
                milliwatts(timer["cells_mw"]))
    text += ["", f"SRAM macros, not counted above: {macros['cells']} instances, {macros['total']:.3f} mW"]
    with open(args.out, "w") as table:
        table.write("\n".join(text) + "\n")

    print(f"power_units: {args.window} window, {cells_mw:.3f} mW in {total['cells']} standard cells, "
          f"{len(rows)} rows, sums agree with the timer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
