#!/usr/bin/env python3
# Top abstract for the hand-off

import argparse
import re
import sys
from pathlib import Path

SIZES_FILE = Path(__file__).resolve().parent.parent / "floorplan_sizes.mk"
SUPPLY_LAYER = "M9"
TOP_SIGNAL_LAYER = 7


def read_keepout(sizes_file):
    for line in Path(sizes_file).read_text().splitlines():
        match = re.match(r"^export RAST_KEEPOUT = (.*)$", line)
        if match:
            return tuple(float(value) for value in match.group(1).split())
    raise ValueError(f"{sizes_file} gives no RAST_KEEPOUT")


def supply_straps(def_path, die):
    """Read the M9 straps of each supply net from the routed DEF, clipped to the die."""
    straps = {"VDD": [], "VSS": []}
    units = 1000.0
    net = None
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW) " + SUPPLY_LAYER + r" (\d+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[:1] == ["-"]:
                net = words[1] if words[1] in straps else None
            elif in_special and net:
                match = stripe.search(line)
                if not match:
                    continue
                half = float(match.group(1)) / units / 2
                x0, y0 = float(match.group(2)) / units, float(match.group(3)) / units
                x1 = x0 if match.group(4) == "*" else float(match.group(4)) / units
                y1 = y0 if match.group(5) == "*" else float(match.group(5)) / units
                box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                straps[net].append((max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3])))
    return straps


def metal_index(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else None


def subtract(box, hole):
    """Split a rectangle into the parts outside a hole that reaches the die edge or lies inside."""
    x0, y0, x1, y1 = box
    h0, g0, h1, g1 = hole
    if h0 >= x1 or h1 <= x0 or g0 >= y1 or g1 <= y0:
        return [box]
    # A hole on the die edge runs out through the bloat of the abstract.
    g0 = y0 if g0 <= 0 else g0
    parts = [(x0, y0, h0, y1), (h1, y0, x1, y1), (h0, y0, h1, g0), (h0, g1, h1, y1)]
    return [p for p in parts if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]


def main():
    parser = argparse.ArgumentParser(description="Give the top's abstract its M9 supply straps as pins and open "
                                                 "the keep-out in its obstructions.")
    parser.add_argument("source", help="abstract written by the router")
    parser.add_argument("target", help="abstract for the hand-off")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the supply straps")
    parser.add_argument("--sizes", default=str(SIZES_FILE),
                        help="floorplan sizes that give the keep-out (default: release 1.0's)")
    args = parser.parse_args()

    keepout = read_keepout(args.sizes)
    lines = Path(args.source).read_text().splitlines()
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        print(f"abstract: {args.source} has no SIZE")
        return 1
    die = (0.0, 0.0, float(size[1]), float(size[3]))
    straps = supply_straps(args.def_file, die)
    for net, boxes in straps.items():
        if not boxes:
            print(f"abstract: {args.def_file} has no {SUPPLY_LAYER} strap of {net}")
            return 1

    out = []
    supply_pin = None
    in_obstructions = False
    obstructions = []
    left_out = set()
    for line in lines:
        words = line.replace(";", " ; ").split()
        key = words[0] if words else ""

        # supply pins: the M9 straps alone
        if key == "PIN" and len(words) > 1:
            supply_pin = words[1] if words[1] in straps else None
        elif key == "END" and supply_pin and len(words) > 1 and words[1] == supply_pin:
            supply_pin = None
        if supply_pin and key == "PORT":
            out.append(line)
            out.append(f"      LAYER {SUPPLY_LAYER} ;")
            for box in straps[supply_pin]:
                out.append("        RECT " + " ".join(f"{value:.3f}" for value in box) + " ;")
            continue
        if supply_pin and key in ("LAYER", "RECT"):
            if key == "LAYER":
                left_out.add(words[1])
            continue

        # obstructions: collected and written again below
        if key == "OBS":
            in_obstructions = True
            out.append(line)
            continue
        if in_obstructions:
            if key == "END" and len(words) == 1:
                in_obstructions = False
                for obstruction_layer, boxes in obstructions:
                    if not boxes:
                        continue
                    out.append(f"    LAYER {obstruction_layer} ;")
                    for box in boxes:
                        out.append("     RECT " + " ".join(f"{value:.3f}" for value in box) + " ;")
                out.append(line)
            elif key == "LAYER":
                obstructions.append((words[1], []))
            elif key == "RECT":
                obstruction_layer = obstructions[-1][0]
                box = tuple(float(value) for value in words[1:5])
                index = metal_index(obstruction_layer)
                if index is None or index <= TOP_SIGNAL_LAYER:
                    obstructions[-1][1].extend(subtract(box, keepout))
                elif obstruction_layer != SUPPLY_LAYER:
                    # M8 carries only the supply mesh and stays closed. M9
                    # carries the supply pins, and the parent may route
                    # between them.
                    obstructions[-1][1].append(box)
            continue
        out.append(line)

    kept = [name for name, boxes in obstructions if boxes]
    if f"M{TOP_SIGNAL_LAYER}" not in kept:
        print(f"abstract: {args.source} has no M{TOP_SIGNAL_LAYER} obstruction")
        return 1
    Path(args.target).write_text("\n".join(out) + "\n")
    print(f"abstract: {args.target}, supply pins on {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS"
          f" {SUPPLY_LAYER} straps in place of the shapes on {', '.join(sorted(left_out))},"
          f" obstructions on {', '.join(kept)}, keep-out {keepout[0]:g} to {keepout[2]:g} um"
          f" open up to M{TOP_SIGNAL_LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
