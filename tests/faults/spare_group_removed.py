#!/usr/bin/env python3
# ============================================================================
# spare_group_removed.py : deliberate test bug, one spare group left out
# ============================================================================

import argparse
import os
import re
import sys

GROUP_CELLS = 16
GROUP_NETS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--group", default="01", help="group number, as in spare_g01")
    args = parser.parse_args()

    prefix = re.compile(r"^\s*- spare_g%s_\w+\s" % re.escape(args.group))
    cells = nets = 0
    section = None
    dropping = False
    temporary = args.def_path + ".fault"
    with open(args.def_path) as source, open(temporary, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS ") or line.startswith("NETS "):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None

            # A statement ends at its semicolon, several lines on for a routed net.
            if section and prefix.match(line):
                dropping = True
                if section == "COMPONENTS":
                    cells += 1
                else:
                    nets += 1
            if dropping:
                dropping = not line.rstrip().endswith(";")
                continue
            target.write(line)

    if cells != GROUP_CELLS or nets != GROUP_NETS:
        os.remove(temporary)
        sys.exit(f"spare_group_removed: spare_g{args.group} has {cells} cells and {nets} nets in {args.def_path}, "
                 f"{GROUP_CELLS} and {GROUP_NETS} expected")

    # The section counts follow the removal.
    with open(temporary) as handle:
        text = handle.read()
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - cells} ;", text, count=1, flags=re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - nets} ;", text, count=1, flags=re.M)
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.def_path)
    print(f"spare_group_removed: {cells} cells and {nets} nets of spare_g{args.group} left out of {args.def_path}")


if __name__ == "__main__":
    main()
