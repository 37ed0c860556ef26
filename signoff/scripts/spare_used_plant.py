#!/usr/bin/env python3
# ============================================================================
# spare_used_plant.py : deliberate test bug, a metal change not as listed
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def fail(text):
    sys.exit(f"spare_used_plant: {text}")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# DEF: connections of the NETS section
# ----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.text = open(path).read()
        start = self.text.find("\nNETS ")
        end = self.text.find("\nEND NETS", start)
        if start < 0 or end < 0:
            fail(f"{path} has no NETS section")
        self.head, self.nets, self.tail = self.text[:start], self.text[start:end], self.text[end:]

    def net_of(self, instance, pin):
        pattern = re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(def_name(instance)), re.escape(pin)))
        found = list(pattern.finditer(self.nets))
        if len(found) > 1:
            fail(f"{instance} {pin} is on {len(found)} nets of the DEF")
        if not found:
            return None
        starts = list(re.finditer(r"\n\s*- (\S+)", self.nets[:found[0].start()]))
        return starts[-1].group(1).replace("\\", "")

    def remove(self, instance, pin):
        pattern = r"\(\s*%s\s+%s\s*\)\s?" % (re.escape(def_name(instance)), re.escape(pin))
        self.nets, count = re.subn(pattern, "", self.nets)
        if count != 1:
            fail(f"{instance} {pin} is on {count} nets of the DEF")

    def add(self, net, instance, pin):
        pattern = r"(\n\s*- %s )" % re.escape(def_name(net))
        self.nets, count = re.subn(pattern, lambda match: match.group(1) + f"( {def_name(instance)} {pin} ) ",
                                   self.nets, count=1)
        if count != 1:
            fail(f"no net {net} in the DEF")

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.head + self.nets + self.tail)


# ----------------------------------------------------------------------------
# Verilog netlist: pin connections of one instance at a time
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.edits = {}

    def find(self, instance):
        for match in INSTANCE.finditer(self.text):
            if match.group(3).strip().lstrip("\\") == instance:
                return match
        fail(f"no instance {instance} in the netlist")

    def pins(self, instance):
        match = self.find(instance)
        if match.start(4) in self.edits:
            return dict(self.edits[match.start(4)][1])
        return dict(PIN.findall(match.group(4)))

    def set_pins(self, instance, pins):
        match = self.find(instance)
        self.edits[match.start(4)] = (match.end(4), pins)

    def write(self, path):
        pieces = []
        last = 0
        for start in sorted(self.edits):
            end, pins = self.edits[start]
            pieces.append(self.text[last:start])
            pieces.append(",\n    ".join(f".{pin}({net})" for pin, net in pins.items()))
            last = end
        pieces.append(self.text[last:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def first_line(path, kind):
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words and words[0] == kind:
            return words
    fail(f"{path} has no {kind} line")


def undo_revision(layout, netlist, words):
    _, tie, partner, net = words
    output = [pin for pin in netlist.pins(partner) if pin.startswith("L_")]
    tie_pin = {"L_LO": "L_HI", "L_HI": "L_LO"}.get(output[0] if output else "")
    if len(output) != 1 or layout.net_of(partner, output[0]) != net:
        fail(f"{partner} does not drive {net} as listed")
    layout.remove(partner, output[0])
    layout.add(net, tie, tie_pin)
    pins = netlist.pins(partner)
    connection = pins.pop(output[0])
    netlist.set_pins(partner, pins)
    netlist.set_pins(tie, {**netlist.pins(tie), tie_pin: connection})
    print(f"spare_used_plant: {net} back on {tie} {tie_pin}, {partner} on no net")


# The first two pins of the spare line with different nets swap places.
def swap_pins(layout, netlist, words):
    spare = words[1]
    listed = [word.split("=") for word in words[3:]]
    listed = [(pin, net) for pin, net in listed if net != "-"]
    pair = next(((first, second) for index, first in enumerate(listed) for second in listed[index + 1:]
                 if first[1] != second[1]), None)
    if pair is None:
        fail(f"{spare} has no two listed pins on different nets")
    (first_pin, first_net), (second_pin, second_net) = pair
    if layout.net_of(spare, first_pin) != first_net or layout.net_of(spare, second_pin) != second_net:
        fail(f"{spare} is not connected as listed in the DEF")
    layout.remove(spare, first_pin)
    layout.remove(spare, second_pin)
    layout.add(second_net, spare, first_pin)
    layout.add(first_net, spare, second_pin)
    pins = netlist.pins(spare)
    pins[first_pin], pins[second_pin] = pins[second_pin], pins[first_pin]
    netlist.set_pins(spare, pins)
    print(f"spare_used_plant: {spare} {first_pin} now on {second_net}, {second_pin} on {first_net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--fault", choices=("revision", "wiring"), required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-netlist", required=True)
    args = parser.parse_args()

    layout = Def(args.def_path)
    netlist = Netlist(args.netlist)
    if args.fault == "revision":
        undo_revision(layout, netlist, first_line(args.used, "revision"))
    else:
        swap_pins(layout, netlist, first_line(args.used, "spare"))
    layout.write(args.out_def)
    netlist.write(args.out_netlist)


if __name__ == "__main__":
    main()
