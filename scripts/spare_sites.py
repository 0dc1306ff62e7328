#!/usr/bin/env python3
# Spare group sites from the floorplan

import argparse
import json
import math
import re
import sys

from spare_plan import spare_list

SAMPLE_UM = 2.0
ROW_HEIGHT_UM = 0.27


def read_rows(path):
    """Placement rows of a DEF as (x0, y0, x1, y1) in um, and the ring pins' places."""
    units = 1000.0
    rows = []
    ring_pins = []
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                continue
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x / units, y / units, (x + count * step) / units, y / units + ROW_HEIGHT_UM))
                continue
            match = re.match(r"\s*- (ring_(?:in|out)_\S+) \+ NET", line)
            if match:
                pin = match.group(1)
                continue
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                ring_pins.append((int(match.group(1)) / units, int(match.group(2)) / units))
                pin = None
    return rows, ring_pins


def sample_points(rows):
    """One point for each square of the sampling grid that holds row area."""
    squares = {}
    for x0, y0, x1, y1 in rows:
        y = (y0 + y1) / 2
        x = x0 + SAMPLE_UM / 2
        while x < x1:
            key = (int(x // SAMPLE_UM), int(y // SAMPLE_UM))
            squares.setdefault(key, (min(x, x1 - 0.5), y))
            x += SAMPLE_UM
    return [squares[key] for key in sorted(squares)]


def cover(points, radius):
    """Greedy cover: each new site is the point that reaches most of the points still unreached."""
    bucket = radius
    grid = {}
    for index, (x, y) in enumerate(points):
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append(index)

    def reach(index):
        x, y = points[index]
        column, row = int(x // bucket), int(y // bucket)
        found = []
        for i in (column - 1, column, column + 1):
            for j in (row - 1, row, row + 1):
                for other in grid.get((i, j), ()):
                    ox, oy = points[other]
                    if math.hypot(ox - x, oy - y) <= radius:
                        found.append(other)
        return found

    neighbours = [reach(index) for index in range(len(points))]
    open_points = set(range(len(points)))
    gain = [len(found) for found in neighbours]
    sites = []
    while open_points:
        best = max(range(len(points)), key=lambda index: (gain[index], -index))
        sites.append(points[best])
        for reached in neighbours[best]:
            if reached in open_points:
                open_points.discard(reached)
                for other in neighbours[reached]:
                    gain[other] -= 1
        print(f"spare sites: site {len(sites)} at ({points[best][0]:.1f}, {points[best][1]:.1f}) um, "
              f"{len(open_points)} points left", flush=True)
    return sites


def main():
    parser = argparse.ArgumentParser(description="Write a level's spare list with group sites that cover its rows.")
    parser.add_argument("--plan", required=True, help="spare plan (JSON)")
    parser.add_argument("--level", choices=("rast_top", "rast_lane"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF with the placement rows")
    parser.add_argument("--out", required=True, help="spare list with a site for each group (JSON)")
    args = parser.parse_args()

    try:
        with open(args.plan) as handle:
            plan = json.load(handle)
        level = plan["levels"][args.level]
        limit = float(level["max_distance_um"])
        margin = float(level["site_margin_um"])
        ring_groups = int(level.get("ring_groups", 0))
        ring_offset = float(level.get("ring_offset_um", 0.0))
        rows, ring_pins = read_rows(args.def_file)
    except (OSError, KeyError, ValueError) as error:
        print(f"spare sites: cannot read the inputs ({type(error).__name__}: {error})")
        return 2
    if not rows or (ring_groups and not ring_pins):
        print(f"spare sites: {args.def_file} has {len(rows)} rows and {len(ring_pins)} ring pins")
        return 2

    # Cover every row within the reach less the margin for the group's size.
    points = sample_points(rows)
    radius = limit - margin
    print(f"spare sites: {len(rows)} rows, {len(points)} sample points, reach {limit:g} um, "
          f"cover radius {radius:g} um", flush=True)
    sites = cover(points, radius)

    # Put whole groups beside the ring node, under its pins at the north edge.
    if ring_groups:
        ring_x = sum(x for x, _ in ring_pins) / len(ring_pins)
        ring_y = max(y for _, y in ring_pins) - ring_offset
        ring_points = [point for point in points if abs(point[1] - ring_y) <= ring_offset]
    for number in range(ring_groups):
        want_x = ring_x + (number - (ring_groups - 1) / 2) * 2 * ring_offset
        site = min(ring_points, key=lambda p: (abs(p[0] - want_x) + abs(p[1] - ring_y), p))
        sites.append(site)
        print(f"spare sites: ring group at ({site[0]:.1f}, {site[1]:.1f}) um, ring pins at x {ring_x:.1f} um",
              flush=True)

    plan_level = dict(plan)
    plan_level["levels"] = {args.level: dict(level, groups=len(sites))}
    spares = spare_list(plan_level, args.level)
    spares["sites"] = [[round(x, 3), round(y, 3)] for x, y in sites]
    spares["ring_groups"] = list(range(len(sites) - ring_groups, len(sites)))
    with open(args.out, "w") as handle:
        json.dump(spares, handle, indent=1)
    print(f"spare sites: {len(sites)} groups, {len(spares['cells'])} cells, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
