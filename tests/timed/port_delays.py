#!/usr/bin/env python3
# ============================================================================
# port_delays.py : neighbour clock arrival on the input ports
# ============================================================================

import argparse
import re
import sys

# Input ports by the clock that launches them
PORT_CLOCKS = {
    "CLK_FR": re.compile(r"br[01]_(valid|data|symbol|class)(\[\d+\])?$"),
    "HCLK": re.compile(r"ahb_\w+(\[\d+\])?$"),
}


def fail(message):
    sys.exit(f"port_delays: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Mean arrival of each clock at its registers
    arrival = {}
    with open(args.log) as log:
        for line in log:
            found = re.match(r"write_sdf: (\w+) mean arrival ([\d.]+) ns", line)
            if found:
                arrival[found.group(1)] = float(found.group(2))
    for clock in PORT_CLOCKS:
        if clock not in arrival:
            fail(f"{args.log} gives no mean arrival of {clock}")

    # Wires from the input ports, in the top cell of the layout's file
    wires = {clock: [] for clock in PORT_CLOCKS}
    wire = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) ")
    with open(args.sdf) as sdf:
        for line in sdf:
            found = wire.match(line)
            if not found:
                continue
            port, load = found.groups()
            for clock, pattern in PORT_CLOCKS.items():
                if pattern.match(port):
                    wires[clock].append((port, load))
    for clock, pairs in wires.items():
        if not pairs:
            fail(f"{args.sdf} has no wire from a {clock} input port")

    # The bench launches on the port clock, so each wire from such a port is
    # lengthened by the arrival of that clock at the registers.
    with open(args.out, "w") as out:
        out.write("(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"tdic\")\n (DIVIDER /)\n (TIMESCALE 1ns)\n")
        out.write(" (CELL\n  (CELLTYPE \"tdic\")\n  (INSTANCE)\n  (DELAY\n   (INCREMENT\n")
        for clock, pairs in wires.items():
            for port, load in pairs:
                value = arrival[clock]
                out.write(f"    (INTERCONNECT {port} {load} ({value:.4f}) ({value:.4f}))\n")
        out.write("   )\n  )\n )\n)\n")

    for clock, pairs in wires.items():
        ports = len({port for port, _ in pairs})
        print(f"port_delays: {ports} {clock} input ports, {len(pairs)} wires, {arrival[clock]:.3f} ns added")


if __name__ == "__main__":
    main()
