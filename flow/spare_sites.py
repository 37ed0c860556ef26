#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : spare group sites that cover the logic
# ============================================================================

import argparse
import heapq
from collections import defaultdict

BIN_UM = 20.0


def read_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                points.append((float(fields[0]), float(fields[1])))
    if not points:
        raise SystemExit("spare_sites: no cell in %s" % path)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True)
    parser.add_argument("--required", default="")
    parser.add_argument("--blocked", required=True)
    parser.add_argument("--core", required=True, help="x0 y0 x1 y1 of the core area, um")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--required-radius", type=float, help="reach of the required sites, default the radius")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    blocked = []
    with open(args.blocked) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4:
                blocked.append(tuple(float(value) for value in fields))

    # Bins of cells, each with its centroid and the farthest cell from it.
    # Global placement leaves a few cells over a macro, which legalization
    # moves out, so these count at the nearest edge that no other macro and
    # no core boundary closes.
    core = [float(value) for value in args.core.split()]

    def free(x, y):
        return (core[0] <= x <= core[2] and core[1] <= y <= core[3]
                and not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocked))

    members = defaultdict(list)
    for x, y in read_points(args.points):
        for x0, y0, x1, y1 in blocked:
            if x0 < x < x1 and y0 < y < y1:
                edges = [((x0, y), (-1, 0)), ((x1, y), (1, 0)), ((x, y0), (0, -1)), ((x, y1), (0, 1))]
                reachable = [edge for edge, (dx, dy) in edges if free(edge[0] + 0.01 * dx, edge[1] + 0.01 * dy)]
                x, y = min(reachable or [edge for edge, _ in edges],
                           key=lambda edge: abs(edge[0] - x) + abs(edge[1] - y))
                break
        members[(int(x // BIN_UM), int(y // BIN_UM))].append((x, y))
    keys = sorted(members)
    centre = {}
    spread = {}
    for key in keys:
        cells = members[key]
        cx = sum(x for x, _ in cells) / len(cells)
        cy = sum(y for _, y in cells) / len(cells)
        centre[key] = (cx, cy)
        spread[key] = max(abs(x - cx) + abs(y - cy) for x, y in cells)

    # A site covers a bin when every cell of the bin lies within the radius.
    required_radius = args.required_radius or args.radius
    reach = int(max(args.radius, required_radius) // BIN_UM) + 2

    def covered_by(site, radius=args.radius):
        sx, sy = site
        ix, iy = int(sx // BIN_UM), int(sy // BIN_UM)
        found = []
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                key = (ix + dx, iy + dy)
                if key in centre:
                    cx, cy = centre[key]
                    if abs(cx - sx) + abs(cy - sy) + spread[key] <= radius:
                        found.append(key)
        return found

    uncovered = set(keys)
    sites = []

    # Sites that the floorplan asks for come first.
    for text in args.required.split(";"):
        if text.strip():
            x, y = (float(value) for value in text.split())
            sites.append((x, y))
            uncovered.difference_update(covered_by((x, y), required_radius))

    # Candidate sites on the bin grid, inside the core, off the macros and
    # near some logic
    columns = sorted({key[0] for key in keys})
    rows = sorted({key[1] for key in keys})
    candidates = []
    for ix in range(columns[0] - reach, columns[-1] + reach + 1):
        for iy in range(rows[0] - reach, rows[-1] + reach + 1):
            site = ((ix + 0.5) * BIN_UM, (iy + 0.5) * BIN_UM)
            if not (core[0] + 10 <= site[0] <= core[2] - 10 and core[1] + 10 <= site[1] <= core[3] - 10):
                continue
            if any(x0 <= site[0] <= x1 and y0 <= site[1] <= y1 for x0, y0, x1, y1 in blocked):
                continue
            found = covered_by(site)
            if found:
                candidates.append((site, found))

    # Greedy cover, with gains brought up to date lazily
    heap = [(-len(found), index) for index, (_, found) in enumerate(candidates)]
    heapq.heapify(heap)
    while uncovered:
        if not heap:
            raise SystemExit("spare_sites: %d bins can't be covered" % len(uncovered))
        _, index = heapq.heappop(heap)
        site, found = candidates[index]
        fresh = sum(1 for other in found if other in uncovered)
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, index))
            continue
        sites.append(site)
        uncovered.difference_update(found)

    # Sites whose every bin another site covers are dropped, latest first.
    required_count = len([text for text in args.required.split(";") if text.strip()])
    count = defaultdict(int)
    reaches = [covered_by(site, required_radius if index < required_count else args.radius)
               for index, site in enumerate(sites)]
    for found in reaches:
        for key in found:
            count[key] += 1
    for index in range(len(sites) - 1, required_count - 1, -1):
        if all(count[key] > 1 for key in reaches[index]):
            for key in reaches[index]:
                count[key] -= 1
            sites[index] = None
    sites = [site for site in sites if site is not None]

    with open(args.out, "w") as handle:
        for x, y in sites:
            handle.write("%.3f %.3f\n" % (x, y))
    print("spare_sites: %d cells in %d bins, %d sites at a radius of %.0f um"
          % (sum(len(cells) for cells in members.values()), len(keys), len(sites), args.radius))


if __name__ == "__main__":
    main()
