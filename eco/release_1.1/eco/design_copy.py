#!/usr/bin/env python3
# ============================================================================
# design_copy.py : design description of the patched copy
# ============================================================================
"""Writes design.json with its RTL and bench files taken from the patched copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copy = os.path.join(args.src, path)
        if not os.path.isfile(copy):
            sys.exit("design_copy: FAIL %s is not in the patched copy" % path)
        return os.path.normpath(copy)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
