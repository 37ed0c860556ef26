#!/usr/bin/env python3
# ============================================================================
# clock_wiring.py : routed clock nets of two DEFs compared
# ============================================================================

import argparse
import os
import sys
import time
from collections import Counter

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# Net attributes of one value, compared as they stand
PLAIN_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"}


class WiringError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Wiring statements to segments, vias and patches
# ----------------------------------------------------------------------------
def point_value(token, previous, what):
    if token == "*":
        if previous is None:
            raise WiringError(f"'*' in the first point of a statement ({what})")
        return previous
    try:
        return int(token)
    except ValueError:
        raise WiringError(f"'{token}' is no coordinate ({what})")


def read_statement(tokens, status, net):
    """One statement from its layer to the next NEW, + or ; as a list of elements"""
    elements = []
    layer = tokens[0]
    flags = []
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[index] == "TAPER":
            flags.append("TAPER")
            index += 1
        else:
            flags.append(" ".join(tokens[index:index + 2]))
            index += 2
    flags = " ".join(flags)

    current = None
    mask = ""
    while index < len(tokens):
        token = tokens[index]
        if token == "MASK":
            mask = "MASK " + tokens[index + 1]
            index += 2
            continue

        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise WiringError(f"{net}: point ( {' '.join(values)} )")
            x = point_value(values[0], current and current[0], net)
            y = point_value(values[1], current and current[1], net)
            point = (x, y, values[2] if len(values) == 3 else "")
            if current is not None:
                ends = sorted([current, point])
                elements.append(("segment", status, layer, flags, mask, ends[0], ends[1]))
            current = point
            index = end + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or current is None:
                raise WiringError(f"{net}: RECT without a point or four offsets")
            offsets = tuple(int(value) for value in tokens[index + 2:index + 6])
            elements.append(("rect", status, layer, flags, mask, current, offsets))
            index += 7
        elif token == "VIRTUAL":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")" or current is None:
                raise WiringError(f"{net}: VIRTUAL without a point")
            x = point_value(tokens[index + 2], current[0], net)
            y = point_value(tokens[index + 3], current[1], net)
            target = (x, y, "")
            elements.append(("virtual", status, layer, flags, mask, current, target))
            current = target
            index += 5
        else:
            if current is None:
                raise WiringError(f"{net}: via {token} ahead of any point")
            orient = ""
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                orient = tokens[index + 1]
            elements.append(("via", status, layer, flags, mask, current, token + (" " + orient if orient else "")))
            # A path that goes on after a via is on another layer, named here
            # by the via so that both DEFs label it alike.
            layer = f"{tokens[0]}>{token}"
            index += 2 if orient else 1
        mask = ""

    if not elements:
        if current is None:
            raise WiringError(f"{net}: statement on {layer} without a point")
        elements.append(("point", status, layer, flags, mask, current, ""))
    return elements


