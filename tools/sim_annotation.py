#!/usr/bin/env python3
# ============================================================================
# sim_annotation.py : poppy SDF annotation and timing check summary
# ============================================================================

import argparse
import re
import sys

SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<side>\w+), scope (?P<scope>[^)]+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);.*"
    r"parse errors (?P<errors>\d+);.*"
    r"coverage: (?P<full>\d+) of (?P<instances>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<bare>\d+) not, (?P<default_rows>\d+) path rows at default\)")
VIOLATION_TOTAL = re.compile(r"^\[tchk\] timing checks .*: (\d+) violation")


def absent_loads(sdf, instances):
    absent = []
    wire = re.compile(r"\s*\(INTERCONNECT \S+ (\S+)/\w+ ")
    with open(sdf) as text:
        for line in text:
            found = wire.match(line)
            if found and found.group(1).replace("\\", "") not in instances:
                absent.append(found.group(1).replace("\\", ""))
    return absent


# A tie cell wired straight to a block output carries a constant, which has
# no edge to delay, so the simulator may drop that wire without counting it.
def constant_port_wires(sdf):
    wire = re.compile(r"\s*\(INTERCONNECT \S+/L_(?:LO|HI) [^/\s]+ ")
    with open(sdf) as text:
        return sum(1 for line in text if wire.match(line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--violations", required=True, help="timing check report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout-sdf", required=True, help="SDF of every cell and wire")
    parser.add_argument("--extra-sdf", nargs="*", default=[], help="SDFs of added wire delays")
    parser.add_argument("--after", type=float, required=True, help="ns from which a timing check violation fails")
    parser.add_argument("--absorb", default=None, help="instances that take asynchronous inputs, whose violations are counted apart")
    args = parser.parse_args()

    misses = []
    # The router's antenna diodes are in the layout but not in the netlist, so
    # the wires to them are left. The macros have no BIST clock arc in the SDF.
    instances = set()
    macros = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            found = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", line)
            if found:
                instances.add(found.group(2).lstrip("\\"))
                macros += found.group(1).startswith("RM_IHPSG13_")
    if not instances:
        misses.append(f"no cell in {args.netlist}")

    summaries = {}
    with open(args.log) as log:
        for line in log:
            found = SUMMARY.match(line)
            if found:
                summaries[found.group("file").split("/")[-1]] = {
                    key: (value if key in ("file", "side", "scope") else int(value))
                    for key, value in found.groupdict().items()}

    for sdf in [args.layout_sdf] + args.extra_sdf:
        name = sdf.split("/")[-1]
        row = summaries.get(name)
        if row is None:
            misses.append(f"no annotation summary for {name}")
            continue
        absent = absent_loads(sdf, instances)
        strangers = sorted({name for name in absent if not name.startswith("ANTENNA_")})
        if strangers:
            misses.append(f"{name}: wires to {len(strangers)} cells that the netlist lacks, first {strangers[:3]}")
        expected = len(absent)
        if row["errors"] or row["missing"] or row["mismatch"] or row["matched"] != row["cells"] or row["matched"] == 0:
            misses.append(f"{name}: {row['matched']} of {row['cells']} cells matched, "
                          f"{row['missing']} not found, {row['mismatch']} mismatched, {row['errors']} parse errors")
        if row["paths_applied"] != row["paths"] or row["checks_applied"] != row["checks"]:
            misses.append(f"{name}: {row['paths_applied']} of {row['paths']} paths, "
                          f"{row['checks_applied']} of {row['checks']} checks applied")
        dropped = row["wires"] - row["wires_applied"] - row["unresolved"]
        constants = constant_port_wires(sdf)
        if row["unresolved"] != expected or dropped < 0 or dropped > constants:
            misses.append(f"{name}: {row['unresolved']} wires unresolved, {expected} of them to antenna diodes, "
                          f"{dropped} dropped against {constants} constant output wires")
        if sdf == args.layout_sdf:
            if row["paths"] == 0 or row["wires"] == 0 or row["checks"] == 0:
                misses.append(f"{name}: no path, wire or check")
            if row["bare"] or row["partial"] > macros or row["default_rows"] > macros:
                misses.append(f"{name}: {row['bare']} instances bare, {row['partial']} partial, "
                              f"{row['default_rows']} path rows at default, against {macros} macros")
        print(f"annotation: {name} {row['matched']} cells, {row['paths_applied']} paths, "
              f"{row['wires_applied']} wires, {row['checks_applied']} checks, "
              f"{row['unresolved']} wires to antenna diodes left, {dropped} constant output wires dropped, "
              f"{row['partial']} macros without BIST arcs")

    # Timing check violations, each row in ps
    total = None
    with open(args.log) as log:
        for line in log:
            found = VIOLATION_TOTAL.match(line)
            if found:
                total = int(found.group(1))
    late = []
    absorbed = 0
    rows = 0
    try:
        with open(args.violations) as report:
            header = report.readline().split("\t")
            if header[:4] != ["t", "instance", "cell", "check"]:
                misses.append(f"{args.violations} has no header")
            for line in report:
                fields = line.rstrip("\n").split("\t")
                rows += 1
                if float(fields[0]) / 1000.0 < args.after:
                    continue
                if args.absorb and re.search(args.absorb, fields[1]):
                    absorbed += 1
                else:
                    late.append(fields)
    except OSError:
        misses.append(f"no timing check report {args.violations}")
    if total is None:
        misses.append("no timing check total in the log")
    elif total != rows:
        misses.append(f"{total} timing check violations in the log, {rows} in the report")
    print(f"timing checks: {rows - len(late) - absorbed} violations before {args.after:.3f} ns, "
          f"{absorbed} after on synchronizer inputs, {len(late)} after elsewhere")
    for fields in late[:10]:
        misses.append(f"{fields[3]} at {fields[1]} ({fields[2]}) at {float(fields[0]) / 1000.0:.3f} ns, "
                      f"{fields[7]} ps short")

    for miss in misses:
        print(f"annotation: FAIL {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
