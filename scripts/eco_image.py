#!/usr/bin/env python3
"""Picture of a routed lane with the cells of its ECO highlighted."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as source:
            for line in source:
                found = MACRO.match(line)
                if found:
                    macro = found.group(1)
                    continue
                found = SIZE.match(line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_", help="name prefix of the ECO's cells")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lane")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "cell", "macro", "eco"], 1)}

    units = 1000
    die = None
    counts = {"cell": 0, "macro": 0, "eco": 0}
    in_components = False
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = COMPONENT.match(line)
                if not found:
                    continue
                name, master, x, y, orient = found.groups()
                if master not in sizes:
                    print(f"eco-image: no size for {master}")
                    return 1
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) * 1000 // units, int(y) * 1000 // units
                box = db.Box(x, y, x + round(width * 1000), y + round(height * 1000))
                kind = "eco" if name.startswith(args.prefix) else ("macro" if width > 10 else "cell")
                if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                    continue
                top.shapes(layers[kind]).insert(box)
                counts[kind] += 1
    if die is None:
        print("eco-image: the DEF has no DIEAREA")
        return 1
    top.shapes(layers["die"]).insert(db.Box(die.left * 1000 // units, die.bottom * 1000 // units,
                                            die.right * 1000 // units, die.top * 1000 // units))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    styles = {"die": ("#000000", False), "cell": ("#c8c8c8", True), "macro": ("#7f9fbf", True),
              "eco": ("#e00000", True)}
    for name, (color, filled) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = 2 if name == "eco" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * die.height() / die.width())
    view.save_image(args.png, args.width, height)
    print(f"eco-image: wrote {args.png}, {counts['eco']} ECO cells highlighted among {counts['cell']} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
