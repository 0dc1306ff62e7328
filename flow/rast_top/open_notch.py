#!/usr/bin/env python3
# Lane abstract with the notch open

import argparse
import re
from pathlib import Path

SIZES_FILE = Path(__file__).resolve().parent.parent / "floorplan_sizes.mk"


def read_notch():
    sizes = {}
    for line in SIZES_FILE.read_text().splitlines():
        match = re.match(r"^export (\w+) = (.*)$", line)
        if match:
            sizes[match.group(1)] = match.group(2)
    return float(sizes["RAST_NOTCH_WIDTH"]), float(sizes["RAST_NOTCH_HEIGHT"])


def outside_notch(box, notch_width, notch_height, gap):
    """Split a rectangle into the parts that lie outside the notch."""
    x0, y0, x1, y1 = box
    if x0 >= notch_width or y0 >= notch_height:
        return [box]
    parts = []
    if y1 > notch_height:
        parts.append((x0, notch_height, x1, y1))
    if x1 > notch_width:
        parts.append((notch_width, y0, x1, min(y1, notch_height - gap)))
    return parts


def database_unit(lines):
    for line in lines:
        match = re.match(r"^\s*DATABASE MICRONS (\d+)", line)
        if match:
            return 1.0 / int(match.group(1))
    return 0.001


def main():
    parser = argparse.ArgumentParser(description="Cut the notch out of a lane abstract's obstructions.")
    parser.add_argument("source", help="lane abstract LEF")
    parser.add_argument("target", help="LEF for the top-level layout")
    args = parser.parse_args()

    notch_width, notch_height = read_notch()
    lines = Path(args.source).read_text().splitlines()

    # Stop the part beside the notch one database unit short of the part
    # above it. Joined, the router sees one obstruction whose part beside the
    # notch runs up to the spine side as a wide rectangle, and a pin just west
    # of the notch edge there gets no access point. No wire fits the gap.
    gap = database_unit(lines)

    out = []
    in_obstructions = False
    cut = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif words[:1] == ["END"] and len(words) == 1:
            in_obstructions = False
        match = re.match(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if not in_obstructions or not match:
            out.append(line)
            continue
        box = tuple(float(value) for value in match.groups()[1:])
        parts = outside_notch(box, notch_width, notch_height, gap)
        if parts != [box]:
            cut += 1
        for part in parts:
            out.append(f"{match.group(1)}RECT " + " ".join(f"{value:.3f}" for value in part) + " ;")
    # Leave an unchanged target alone, so that the layout is not redone.
    text = "\n".join(out) + "\n"
    target = Path(args.target)
    if target.exists() and target.read_text() == text:
        print(f"lane abstract: {args.target} unchanged")
        return
    target.write_text(text)

    # The lane's own flow keeps the notch free of cells and wires, and the
    # lane floorplan check holds it to that, so the top may route through it.
    print(f"lane abstract: cut {cut} obstructions at the {notch_width:g} x {notch_height:g} um notch,"
          f" wrote {args.target}")


if __name__ == "__main__":
    main()
