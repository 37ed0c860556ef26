#!/usr/bin/env python3
# ============================================================================
# eq_trace.py : unit inputs of an ABC counterexample per step
# ============================================================================
#
# Usage: eq_trace.py MITER_MAP WITNESS

import sys

ports = {}
order = []
with open(sys.argv[1]) as symbols:
    for line in symbols:
        kind, index, bit, name = line.split()
        if kind != "input":
            continue
        if name not in ports:
            ports[name] = []
            order.append(name)
        ports[name].append((int(index), int(bit)))

with open(sys.argv[2]) as witness:
    lines = [line.strip() for line in witness if line.strip()]

# Line one holds the start state, then one line per step until the end mark.
frames = [line for line in lines[1:] if not line.startswith("#") and line != "."]
inputs = 1 + max(index for bits in ports.values() for index, _ in bits)
if not frames or any(len(frame) != inputs for frame in frames):
    sys.exit(f"no steps of {inputs} inputs in {sys.argv[2]}")

width = max(len(name) for name in order)
column = max(7, max((max(bit for _, bit in ports[name]) + 4) // 4 for name in order))
print(f"{'input':<{width}}  " + "  ".join(f"{'step ' + str(step):>{column}}" for step in range(len(frames))))
for name in order:
    values = []
    for frame in frames:
        value = 0
        for index, bit in ports[name]:
            if frame[index] == "1":
                value |= 1 << bit
        values.append(value)
    if not any(values):
        continue
    print(f"{name[3:]:<{width}}  " + "  ".join(f"{value:>{column}x}" for value in values))
print(f"other inputs stay 0, and the outputs differ at step {len(frames) - 1}")
