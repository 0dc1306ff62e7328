#!/usr/bin/env python3
# Signal tracks of the top's strips

import argparse
import re
import sys

# the global router's track pitches and the layer adjustments of the top's routing set-up
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
ADJUST = {"M2": 0.15, "M3": 0.25, "M4": 0.05, "M5": 0.25, "M6": 0.05, "M7": 0.25}
ALONG_X = ("M2", "M4", "M6")
ALONG_Y = ("M3", "M5", "M7")


def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2)
    return values


def read_supply(path):
    """Supply wires of the DEF as (layer, x0, y0, x1, y1) in um, widened by half their width."""
    wires = []
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            if not inside:
                continue
            match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if not match:
                continue
            layer, width, x0, y0, x1, y1 = match.groups()
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            wires.append((layer, (min(x0, x1) - half) / units, (min(y0, y1) - half) / units,
                          (max(x0, x1) + half) / units, (max(y0, y1) + half) / units))
    return wires


def count(wires, layer, low, high, cut, along_x):
    """Tracks of a layer between low and high across a cut, those that a supply wire takes, and the rest."""
    pitch = PITCH[layer]
    first = int(low / pitch + 0.5)
    last = int(high / pitch - 0.5)
    tracks = [(index + 0.5) * pitch for index in range(first, last + 1) if low <= (index + 0.5) * pitch <= high]
    taken = set()
    for name, x0, y0, x1, y1 in wires:
        if name != layer:
            continue
        if along_x and not (x0 <= cut <= x1):
            continue
        if not along_x and not (y0 <= cut <= y1):
            continue
        near, far = (y0, y1) if along_x else (x0, x1)
        for track in tracks:
            if near - pitch / 2 < track < far + pitch / 2:
                taken.add(track)
    free = len(tracks) - len(taken)
    return len(tracks), len(taken), free * (1.0 - ADJUST[layer])


def main():
    parser = argparse.ArgumentParser(description="Count the signal tracks across cuts of the top's strips.")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF with the supply grid")
    parser.add_argument("--settings", nargs="+", required=True, help="flow/floorplan_sizes.mk")
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    args = parser.parse_args()

    try:
        sizes = read_settings(args.settings)
        wires = read_supply(args.def_file)
        tag = args.revision.upper()
        width = float(sizes[f"RAST_DIE_WIDTH_{tag}"])
        height = float(sizes["RAST_DIE_HEIGHT"])
        south = float(sizes["RAST_STRIP_SOUTH"])
        lane = float(sizes["RAST_LANE_HEIGHT"])
        spine = float(sizes["RAST_SPINE"])
        north = float(sizes["RAST_STRIP_NORTH"])
        east = float(sizes[f"RAST_STRIP_EAST_{tag}"])
        columns = [float(value) for value in sizes[f"RAST_COLUMN_X_{tag}"].split()]
        lane_width = float(sizes[f"RAST_LANE_WIDTH_{tag}"])
    except (OSError, KeyError, ValueError) as error:
        print(f"strip tracks: cannot read the inputs ({type(error).__name__}: {error})")
        return 2
    if not wires:
        print(f"strip tracks: no supply wires in {args.def_file}")
        return 2

    # cuts: the spine and the strips at the middle of each lane column, the
    # east strip at the top of the south strip and the foot of the north one
    spine_low = south + lane
    cuts = []
    for index, x in enumerate(columns):
        middle = x + lane_width / 2
        cuts.append((f"spine, x {middle:.1f}", spine_low, spine_low + spine, middle, True))
    cuts.append((f"spine, x {columns[2] + 10:.1f}", spine_low, spine_low + spine, columns[2] + 10, True))
    cuts.append((f"south strip, x {columns[2] + lane_width / 2:.1f}", 0.0, south, columns[2] + lane_width / 2, True))
    cuts.append((f"north strip, x {columns[2] + lane_width / 2:.1f}", height - north, height,
                 columns[2] + lane_width / 2, True))
    cuts.append((f"east strip, y {south + 8:.1f}", width - east, width, south + 8, False))
    cuts.append((f"east strip, y {height - north - 8:.1f}", width - east, width, height - north - 8, False))

    print(f"strip tracks: revision {args.revision}, {len(wires)} supply wires in {args.def_file}")
    print(f"{'cut':<28} {'layer':<6} {'tracks':>7} {'supply':>7} {'adjusted':>9}")
    for name, low, high, cut, along_x in cuts:
        total = 0.0
        for layer in (ALONG_X if along_x else ALONG_Y):
            tracks, taken, adjusted = count(wires, layer, low, high, cut, along_x)
            total += adjusted
            print(f"{name:<28} {layer:<6} {tracks:>7} {taken:>7} {adjusted:>9.0f}")
        print(f"{name:<28} {'all':<6} {'':>7} {'':>7} {total:>9.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
