#!/usr/bin/env python3
# ============================================================================
# mon_irq_plant.py : planted faults of the release 1.3.1 layout checks
# ============================================================================

import argparse
import gzip
import sys


# ----------------------------------------------------------------------------
# One cell of a digest moved along its row
# ----------------------------------------------------------------------------
def plant_digest(args):
    opener = gzip.open if args.digest.endswith(".gz") else open
    with opener(args.digest, "rt") as handle:
        lines = handle.readlines()

    moved = None
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("#") or fields[0] != args.cell:
            continue
        old = f"( {fields[3]} {fields[4]} )"
        fields[3] = str(int(fields[3]) + args.dx)
        lines[number] = " ".join(fields) + "\n"
        moved = f"{old} -> ( {fields[3]} {fields[4]} )"
        break
    if moved is None:
        sys.exit(f"plant: {args.digest} has no cell {args.cell}")

    opener = gzip.open if args.out.endswith(".gz") else open
    with opener(args.out, "wt") as handle:
        handle.writelines(lines)
    print(f"plant: {args.cell} moved {moved} in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    digest = commands.add_parser("digest")
    digest.add_argument("--digest", required=True)
    digest.add_argument("--cell", required=True)
    digest.add_argument("--dx", type=int, default=480, help="database units, one site by default")
    digest.add_argument("--out", required=True)

    args = parser.parse_args()
    {"digest": plant_digest}[args.command](args)


if __name__ == "__main__":
    main()
