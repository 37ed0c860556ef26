#!/usr/bin/env python3
# ============================================================================
# cone_check.py : logic of the decodes taken by the monitor change
# ============================================================================

import argparse
import itertools
import re
import sys

# ----------------------------------------------------------------------------
# Expected functions, over the register file's address phase registers
# ----------------------------------------------------------------------------
# word is word_q, write is write_q, file_write is file_write_q, strobe0 is
# strobe_q[0]; sync0, seen0 and so on are the monitor toggle synchronizers'
# outputs and their copies in the crossing unit.
EXPECTED = {
    "select4":        (["word"], lambda v: v["word"] == 4),
    "select5":        (["word"], lambda v: v["word"] == 5),
    "clear_lane0":    (["word", "write", "strobe0"], lambda v: v["write"] and v["word"] == 4 and v["strobe0"]),
    "enable_lane0_n": (["word", "file_write", "strobe0"],
                       lambda v: not (v["file_write"] and v["word"] == 5 and v["strobe0"])),
    "load0_n":        (["sync0", "seen0"], lambda v: v["sync0"] == v["seen0"]),
    "load1_n":        (["sync1", "seen1"], lambda v: v["sync1"] == v["seen1"]),
}

REGISTERS = [
    (re.compile(r"^u_ahb/word_q\[(\d)\]\$_"), "word"),
    (re.compile(r"^u_ahb/file_write_q\$_"), "file_write"),
    (re.compile(r"^u_ahb/write_q\$_"), "write"),
    (re.compile(r"^u_ahb/strobe_q\[0\]\$_"), "strobe0"),
    (re.compile(r"^u_cdc/u_sync_mon([01])/sync_q\$_"), "sync"),
    (re.compile(r"^u_cdc/mon([01])_seen\$_"), "seen"),
]


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
        if match and cell and pin:
            functions[(cell, pin)] = match.group(1)
    return functions


def evaluate(text, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError("unbalanced function " + text)
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = value != product()
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = xor() or value
        return value

    result = expression()
    if position[0] != len(tokens):
        raise ValueError("unparsed function " + text)
    return result


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True)
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    roots = {}
    gates = {}
    sources = {}
    for line in open(args.cones):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "root":
            roots[fields[1]] = fields[2]
        elif fields[0] == "gate":
            gates[fields[1]] = (fields[2], dict(pin.split("=", 1) for pin in fields[3:]))
        elif fields[0] == "source":
            sources[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "port":
            sources[fields[1]] = ("port " + fields[1], None)
        else:
            sys.exit("cone check: FAIL unparsed line: " + line.strip())

    def variable(instance, pin):
        name = instance.replace("\\", "")
        for pattern, key in REGISTERS:
            match = pattern.match(name)
            if match:
                suffix = match.group(1) if pattern.groups else ""
                return key + suffix, pin == "Q_N"
        return None, None

    failures = []
    for role, net in roots.items():
        support = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in sources:
                key, _ = variable(*sources[current]) if sources[current][1] else (None, None)
                if key is None:
                    failures.append("%s: cone of %s reaches %s" % (role, net, sources[current][0]))
                support.add(current)
            elif current in gates:
                stack.extend(gates[current][1].values())
            else:
                failures.append("%s: net %s has no driver in the cone file" % (role, current))
        if failures:
            continue

        expected_keys, expected = EXPECTED[role]
        keys = {variable(*sources[name])[0] for name in support}
        keys |= {"word%d" % bit for bit in range(10)} if "word" in expected_keys else set()
        keys |= set(expected_keys) - {"word"}
        keys = sorted(keys)

        def value_of(name, assignment):
            if name in sources:
                key, inverted = variable(*sources[name])
                return assignment[key] != inverted
            cell, pins = gates[name]
            text = functions.get((cell, "Y"), functions.get((cell, "X")))
            if text is None:
                raise ValueError("no function of " + cell)
            return evaluate(text, {pin: value_of(driver, assignment) for pin, driver in pins.items()})

        wrong = 0
        cases = 0
        for bits in itertools.product([False, True], repeat=len(keys)):
            assignment = dict(zip(keys, bits))
            context = dict(assignment)
            context["word"] = sum(1 << int(key[4:]) for key in keys if key.startswith("word") and assignment[key])
            cases += 1
            if value_of(net, assignment) != bool(expected(context)):
                wrong += 1
        if wrong:
            failures.append("%s: %s differs in %d of %d cases" % (role, net, wrong, cases))

    missing = sorted(set(EXPECTED) - set(roots))
    if missing:
        failures.append("no cone for " + ", ".join(missing))
    if failures:
        print("cone check: FAIL")
        for failure in failures:
            print("  " + failure)
        sys.exit(1)
    print("cone check: PASS (%s)" % ", ".join("%s=%s" % (role, roots[role]) for role in sorted(roots)))


if __name__ == "__main__":
    main()
