#!/usr/bin/env python3
# ============================================================================
# turn_change.py : the read turn change on the synthesized netlist
# ============================================================================
"""Write the synthesized netlist of the base RTL with the release 1.5 change.

The routed base is synthesized from the base RTL (flow/turn_change.patch
applied in reverse), where the lookup's read turn is cleared by branch 1's
read. Release 1.5 clears it by branch 1's write, and a read of branch 1 is
always a write of branch 1, so the new next state is the old one and not
write1:

    turn1_next = old_next & ~write1       (sg13g2_nor2b_1: Y = !(A | !B_N))

with write1 taken from the D input of the lookup's wr1_valid register, which
the RTL loads with write1 alone. flow/turn_change.tcl makes the same change
on the routed base, with the same cell and net names, so the sign-off's
synthesized netlist and final netlist agree. Any netlist that does not hold
exactly one of each register and its D connection fails.
"""

import argparse
import re
import sys

MODULE = "tdic_lookup"
TURN = "turn1$_DFF_PN0_"
WRITE = "wr1_valid$_DFF_PN0_"
CELL = "sg13g2_nor2b_1"
NAME = "turn_keep"
NET = "turn_next"


def fail(message):
    print(f"turn_change: FAIL {message}")
    sys.exit(1)


def d_input(body, inst):
    """The D connection of one register instance, with its span in body."""
    pattern = re.compile(r"\n\s*sg13g2_\w+\s+" + re.escape(inst) + r"\s*\((.*?)\);", re.S)
    found = list(pattern.finditer(body))
    if len(found) != 1:
        fail(f"{len(found)} instances {inst} in module {MODULE}, expected 1")
    match = found[0]
    pins = list(re.finditer(r"\.D\(\s*([^()\s]+)\s*\)", match.group(1)))
    if len(pins) != 1:
        fail(f"{inst} has {len(pins)} D connections, expected 1")
    pin = pins[0]
    start = match.start(1) + pin.start(1)
    end = match.start(1) + pin.end(1)
    return pin.group(1), start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist of the base RTL")
    parser.add_argument("out", help="netlist with the change")
    args = parser.parse_args()

    text = open(args.netlist).read()
    modules = list(re.finditer(r"(?m)^module\s+" + re.escape(MODULE) + r"\s*\(", text))
    if len(modules) != 1:
        fail(f"{len(modules)} modules {MODULE}, expected 1")
    start = modules[0].start()
    end = text.find("\nendmodule", start)
    if end < 0:
        fail(f"module {MODULE} has no end")
    body = text[start:end]
    for name in (NAME, NET):
        if re.search(r"\b" + re.escape(name) + r"\b", body):
            fail(f"{name} is already in module {MODULE}")

    old_next, d_start, d_end = d_input(body, TURN)
    write1, _, _ = d_input(body, WRITE)
    if old_next == write1:
        fail(f"{TURN} and {WRITE} share their D net {old_next}")

    # The turn register takes the new net; the new cell goes after the
    # module's declarations, ahead of its first instance.
    body = body[:d_start] + NET + body[d_end:]
    first = re.search(r"\n\s*sg13g2_\w+\s+\S+\s*\(", body)
    if first is None:
        fail(f"module {MODULE} has no cell")
    cell = (f"\n  wire {NET};\n  {CELL} {NAME} (\n    .A({write1}),\n    .B_N({old_next}),\n"
            f"    .Y({NET})\n  );")
    body = body[:first.start()] + cell + body[first.start():]
    open(args.out, "w").write(text[:start] + body + text[end:])
    print(f"turn_change: {MODULE}.{NAME} {CELL} A={write1} B_N={old_next} Y={NET} -> {TURN}/D")


if __name__ == "__main__":
    main()
