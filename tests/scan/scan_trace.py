#!/usr/bin/env python3
# ============================================================================
# scan_trace.py : scan chain trace of a gate netlist
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------
BUFFER_CELLS   = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_CELLS = re.compile(r"^sg13g2_inv_")
SCAN_IN_PIN    = "SCD"
SCAN_EN_PIN    = "SCE"
FLOP_OUTPUTS   = {"Q": 0, "Q_N": 1}
TIE_CELLS      = re.compile(r"^sg13g2_tie(lo|hi)$")
SPARE_NAME     = re.compile(r"^\\?spare_")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};,.:=#]")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(toks):
    start = 0
    for index, tok in enumerate(toks):
        if tok == ";":
            yield toks[start:index]
            start = index + 1


def read_range(toks, pos):
    while pos < len(toks) and toks[pos] in ("wire", "reg", "logic", "signed"):
        pos += 1
    if pos < len(toks) and toks[pos] == "[":
        end = toks.index("]", pos)
        if end == pos + 4 and toks[pos + 1].isdigit() and toks[pos + 3].isdigit():
            return (int(toks[pos + 1]), int(toks[pos + 3])), end + 1
        return None, end + 1
    return None, pos


def expand(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# List of the spares that a metal change put to use
# ----------------------------------------------------------------------------
def read_used(path):
    spares = set()
    chains = {}
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("scan trace: FAIL, cannot read %s: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "spare" and len(words) >= 4 and all(re.match(r"^[^=]+=[^=]+$", word) for word in words[3:]):
            if words[1] in spares:
                problems.append("line %d lists %s twice" % (number, words[1]))
            spares.add(words[1])
        elif kind == "revision" and len(words) == 4:
            pass
        elif kind == "chain" and len(words) == 5 and words[1].isdigit():
            if words[3] in chains:
                problems.append("line %d joins %s a second time" % (number, words[3]))
            chains[words[3]] = (int(words[1]), words[2], words[4])
        else:
            problems.append("line %d not understood: %s" % (number, line.strip()))
    if not any(line.split("#", 1)[0].split() for line in lines):
        problems.append("no spare, revision or chain line")
    for name in sorted(chains):
        if name not in spares:
            problems.append("chain line for %s, which has no spare line" % name)
    if problems:
        for problem in problems:
            print("%s: %s" % (path, problem))
        sys.exit("scan trace: FAIL, %d faults in the list %s" % (len(problems), path))
    return chains


def read_lengths(text, chain_count):
    try:
        lengths = [int(word) for word in text.split(",")]
    except ValueError:
        sys.exit("scan trace: FAIL, --lengths %s is not a list of whole numbers" % text)
    if len(lengths) != chain_count:
        sys.exit("scan trace: FAIL, --lengths gives %d chains, the netlist has %d" % (len(lengths), chain_count))
    return lengths


# ----------------------------------------------------------------------------
# Cell pin directions from the kit models
# ----------------------------------------------------------------------------
def read_models(paths):
    pins = {}
    for path in paths:
        module = None
        for stmt in statements(tokens(path)):
            heads = [pos for pos, tok in enumerate(stmt) if tok in ("module", "macromodule", "primitive")]
            if heads:
                module = stmt[heads[0] + 1]
                pins[module] = {}
            elif module and stmt and stmt[0] in ("input", "output", "inout"):
                width, pos = read_range(stmt, 1)
                for name in stmt[pos:]:
                    if name != ",":
                        pins[module][name] = stmt[0]
    return pins


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.insts = {}
        self.assigns = []

    def bits(self, expr):
        out = []
        pos = 0
        while pos < len(expr):
            tok = expr[pos]
            if tok in ("{", "}", ","):
                pos += 1
                continue
            if tok[0].isdigit() or tok[0] == "'":
                out.append("const:" + tok)
                pos += 1
                continue
            name = tok.rstrip()
            pos += 1
            if pos < len(expr) and expr[pos] == "[":
                if expr[pos + 2] == ":":
                    out.extend(expand(name, (int(expr[pos + 1]), int(expr[pos + 3]))))
                    pos += 5
                else:
                    out.append("%s[%s]" % (name, expr[pos + 1]))
                    pos += 3
            else:
                out.extend(expand(name, self.widths.get(name)))
        return out


def read_netlist(path, models):
    net = Netlist()
    modules = 0
    for stmt in statements(tokens(path)):
        while stmt and stmt[0] == "endmodule":
            stmt = stmt[1:]
        if not stmt:
            continue
        head = stmt[0]
        if head in ("module", "macromodule"):
            modules += 1
            if modules > 1:
                sys.exit("scan trace: %s holds more than one module, a flat netlist is needed" % path)
            continue
        if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            width, pos = read_range(stmt, 1)
            for name in stmt[pos:]:
                if name == ",":
                    continue
                net.widths[name] = width
                if head != "wire":
                    for bit in expand(name, width):
                        net.ports[bit] = head
            continue
        if head == "assign":
            equal = stmt.index("=")
            lhs = net.bits(stmt[1:equal])
            rhs = net.bits(stmt[equal + 1:])
            net.assigns.extend(zip(lhs, rhs))
            continue
        cell = head
        if cell not in models:
            sys.exit("scan trace: no model for cell %s" % cell)
        pos = 1
        if stmt[pos] == "#":
            depth = 0
            while True:
                pos += 1
                depth += {"(": 1, ")": -1}.get(stmt[pos], 0)
                if depth == 0:
                    break
            pos += 1
        name = stmt[pos]
        pins = {}
        pos += 2
        while pos < len(stmt) and stmt[pos] == ".":
            pin = stmt[pos + 1]
            depth = 0
            end = pos + 2
            while True:
                depth += {"(": 1, ")": -1}.get(stmt[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[pin] = net.bits(stmt[pos + 3:end])
            pos = end + 2
        net.insts[name] = (cell, pins)
    return net


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
def connectivity(net, models):
    loads = {}
    driver = {}
    for name, (cell, pins) in net.insts.items():
        for pin, bits in pins.items():
            direction = models[cell].get(pin)
            if direction is None:
                sys.exit("scan trace: cell %s has no pin %s (%s)" % (cell, pin, name))
            for bit in bits:
                if direction == "output":
                    driver[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))
    for lhs, rhs in net.assigns:
        loads.setdefault(rhs, []).append(("assign", lhs))
        driver[lhs] = ("assign", rhs)
    return loads, driver


def transparent(cell):
    if BUFFER_CELLS.match(cell):
        return 0
    if INVERTER_CELLS.match(cell):
        return 1
    return None


def single_output(net, models, name):
    cell, pins = net.insts[name]
    outputs = [bits for pin, bits in pins.items() if models[cell][pin] == "output"]
    inputs = [bits for pin, bits in pins.items() if models[cell][pin] == "input"]
    return inputs[0][0], outputs[0][0]


def successors(starts, net, models, loads, scan_flops, spare_flops=()):
    found = []
    stack = list(starts)
    seen = set()
    while stack:
        bit, parity = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if net.ports.get(bit) == "output" and bit.startswith("scan_out["):
            found.append(("port", bit, parity))
        for name, pin in loads.get(bit, []):
            if name == "assign":
                stack.append((pin, parity))
                continue
            cell = net.insts[name][0]
            if name in scan_flops and pin == SCAN_IN_PIN:
                found.append(("flop", name, parity))
                continue
            if name in spare_flops and pin == SCAN_IN_PIN:
                found.append(("spare", name, parity))
                continue
            inversion = transparent(cell)
            if inversion is not None:
                stack.append((single_output(net, models, name)[1], parity ^ inversion))
    return found


def flop_starts(net, name, parity):
    pins = net.insts[name][1]
    return [(pins[pin][0], parity ^ inversion) for pin, inversion in FLOP_OUTPUTS.items() if pin in pins]


def source_of(bit, net, models, driver):
    parity = 0
    for _ in range(256):
        if net.ports.get(bit) == "input":
            return bit, parity
        if bit.startswith("const:"):
            return bit[6:], parity
        if bit not in driver:
            return "undriven", parity
        name, pin = driver[bit]
        if name == "assign":
            bit = pin
            continue
        inversion = transparent(net.insts[name][0])
        if inversion is None:
            return name, parity
        parity ^= inversion
        bit = single_output(net, models, name)[0]
    return "loop", parity


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def hier_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else name + " "


def write_include(path, chains):
    with open(path, "w") as out:
        out.write("// chain map written by scan_trace.py\n")
        out.write("localparam int CHAINS = %d;\n" % len(chains))
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n"
                  % ", ".join(str(len(chain["flops"])) for chain in chains))
        out.write("localparam bit CHAIN_INVERT [CHAINS] = '{%s};\n"
                  % ", ".join(str(chain["parity"]) for chain in chains))
        out.write("\ntask automatic check_cells();\n")
        for index, chain in enumerate(chains):
            for position, (name, parity) in enumerate(chain["flops"], 1):
                out.write("    check_cell(%d, %d, %d, dut.%s.Q);\n" % (index, position, parity, hier_name(name)))
        out.write("endtask\n")


def write_report(path, chains, scan_count, plain, spares, used, errors):
    with open(path, "w") as out:
        out.write("%-6s %7s %7s  %-50s %s\n" % ("chain", "length", "invert", "first", "last"))
        for index, chain in enumerate(chains):
            flops = chain["flops"]
            out.write("%-6d %7d %7d  %-50s %s\n" % (
                index, len(flops), chain["parity"],
                flops[0][0].lstrip("\\") if flops else "-", flops[-1][0].lstrip("\\") if flops else "-"))
        out.write("\nscan flops %d, on chains %d, plain flops %d, spare flops %d\n"
                  % (scan_count, sum(len(chain["flops"]) for chain in chains), len(plain), len(spares)))
        for name in sorted(plain):
            out.write("plain %s\n" % name.lstrip("\\"))
        for name in sorted(spares):
            out.write("spare %s %s\n" % (name.lstrip("\\"), spares[name]))
        for line in used:
            out.write("used %s\n" % line)
        for line in errors:
            out.write("ERROR %s\n" % line)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--used", help="list of the spares that a metal change put to use")
    parser.add_argument("--lengths", help="expected length of each chain, comma separated")
    args = parser.parse_args()

    models = read_models(args.models)
    net = read_netlist(args.netlist, models)
    loads, driver = connectivity(net, models)

    # Spare flip-flops have scan pins but belong to no chain.
    with_scan = {name for name, (cell, pins) in net.insts.items()
                 if SCAN_IN_PIN in models[cell] and SCAN_EN_PIN in models[cell]}
    spare_flops = {name for name in with_scan if SPARE_NAME.match(name)}
    errors = []

    # Listed spare flops join the scan set
    joined = {}
    if args.used:
        by_plain = {name.lstrip("\\"): name for name in spare_flops}
        for name, place in sorted(read_used(args.used).items()):
            if name not in by_plain:
                errors.append("listed spare flop %s is no spare flip-flop of the netlist" % name)
                continue
            joined[by_plain[name]] = place
        spare_flops -= set(joined)
    scan_flops = with_scan - spare_flops
    plain = {name for name, (cell, pins) in net.insts.items()
             if name not in with_scan and "CLK" in models[cell]
             and any(pin in models[cell] for pin in FLOP_OUTPUTS) and "GCLK" not in models[cell]}
    chain_count = len([bit for bit in net.ports if bit.startswith("scan_in[")])
    if chain_count == 0:
        errors.append("no scan_in port")

    # Chains from scan_in to scan_out
    owner = {}
    chains = []
    for index in range(chain_count):
        flops = []
        starts = [("scan_in[%d]" % index, 0)]
        parity = 0
        while True:
            found = successors(starts, net, models, loads, scan_flops, spare_flops)
            where = flops[-1][0] if flops else "scan_in[%d]" % index
            if not found:
                errors.append("chain %d broken after %s (position %d)" % (index, where, len(flops)))
                break
            if len(found) > 1:
                errors.append("chain %d forks after %s into %s" % (index, where, ", ".join(item[1] for item in found)))
                break
            kind, name, parity = found[0]
            if kind == "spare":
                errors.append("chain %d reaches spare flop %s after %s" % (index, name.lstrip("\\"), where))
                break
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    errors.append("chain %d ends at %s" % (index, name))
                break
            if name in owner:
                errors.append("chain %d reaches %s, already on chain %d" % (index, name, owner[name]))
                break
            owner[name] = index
            flops.append((name, parity))
            starts = flop_starts(net, name, parity)
        chains.append({"flops": flops, "parity": parity})

    # Listed spare flops between their listed neighbours
    used = []
    for name, (index, previous, following) in sorted(joined.items()):
        label = name.lstrip("\\")
        if name not in owner:
            errors.append("listed spare flop %s is on no chain" % label)
            continue
        if owner[name] != index:
            errors.append("listed spare flop %s is on chain %d, listed on chain %d" % (label, owner[name], index))
            continue
        flops = [flop.lstrip("\\") for flop, _ in chains[index]["flops"]]
        position = flops.index(label)
        before = flops[position - 1] if position > 0 else "scan_in[%d]" % index
        after = flops[position + 1] if position + 1 < len(flops) else "scan_out[%d]" % index
        if (before, after) != (previous, following):
            errors.append("listed spare flop %s on chain %d follows %s and precedes %s, listed between %s and %s"
                          % (label, index, before, after, previous, following))
            continue
        used.append("%s chain %d position %d between %s and %s" % (label, index, position + 1, before, after))

    # Chain lengths against the expected ones
    if args.lengths:
        for index, length in enumerate(read_lengths(args.lengths, chain_count)):
            if len(chains[index]["flops"]) != length:
                errors.append("chain %d length %d, expected %d" % (index, len(chains[index]["flops"]), length))

    # Every scan flop on a chain
    missing = sorted(scan_flops - set(owner))
    if missing:
        errors.append("%d scan flops on no chain, first %s" % (len(missing), missing[0]))

    # Shift enable from the scan_en port
    wrong_enable = 0
    for name in sorted(scan_flops):
        source, parity = source_of(net.insts[name][1][SCAN_EN_PIN][0], net, models, driver)
        if source != "scan_en" or parity:
            if wrong_enable == 0:
                errors.append("%s takes its shift enable from %s" % (name, source if not parity else "~" + source))
            wrong_enable += 1
    if wrong_enable > 1:
        errors.append("%d scan flops in all take no plain scan_en" % wrong_enable)

    # Spare flops: scan input and shift enable on tie cells, outputs on no chain
    spares = {}
    for name in sorted(spare_flops):
        pins = net.insts[name][1]
        ties = []
        for pin in (SCAN_IN_PIN, SCAN_EN_PIN):
            if pin not in pins:
                errors.append("spare flop %s has no %s connection" % (name.lstrip("\\"), pin))
                continue
            source, parity = source_of(pins[pin][0], net, models, driver)
            tied = source in net.insts and TIE_CELLS.match(net.insts[source][0])
            if not tied:
                errors.append("spare flop %s takes its %s from %s, not from a tie cell"
                              % (name.lstrip("\\"), pin, source.lstrip("\\") if not parity else "~" + source.lstrip("\\")))
                continue
            level = (net.insts[source][0] == "sg13g2_tiehi") ^ parity
            ties.append("%s=%d" % (pin, level))
        outputs = [(pins[pin][0], inversion) for pin, inversion in FLOP_OUTPUTS.items() if pins.get(pin)]
        reached = successors(outputs, net, models, loads, scan_flops, spare_flops)
        for kind, other, _ in reached:
            errors.append("spare flop %s drives the scan %s %s"
                          % (name.lstrip("\\"), "output" if kind == "port" else "input of", other.lstrip("\\")))
        spares[name] = " ".join(ties)

    write_report(args.report, chains, len(scan_flops), plain, spares, used, errors)
    write_include(args.include, chains)
    print(open(args.report).read(), end="")
    if errors:
        print("scan trace: FAIL, %d errors" % len(errors))
        return 1
    listed = " (%d listed spare flops among them)" % len(joined) if args.used else ""
    lengths = "; lengths as expected" if args.lengths else ""
    print("scan trace: %d chains, %d scan flops%s, all on exactly one chain; %d spare flops on none, scan pins tied%s"
          % (chain_count, len(scan_flops), listed, len(spare_flops), lengths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
