#!/usr/bin/env python3
# ============================================================================
# spef_via.py : deliberate test bug, resistive via in extracted parasitics
# ============================================================================

# The resistor goes between the pin and the wires of its net, as a nearly
# open via would, and the wires keep their own parasitics.

import argparse
import os
import sys


def fail(message):
    sys.exit(f"spef_via: {message}")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--driver", nargs=2, action="append", default=[], metavar=("NET", "OHMS"))
    parser.add_argument("--load", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "OHMS"))
    args = parser.parse_args()

    with open(args.spef) as handle:
        lines = handle.readlines()

    # Name map
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = plain(words[1])

    def expand(node):
        code, _, pin = node.partition(":")
        return names.get(code, plain(code)) + (":" + pin if pin else "")

    drivers = {net: float(ohms) for net, ohms in args.driver}
    loads = {f"{inst}:{pin}": float(ohms) for inst, pin, ohms in args.load}
    done = dict.fromkeys(list(drivers) + list(loads), 0)

    out = []
    index = 0
    while index < len(lines):
        if not lines[index].startswith("*D_NET"):
            out.append(lines[index])
            index += 1
            continue
        end = index
        while not lines[end].startswith("*END"):
            end += 1
        block = lines[index:end + 1]
        index = end + 1
        net_code = block[0].split()[1]
        net = expand(net_code)

        # Pin that takes the via
        anchor = None
        ohms = None
        key = None
        for entry in block:
            parts = entry.split()
            if parts[:1] not in (["*P"], ["*I"]):
                continue
            node, direction = parts[1], parts[2]
            driving = direction in (("I", "B") if parts[0] == "*P" else ("O", "B"))
            if driving and net in drivers:
                anchor, ohms, key = node, drivers[net], net
                break
            if not driving and expand(node) in loads:
                anchor, ohms, key = node, loads[expand(node)], expand(node)
                break
        if anchor is None:
            out.extend(block)
            continue

        via_node = f"{net_code}:90001"
        section = None
        count = 0
        for entry in block:
            parts = entry.split()
            if parts[:1] in (["*CONN"], ["*CAP"], ["*RES"], ["*END"]):
                section = parts[0]
                if section == "*END":
                    out.append(f"{count + 1} {anchor} {via_node} {ohms:g}\n")
            elif section == "*RES" and len(parts) == 4:
                count += 1
                parts[1:3] = [via_node if node == anchor else node for node in parts[1:3]]
                entry = " ".join(parts) + "\n"
            out.append(entry)
        if count == 0:
            fail(f"net {net} has no resistor in {args.spef}")
        done[key] += 1
        print(f"spef_via: {key} on net {net} through {ohms:g} ohm")

    missing = [name for name, count in done.items() if count != 1]
    if missing or not done:
        fail(f"{', '.join(missing) or 'nothing'} not found once in {args.spef}")

    temporary = args.spef + ".fault"
    with open(temporary, "w") as handle:
        handle.writelines(out)
    os.replace(temporary, args.spef)


if __name__ == "__main__":
    main()
