#!/usr/bin/env python3
# Spare cell list and group sites

import argparse
import json
import math
import re
import sys

import check_floorplan as floorplan

ROUNDS = 40
BUCKET_UM = 4.0


def spare_list(plan, level):
    """Every spare of the level: the same names, cells and ties in both revisions."""
    groups = plan["levels"][level]["groups"]
    tie_kind = next(kind for kind in plan["kinds"] if kind["kind"] == "tielo")
    one_kind = next(kind for kind in plan["kinds"] if kind["kind"] == "tiehi")
    cells = []
    nets = []
    tie_nets = []
    for group in range(groups):
        prefix = f"spare_g{group:02d}"
        tie_net = f"{prefix}_tie"
        tie_nets.append(tie_net)
        nets += [tie_net, f"{prefix}_one"]
        for kind in plan["kinds"]:
            pins = {pin: tie_net for pin in kind["inputs"]}
            if kind is tie_kind:
                pins[kind["output"]] = tie_net

            # The constant one drives a net with no load, which a fix extends.
            if kind is one_kind:
                pins[kind["output"]] = f"{prefix}_one"
            cells.append({"name": f"{prefix}_{kind['kind']}", "group": group, "kind": kind["kind"],
                          "master": kind["master"], "pins": pins})
    return {"level": level, "groups": groups, "cells": cells, "nets": nets, "tie_nets": tie_nets}


def logic_points(design, macros, exclude):
    """Centres of the placed standard cells that are neither fill, taps nor spares."""
    points = []
    for name, component in sorted(design["components"].items()):
        master = macros.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["placed"] is None:
            continue
        if component["master"].startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith("spare_"):
            continue
        x0, y0, x1, y1 = floorplan.instance_box(component["placed"], master["size"])
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        if any(ex0 <= x <= ex1 and ey0 <= y <= ey1 for ex0, ey0, ex1, ey1 in exclude):
            continue
        points.append((x, y))
    return points


def seed_sites(points, count):
    """A regular grid over the cells' extent, each node moved to its nearest cell."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    aspect = (x1 - x0) / max(y1 - y0, 1e-6)
    columns = max(1, round(math.sqrt(count * aspect)))
    rows = math.ceil(count / columns)
    sites = []
    for index in range(count):
        row, column = divmod(index, columns)
        gx = x0 + (column + 0.5) * (x1 - x0) / columns
        gy = y0 + (row + 0.5) * (y1 - y0) / rows
        sites.append(min(points, key=lambda p: (p[0] - gx) ** 2 + (p[1] - gy) ** 2))
    return sites


def nearest(sites, x, y):
    best = 0
    best_distance = math.inf
    for index, (sx, sy) in enumerate(sites):
        distance = (sx - x) ** 2 + (sy - y) ** 2
        if distance < best_distance:
            best, best_distance = index, distance
    return best, best_distance


def occupied(points):
    """One point for each occupied square of the bucket grid, at its cells' mean."""
    buckets = {}
    for x, y in points:
        key = (int(x // BUCKET_UM), int(y // BUCKET_UM))
        total = buckets.setdefault(key, [0.0, 0.0, 0])
        total[0] += x
        total[1] += y
        total[2] += 1
    return [(tx / n, ty / n) for (tx, ty, n) in (buckets[key] for key in sorted(buckets))]


def cluster(points, count):
    """Lloyd's k-means over the occupied area, from the grid seed.

    The cells are first merged into squares of the bucket grid, so that the
    groups spread over the area that holds logic rather than follow its
    density, which would leave the sparse strips of the top far from a group."""
    sample = occupied(points)
    sites = seed_sites(sample, count)
    for round_number in range(ROUNDS):
        sums = [[0.0, 0.0, 0] for _ in sites]
        for x, y in sample:
            index, _ = nearest(sites, x, y)
            sums[index][0] += x
            sums[index][1] += y
            sums[index][2] += 1
        moved = 0.0
        updated = []
        for (sx, sy), (tx, ty, n) in zip(sites, sums):
            if n == 0:
                updated.append((sx, sy))
                continue
            nx, ny = tx / n, ty / n
            moved = max(moved, math.hypot(nx - sx, ny - sy))
            updated.append((nx, ny))
        sites = updated
        print(f"spare plan: round {round_number + 1}, largest move {moved:.2f} um", flush=True)
        if moved < 0.05:
            break
    return sites


def main():
    parser = argparse.ArgumentParser(description="Write the spare list of a level and its group sites for one layout.")
    parser.add_argument("--plan", required=True, help="spare plan (JSON)")
    parser.add_argument("--level", choices=("rast_lane", "rast_top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout that takes the spares")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--exclude", nargs=4, type=float, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1"), help="area whose cells no group serves, in um")
    parser.add_argument("--out", required=True, help="spare list with a site for each group (JSON)")
    args = parser.parse_args()

    try:
        with open(args.plan) as handle:
            plan = json.load(handle)
        macros = {}
        vias = {}
        for path in args.lef:
            floorplan.read_lef(path, macros, vias)
        design = floorplan.read_def(args.def_file, vias)
    except (OSError, KeyError, ValueError) as error:
        print(f"spare plan: cannot read the inputs ({type(error).__name__}: {error})")
        return 2

    spares = spare_list(plan, args.level)
    points = logic_points(design, macros, args.exclude)
    print(f"spare plan: {args.level}, {len(points)} logic cells in {args.def_file}, "
          f"{spares['groups']} groups of {len(plan['kinds'])} cells", flush=True)
    if len(points) < spares["groups"]:
        print("spare plan: fewer logic cells than groups")
        return 2
    sites = cluster(points, spares["groups"])

    # largest distance from a served cell to its group's site
    worst = 0.0
    for x, y in points:
        worst = max(worst, math.sqrt(nearest(sites, x, y)[1]))
    print(f"spare plan: largest distance from a logic cell to a group site {worst:.1f} um", flush=True)
    spares["sites"] = [[round(x, 3), round(y, 3)] for x, y in sites]
    spares["exclude"] = args.exclude
    with open(args.out, "w") as handle:
        json.dump(spares, handle, indent=1)
    print(f"spare plan: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
