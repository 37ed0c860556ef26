#!/usr/bin/env python3
# ============================================================================
# regroup_undo.py : gated register slices put back for equivalence
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLOP = re.compile(r"^\\?(.*)/g_slice\[(\d+)\]\.bits\[\d+\]\$\S*$")


def clean(name):
    return name.strip().lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # A synthesized netlist keeps the register modules, and nothing has been
    # regrouped in it yet.
    if len(re.findall(r"^\s*module\s", text, re.M)) > 1:
        open(args.out, "w").write(text)
        open(args.report, "w").write("hierarchical netlist, no regrouping\n")
        print("regroup_undo: hierarchical netlist, passed through unchanged")
        return 0
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), clean(match.group(2))
        pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (cell, pins, match.span(3))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
    if not cells:
        sys.exit("regroup_undo: FAIL no cell read from %s" % args.netlist)

    # Source of a net through buffers and inverters, with the inversions
    def source(net):
        inverted = 0
        for _ in range(64):
            if net not in driver:
                return ("port " + net, inverted)
            name, pin = driver[net]
            cell = cells[name][0]
            if re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                inverted ^= cell.startswith("sg13g2_inv")
                net = cells[name][1]["A"]
                continue
            return ("%s/%s" % (name, pin), inverted)
        return ("loop at " + net, inverted)

    # The gate that clocks a flip-flop, through the tree's buffers and inverters
    def clocking_gate(net):
        found, inverted = source(net)
        name, _, pin = found.rpartition("/")
        if pin != "GCLK" or inverted:
            return None
        return name

    faults = []
    moved = []
    edits = []
    gates_seen = defaultdict(int)
    for name, (cell, pins, span) in cells.items():
        match = FLOP.match(name)
        if not match or not cell.startswith("sg13g2_sdf") or "CLK" not in pins:
            continue
        original = "%s/g_slice[%s].u_gate/g_test.u_cell" % (match.group(1), match.group(2))
        if original not in cells:
            continue
        current = clocking_gate(pins["CLK"])
        if current is None:
            faults.append("%s: clock from no gate" % name)
            continue
        gates_seen[original] += 1
        if current == original:
            continue
        for pin in ("CLK", "GATE", "SCE"):
            ours, theirs = source(cells[current][1][pin]), source(cells[original][1][pin])
            if ours != theirs:
                faults.append("%s: gate %s %s from %s, its own gate %s from %s" %
                              (name, current, pin, ours, original, theirs))
        moved.append((name, current, original))
        edits.append((span, pins["CLK"], cells[original][1]["GCLK"]))

    # Each moved flip-flop's clock pin is put back on its own gate's output.
    for (start, end), old, new in sorted(edits, reverse=True):
        body = text[start:end]
        pattern = re.compile(r"\.CLK\(\s*\\?%s\s*\)" % re.escape(old))
        escaped = "\\" + new + " " if re.search(r"[^\w]", new) else new
        body, count = pattern.subn(lambda _: ".CLK(%s)" % escaped, body)
        if count != 1:
            faults.append("clock pin not found in the text of a cell on net %s" % old)
        text = text[:start] + body + text[end:]
    open(args.out, "w").write(text)

    with open(args.report, "w") as report:
        report.write("%d slice flip-flops, %d on another gate of their register\n" %
                     (sum(gates_seen.values()), len(moved)))
        for name, current, original in moved:
            report.write("%s  on %s, own gate %s\n" % (name, current, original))
        for fault in faults:
            report.write("FAIL %s\n" % fault)
    if not gates_seen:
        print("regroup_undo: FAIL no gated register flip-flop found")
        return 1
    if faults:
        print("regroup_undo: FAIL %d faults, first %s" % (len(faults), faults[0]))
        return 1
    print("regroup_undo: %d of %d slice flip-flops on another gate of their register, the gates alike in clock, "
          "enable and test enable; their clocks put back on their own gates" % (len(moved), sum(gates_seen.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
