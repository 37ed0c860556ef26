#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routed changed nets spliced into a DEF
# ============================================================================

import argparse
import re
import sys


def net_statements(path):
    """Text of every statement in the NETS section, by net name, and the
    lines around the section"""
    head, body, tail = [], [], []
    part = head
    for line in open(path):
        if part is head and re.match(r"^NETS \d+ ;", line):
            head.append(line)
            part = body
            continue
        if part is body and line.startswith("END NETS"):
            part = tail
        part.append(line)

    statements = {}
    order = []
    current = []
    for line in body:
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            match = re.match(r"^\s*-\s+(\S+)", current[0])
            if not match:
                sys.exit("def splice: FAIL unparsed statement in %s: %s" % (path, current[0].strip()))
            statements[match.group(1)] = "".join(current)
            order.append(match.group(1))
            current = []
    if current:
        sys.exit("def splice: FAIL unterminated statement in %s" % path)
    return head, order, statements, tail


def connections(statement):
    """Pins of a net statement, ahead of its first option"""
    text = statement.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    head, order, patched, tail = net_statements(args.patched)
    _, _, routed, _ = net_statements(args.routed)

    # Net names in DEF escape brackets as the database does.
    failures = []
    spliced = 0
    for name in names:
        if name not in patched or name not in routed:
            failures.append("%s is missing from the %s DEF" % (name, "patched" if name not in patched else "routed"))
            continue
        if connections(patched[name]) != connections(routed[name]):
            failures.append("%s has other pins in the routed DEF" % name)
            continue
        if "ROUTED" in patched[name]:
            failures.append("%s still has wiring in the patched DEF" % name)
            continue
        patched[name] = routed[name]
        spliced += 1
    if failures:
        print("def splice: FAIL")
        for failure in failures:
            print("  " + failure)
        sys.exit(1)

    with open(args.out, "w") as out:
        out.writelines(head)
        for name in order:
            out.write(patched[name])
        out.writelines(tail)
    print("def splice: PASS (%d nets spliced into %d)" % (spliced, len(order)))


if __name__ == "__main__":
    main()