def read_net(tokens):
    """Tokens of a net statement, from its name to before ';'"""
    name = tokens[0]
    pins = set()
    index = 1
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connection = tokens[index + 1:end]
        if len(connection) < 2:
            raise WiringError(f"{name}: connection ( {' '.join(connection)} )")
        pins.add((connection[0], connection[1]))
        index = end + 1

    attributes = []
    elements = Counter()
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise WiringError(f"{name}: cannot read '{' '.join(tokens[index:index + 4])}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLAIN_ATTRIBUTES:
            attributes.append(f"{keyword} {tokens[index]}")
            index += 1
        elif keyword in WIRING:
            end = index
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            statement = []
            for token in tokens[index:end] + ["NEW"]:
                if token == "NEW":
                    if not statement:
                        raise WiringError(f"{name}: empty wiring statement")
                    elements.update(read_statement(statement, keyword, name))
                    statement = []
                else:
                    statement.append(token)
            index = end
        else:
            raise WiringError(f"{name}: attribute + {keyword} is not read by this script")
    return {"pins": pins, "attributes": sorted(attributes), "elements": elements}


# ----------------------------------------------------------------------------
# NETS section of a DEF
# ----------------------------------------------------------------------------
def read_clock_nets(path):
    units = None
    nets = {}
    declared = None
    count = 0
    statement = []
    in_nets = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not in_nets:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "NETS":
                    declared = int(words[1])
                    in_nets = True
                continue

            if words[0] == "END" and words[1:2] == ["NETS"]:
                if statement:
                    raise WiringError(f"{path}:{number}: END NETS inside a statement")
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise WiringError(f"{path}:{number}: net statement does not start with '-'")
            count += 1
            body = statement[1:-1]
            is_clock = "CLOCK" in body and any(body[i] == "+" and body[i + 1] == "USE" and body[i + 2] == "CLOCK"
                                               for i in range(len(body) - 2))
            if is_clock:
                if any('"' in word for word in body):
                    raise WiringError(f"{path}:{number}: quoted text in clock net {body[0]}")
                try:
                    nets[body[0]] = read_net(body)
                except (IndexError, ValueError) as error:
                    raise WiringError(f"{path}:{number}: clock net {body[0]} cannot be read ({error})")
            statement = []
        else:
            raise WiringError(f"{path}: no complete NETS section")

    if units is None:
        raise WiringError(f"{path}: no UNITS DISTANCE MICRONS statement")
    if declared != count:
        raise WiringError(f"{path}: NETS declares {declared}, the section holds {count}")
    return units, nets


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def wire_length(elements, units):
    total = 0
    for element, number in elements.items():
        if element[0] == "segment":
            first, second = element[5], element[6]
            total += number * (abs(first[0] - second[0]) + abs(first[1] - second[1]))
    return total / units


def show(element):
    kind, status, layer, flags, mask = element[:5]
    words = [f"{kind:<8}", status, layer] + [word for word in (flags, mask) if word]
    for item in element[5:]:
        if isinstance(item, tuple):
            words.append("( " + " ".join(str(value) for value in item if value != "") + " )")
        elif item:
            words.append(str(item))
    return " ".join(words)


def differences(old, new, units):
    lines = []
    for pin in sorted(new["pins"] - old["pins"]):
        lines.append(f"    pin added      {pin[0]} {pin[1]}")
    for pin in sorted(old["pins"] - new["pins"]):
        lines.append(f"    pin removed    {pin[0]} {pin[1]}")
    if old["attributes"] != new["attributes"]:
        lines.append(f"    attributes     {' '.join(old['attributes'])} -> {' '.join(new['attributes'])}")
    removed = old["elements"] - new["elements"]
    added = new["elements"] - old["elements"]
    for element in sorted(removed):
        lines.append(f"    removed {removed[element]}x {show(element)}")
    for element in sorted(added):
        lines.append(f"    added   {added[element]}x {show(element)}")
    if not lines:
        return lines, ""
    summary = (f"{len(new['pins'] - old['pins'])} pins added, {len(old['pins'] - new['pins'])} removed, "
               f"{sum(removed.values())} wiring elements removed, {sum(added.values())} added, "
               f"wire length {wire_length(old['elements'], units):.3f} um before, "
               f"{wire_length(new['elements'], units):.3f} um after")
    return [f"    {summary}"] + lines, summary


def read_list(path):
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 1:
                raise WiringError(f"{path}:{number}: expected one net name, found '{line.strip()}'")
            names.add(plain(words[0]))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the released layout")
    parser.add_argument("--changed", required=True, help="DEF of the changed layout")
    parser.add_argument("--allow", help="clock nets that the change may reroute, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.time()

    for path in (args.base, args.changed, args.allow):
        if path and not os.path.isfile(path):
            print(f"clock wiring: FAIL no file {path}")
            return 1
    try:
        allowed = read_list(args.allow) if args.allow else set()
        units, base = read_clock_nets(args.base)
        changed_units, changed = read_clock_nets(args.changed)
    except WiringError as error:
        print(f"clock wiring: FAIL {error}")
        return 1
    if units != changed_units:
        print(f"clock wiring: FAIL the DEFs have {units} and {changed_units} units per micron")
        return 1

    by_plain = {}
    for name in set(base) | set(changed):
        by_plain.setdefault(plain(name), set()).add(name)
    clashes = [names for names in by_plain.values() if len(names) > 1]
    if clashes:
        print(f"clock wiring: FAIL net names differ only by escapes: {', '.join(sorted(clashes[0]))}")
        return 1

    # Sorting and judging every clock net
    equal = 0
    listed_changed = []
    failed = []
    only_base = sorted(set(base) - set(changed))
    only_changed = sorted(set(changed) - set(base))
    not_clock = sorted(allowed - set(by_plain))
    details = {}
    summaries = {}
    for name in sorted(set(base) & set(changed)):
        lines, summary = differences(base[name], changed[name], units)
        if not lines:
            equal += 1
            continue
        details[name] = lines
        summaries[name] = summary
        (listed_changed if plain(name) in allowed else failed).append(name)

    # Report
    report = [
        f"base     {args.base}",
        f"changed  {args.changed}",
        f"list     {args.allow or 'none'} ({len(allowed)} nets)",
        f"clock nets: {len(base)} in the base DEF, {len(changed)} in the changed DEF, {equal} equal in pins "
        f"and wiring",
        "",
    ]
    sections = [
        ("Listed clock nets that changed", listed_changed),
        ("Unlisted clock nets that changed", failed),
    ]
    for title, names in sections:
        report.append(f"{title}: {len(names)}")
        for name in names:
            report.append(f"  {name}")
            report += details[name]
        report.append("")
    for title, names in (("Clock nets of the base DEF only", only_base),
                         ("Clock nets of the changed DEF only", only_changed),
                         ("Listed nets that are no clock net", not_clock)):
        report.append(f"{title}: {len(names)}")
        report += [f"  {name}" for name in names]
        report.append("")
    report.append(f"run time {time.time() - start:.1f} s")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")

    for name in listed_changed:
        print(f"listed    {name}: {summaries[name]}")
    problems = []
    for title, names in (("unlisted clock nets changed", failed),
                         ("clock nets only in the base DEF", only_base),
                         ("clock nets only in the changed DEF", only_changed),
                         ("listed nets that are no clock net", not_clock)):
        if names:
            problems.append(f"{title} ({len(names)}): {' '.join(names[:20])}" + (" ..." if len(names) > 20 else ""))
    for name in failed[:5]:
        print(f"changed   {name}")
        for line in details[name][:12]:
            print(line)
    print(f"report    {args.report}, run time {time.time() - start:.1f} s")
    if problems:
        print(f"clock wiring: FAIL ({'; '.join(problems)})")
        return 1
    print(f"clock wiring: PASS ({equal} clock nets equal, {len(listed_changed)} listed nets changed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
