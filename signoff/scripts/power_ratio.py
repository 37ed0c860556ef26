#!/usr/bin/env python3
# ============================================================================
# power_ratio.py : workload windows, activity and the idle power ratio
# ============================================================================

import argparse
import re
import sys

WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def fail(message):
    print(f"power_ratio: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Window times from the full run
# ----------------------------------------------------------------------------
def figures(args):
    text = open(args.log).read()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the workload does not pass on the netlist ({args.log})")
    found = dict(re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.MULTILINE))
    for window, (start, end) in WINDOWS.items():
        if start not in found or end not in found:
            fail(f"{args.log} gives no FIGURE {start} or {end}")
        if int(found[end]) <= int(found[start]):
            fail(f"the {window} window is empty, {found[start]} to {found[end]} ns")
        print(window, found[start], found[end])


# ----------------------------------------------------------------------------
# SAIF to a table of nets
# ----------------------------------------------------------------------------
# The timer's SAIF reader takes each entry as a pin of its instance, so the
# flat netlist's nets, whose names hold '/', find nothing there. The nets are
# written out as a table instead, and the timer gives each net's value to all
# of its pins.
def activity(args):
    text = open(args.saif).read()
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not timescale or not duration or timescale.group(2) not in units:
        fail(f"{args.saif} has no TIMESCALE or DURATION")
    tick_ns = int(timescale.group(1)) * units[timescale.group(2)]
    length_ns = int(duration.group(1)) * tick_ns
    if length_ns <= 0:
        fail(f"{args.saif} covers no time")

    scope = text
    for name in args.scope.split("/"):
        start = re.search(r"\(INSTANCE\s+" + re.escape(name) + r"\s*\n", scope)
        if not start:
            fail(f"{args.saif} has no instance {args.scope}")
        scope = scope[start.end():]
    nets = scope[:scope.find("(INSTANCE")] if "(INSTANCE" in scope else scope

    entry = re.compile(r"^\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)", re.MULTILINE)
    rows = 0
    with open(args.out, "w") as table:
        table.write(f"# window {length_ns:.3f} ns\n")
        for name, low, high, unknown, toggles in entry.findall(nets):
            name = re.sub(r"\\(.)", r"\1", name)
            density = int(toggles) / length_ns
            duty = int(high) * tick_ns / length_ns
            table.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")
            rows += 1
    if rows == 0:
        fail(f"{args.saif} lists no net under {args.scope}")
    print(f"power_ratio: {rows} nets over {length_ns:.0f} ns from {args.saif}")


# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------
def read_power(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            values[words[0]] = float(words[1])
    needed = ["window_ns", "annotated_pct", "sequential_mw", "combinational_mw", "clock_mw", "macro_mw", "pad_mw", "total_mw"]
    missing = [key for key in needed if key not in values]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    values["cells_mw"] = values["sequential_mw"] + values["combinational_mw"] + values["clock_mw"]
    return values


def ratio(args):
    load = read_power(args.load)
    idle = read_power(args.idle)
    for name, values in (("load", load), ("idle", idle)):
        if values["annotated_pct"] < args.coverage:
            fail(f"activity reaches {values['annotated_pct']:.1f}% of the pins in the {name} window, under {args.coverage:g}%")
    if load["cells_mw"] <= 0:
        fail("no standard-cell power under full load")

    print(f"{'Window':<8}{'Length ns':>11}{'Seq mW':>10}{'Comb mW':>10}{'Clock mW':>10}{'Cells mW':>10}{'Macro mW':>10}{'Annot %':>9}")
    for name, values in (("load", load), ("idle", idle)):
        print(f"{name:<8}{values['window_ns']:>11.0f}{values['sequential_mw']:>10.3f}{values['combinational_mw']:>10.3f}"
              f"{values['clock_mw']:>10.3f}{values['cells_mw']:>10.3f}{values['macro_mw']:>10.3f}{values['annotated_pct']:>9.1f}")

    share = 100.0 * idle["cells_mw"] / load["cells_mw"]
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"idle / load standard-cell power {share:.1f}% against {args.limit:g}%  {verdict}")
    return 0 if verdict == "PASS" else 1


# ----------------------------------------------------------------------------
# Load-window power against a baseline
# ----------------------------------------------------------------------------
def goal(args):
    load = read_power(args.load)
    if load["cells_mw"] <= 0:
        fail("no standard-cell power under full load")
    if args.baseline <= 0:
        fail(f"baseline of {args.baseline:g} mW")
    share = load["cells_mw"] / args.baseline
    verdict = "PASS" if share <= args.ratio else "FAIL"
    print(f"load standard-cell power {load['cells_mw']:.3f} mW, {share:.3f} of the baseline {args.baseline:.3f} mW "
          f"against {args.ratio:g}  {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("figures")
    command.add_argument("--log", required=True)

    command = commands.add_parser("activity")
    command.add_argument("--saif", required=True)
    command.add_argument("--scope", required=True, help="instance path of the block, '/' between levels")
    command.add_argument("--out", required=True)

    command = commands.add_parser("ratio")
    command.add_argument("--load", required=True)
    command.add_argument("--idle", required=True)
    command.add_argument("--limit", type=float, required=True, help="percent")
    command.add_argument("--coverage", type=float, default=95.0, help="least share of annotated pins, percent")

    command = commands.add_parser("goal")
    command.add_argument("--load", required=True)
    command.add_argument("--baseline", type=float, required=True, help="mW")
    command.add_argument("--ratio", type=float, required=True)

    args = parser.parse_args()
    return {"figures": figures, "activity": activity, "ratio": ratio, "goal": goal}[args.command](args) or 0


if __name__ == "__main__":
    sys.exit(main())
