#!/usr/bin/env python3
# ============================================================================
# wrap_view.py : top netlist around the Liberty view of the block
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+tdic\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"wrap_view: FAIL no module tdic in {args.netlist}")

    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", module.group(2), re.M)
    if not declarations:
        sys.exit(f"wrap_view: FAIL module tdic in {args.netlist} declares no port")
    names = [name for _, _, name in declarations]

    # The top keeps the block's port names, so that one set of constraints
    # serves the flat block and the view.
    lines = [f"module tdic_view ({', '.join(names)});"]
    lines += [f"  {direction} {width.strip() + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append("  tdic u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"wrap_view: {len(names)} ports")


if __name__ == "__main__":
    main()
