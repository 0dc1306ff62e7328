#!/usr/bin/env python3
"""Picture of a routed top with the spares and wires of a metal change highlighted."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from eco_image import COMPONENT, read_sizes

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_change(path):
    """Spares and new nets that a change file names."""
    spares, nets = set(), set()
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if words[:1] == ["net"]:
                nets.add(words[1])
            elif words[:1] == ["connect"] and words[1].startswith("spare_"):
                spares.add(words[1].rsplit("/", 1)[0])
    return spares, nets


def read_wires(def_file, nets, units):
    """Straight wire pieces of the named nets, in nanometres."""
    pieces = []
    in_nets = False
    current = None
    with open(def_file) as source:
        for line in source:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1] if stripped.split()[1] in nets else None
                continue
            if current is None or not re.match(r"^(\+ ROUTED|NEW)\s", stripped):
                continue
            last = None
            for x, y in POINT.findall(stripped):
                point = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)] if last else \
                    [int(x), int(y)]
                if last is not None:
                    pieces.append((last[0] * 1000 // units, last[1] * 1000 // units,
                                   point[0] * 1000 // units, point[1] * 1000 // units))
                last = point
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--change", required=True, help="metal change file")
    parser.add_argument("--connections", help="connection report of the stage, for the tapped nets")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 in um, for a close view")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    spares, nets = read_change(args.change)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    tapped = set()
    if args.connections:
        with open(args.connections) as stream:
            for line in stream:
                words = line.split()
                tapped.update(net for net in (words[1], words[3]) if net != "-" and net not in nets
                              and not net.endswith("_tie"))
    names = ["die", "cell", "macro", "spare", "used", "tapped", "wire"]
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names, 1)}
    units = 1000
    die = None
    counts = {name: 0 for name in names}
    marker = 0 if args.window else 1500
    in_components = False
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(*(value * 1000 // units for value in numbers[:4]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = COMPONENT.match(line)
                if not found:
                    continue
                name, master, x, y, orient = found.groups()
                if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                    continue
                if master not in sizes:
                    print(f"metal-image: no size for {master}")
                    return 1
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) * 1000 // units, int(y) * 1000 // units
                box = db.Box(x, y, x + round(width * 1000), y + round(height * 1000))
                kind = "used" if name in spares else "spare" if name.startswith("spare_") else \
                    "macro" if width > 10 else "cell"
                if kind == "used":
                    box = box.enlarged(marker, marker)
                top.shapes(layers[kind]).insert(box)
                counts[kind] += 1
    if die is None:
        print("metal-image: the DEF has no DIEAREA")
        return 1
    top.shapes(layers["die"]).insert(db.Box(die.left, die.bottom, die.right, die.top))
    half = 60 if args.window else 400
    for x0, y0, x1, y1 in read_wires(args.def_file, nets, units):
        top.shapes(layers["wire"]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                 max(x0, x1) + half, max(y0, y1) + half))
        counts["wire"] += 1
    for x0, y0, x1, y1 in read_wires(args.def_file, tapped, units):
        top.shapes(layers["tapped"]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                   max(x0, x1) + half, max(y0, y1) + half))
        counts["tapped"] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    styles = {"die": "#ffffff", "cell": "#d0d0d0", "macro": "#9fb5cf", "spare": "#f0a040", "tapped": "#20a020",
              "wire": "#0040e0", "used": "#e00000"}
    for name, color in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{names.index(name) + 1}/0@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = 0 if name == "die" else int(color[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if args.window:
        x0, y0, x1, y1 = args.window
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        height = round(args.width * (y1 - y0) / (x1 - x0))
    else:
        view.zoom_fit()
        height = round(args.width * die.height() / die.width())
    view.save_image(args.png, args.width, height)
    print(f"metal-image: wrote {args.png}, {counts['used']} used spares and {counts['wire']} wire pieces of"
          f" {len(nets)} new nets, {counts['tapped']} of {len(tapped)} tapped nets highlighted,"
          f" {counts['spare']} free spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
