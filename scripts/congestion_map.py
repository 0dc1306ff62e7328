#!/usr/bin/env python3
# Top congestion by floorplan region

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

from check_floorplan import read_make

HERE = Path(__file__).resolve().parent

# Overflow colours by tracks over the adjusted capacity of a gcell edge
COLOURS = [(2, "#ffe000", "yellow"), (4, "#ff8000", "orange"), (1000, "#ff0000", "red")]

ENTRY = re.compile(
    r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n"
    r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


class Floorplan:
    def __init__(self, sizes, revision):
        tag = revision.upper()
        self.height = float(sizes["RAST_DIE_HEIGHT"])
        self.width = float(sizes[f"RAST_DIE_WIDTH_{tag}"])
        self.lane_width = float(sizes[f"RAST_LANE_WIDTH_{tag}"])
        self.lane_height = float(sizes["RAST_LANE_HEIGHT"])
        self.notch = (float(sizes["RAST_NOTCH_WIDTH"]), float(sizes["RAST_NOTCH_HEIGHT"]))
        self.columns = [float(x) for x in sizes[f"RAST_COLUMN_X_{tag}"].split()]
        south_y, north_y = (float(y) for y in sizes["RAST_ROW_Y"].split())
        self.spine = (south_y + self.lane_height, north_y)
        self.lanes = {}
        places = sizes["RAST_LANE_PLACES"].split()
        for name, row, column in zip(places[0::3], places[1::3], places[2::3]):
            x = self.columns[int(column)]
            y = north_y if row == "north" else south_y
            self.lanes[name] = (x, y, x + self.lane_width, y + self.lane_height, row)

    def lane_at(self, x, y):
        for name, (x0, y0, x1, y1, row) in self.lanes.items():
            if x0 <= x < x1 and y0 <= y < y1:
                return name
        return None

    def in_notch(self, name, x, y):
        x0, y0, x1, y1, row = self.lanes[name]
        if x >= x0 + self.notch[0]:
            return False
        return y < y0 + self.notch[1] if row == "south" else y >= y1 - self.notch[1]

    def column_at(self, x):
        for index, x0 in enumerate(self.columns):
            if x0 <= x < x0 + self.lane_width:
                return index
        return None


def read_pin_groups(lef_path):
    """Group the pins on the lane's spine edge into runs, named by their buses."""
    text = Path(lef_path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise SystemExit(f"congestion map: {lef_path} gives no SIZE")
    height = float(size.group(2))
    pins = []
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        if rect and "USE SIGNAL" in body and float(rect.group(4)) >= height - 0.001:
            pins.append((float(rect.group(1)), re.sub(r"_(data|valid|credit|tag|now|busy|in|out|en)$", "",
                                                      re.sub(r"\[\d+\]", "", name))))
    if not pins:
        raise SystemExit(f"congestion map: {lef_path} has no signal pin on its spine edge")
    pins.sort()
    groups = []
    for x, bus in pins:
        if groups and x - groups[-1][1] < 2.0:
            groups[-1][1] = x
            groups[-1][2].add(bus)
        else:
            groups.append([x, x, {bus}])
    return [(start, end, " and ".join(sorted(buses))) for start, end, buses in groups]


def read_report(path):
    text = Path(path).read_text()
    edges = []
    for match in ENTRY.finditer(text):
        direction, capacity, usage, over, x0, y0, x1, y1, _ = match.groups()
        edges.append({"direction": direction, "capacity": int(capacity), "usage": int(usage),
                      "over": int(over), "box": tuple(float(v) for v in (x0, y0, x1, y1))})
    entries = text.count("violation type:")
    if entries != len(edges):
        raise SystemExit(f"congestion map: {path}: read {len(edges)} of {entries} entries")
    return edges


def region(plan, pin_groups, box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    spine_y0, spine_y1 = plan.spine
    edge_row = box[1] < spine_y0 < box[3] or box[1] < spine_y1 < box[3]
    lane = plan.lane_at(x, y)
    if lane and not edge_row:
        return f"notch of {lane}" if plan.in_notch(lane, x, y) else f"over {lane}"
    column = plan.column_at(x)
    if edge_row and column is not None:
        facing = [name for name, (x0, y0, x1, y1, row) in plan.lanes.items()
                  if x0 <= x < x1 and (box[1] < y0 < box[3] or box[1] < y1 < box[3])]
        return f"spine edge row beside {facing[0]}"
    if spine_y0 <= y < spine_y1:
        if column is None:
            return "spine at a channel crossing"
        local = x - plan.columns[column]
        place = f"east of the {pin_groups[-1][2]} pins"
        for index, (start, end, buses) in enumerate(pin_groups):
            if local < start - 0.5:
                place = f"west of the {buses} pins" if index == 0 else \
                    f"between the {pin_groups[index - 1][2]} and {buses} pins"
                break
            if local <= end + 0.5:
                place = f"at the {buses} pins"
                break
        return f"spine over column {column}, {place}"
    if y < min(lane[1] for lane in plan.lanes.values()):
        return "south strip"
    if y >= max(lane[3] for lane in plan.lanes.values()):
        return "north strip"
    if x < plan.columns[0]:
        return "west strip"
    if x >= plan.columns[2] + plan.lane_width:
        return "east strip"
    return "channel 1" if x < plan.columns[1] else "channel 2"


def colour(over):
    for limit, code, _ in COLOURS:
        if over <= limit:
            return code
    return COLOURS[-1][1]


def draw(plan, edges, args):
    """Draw the overflowing edges over pictures of the floorplan, whole and zoomed."""
    work = Path(tempfile.mkdtemp(prefix="congestion_map_"))
    views = [("whole", (0.0, 0.0, plan.width, plan.height), args.resolution)]
    if args.zoom:
        views.append(("zoom", tuple(args.zoom), args.zoom_resolution))
    pictures = []
    for name, area, resolution in views:
        background = work / f"{name}.png"
        env = {"IMAGE_DEF": args.image_def, "IMAGE_LEFS": " ".join(args.image_lef),
               "IMAGE_AREA": " ".join(f"{v:g}" for v in area), "IMAGE_RESOLUTION": str(resolution),
               "IMAGE_PNG": str(background), "QT_QPA_PLATFORM": "offscreen"}
        print(f"congestion map: drawing the {name} view at {resolution} um a pixel", flush=True)
        subprocess.run(["openroad", "-no_splash", "-exit", str(HERE / "congestion_image.tcl")],
                       env={**os.environ, **env}, check=True, stdout=subprocess.DEVNULL)
        x0, y0, x1, y1 = area
        rows = []
        for edge in edges:
            bx0, by0, bx1, by1 = edge["box"]
            if bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1:
                continue
            left = (bx0 - x0) / resolution
            right = max((bx1 - x0) / resolution - 1, left)
            top = (y1 - by1) / resolution
            bottom = max((y1 - by0) / resolution - 1, top)
            rows.append(f"fill '{colour(edge['over'])}' rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")

        # outline the zoomed area on the whole die
        if name == "whole" and args.zoom:
            zx0, zy0, zx1, zy1 = args.zoom
            rows.append(f"fill none stroke white stroke-width 2 rectangle {zx0 / resolution:.0f},"
                        f"{(y1 - zy1) / resolution:.0f} {zx1 / resolution:.0f},{(y1 - zy0) / resolution:.0f}")
        overlaid = work / f"{name}_over.png"
        subprocess.run(["convert", str(background), "-draw", "\n".join(rows), str(overlaid)], check=True)
        pictures.append(overlaid)
    legend = ", ".join(f"{name} up to {limit}" if limit < 1000 else f"{name} more"
                       for limit, _, name in COLOURS)
    font = subprocess.run(["fc-match", "-f", "%{file}", "sans"], capture_output=True, text=True,
                          check=True).stdout
    caption = f"{args.caption}\ngcell edges over the adjusted capacity, in tracks: {legend}"
    subprocess.run(["convert", *map(str, pictures), "-background", "black", "-gravity", "center",
                    "-append", "+repage", "-gravity", "south", "-splice", "0x44", "-font", font, "-fill", "white", "-pointsize", "15",
                    "-annotate", "+0+4", caption, "-colors", "64", args.image], check=True)

    # shrink the palette further where pngquant is installed
    if shutil.which("pngquant"):
        subprocess.run(["pngquant", "--force", "--ext", ".png", "32", args.image], check=True)
    print(f"congestion map: wrote {args.image}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Sum a global route congestion report of the top by "
                                     "floorplan region, and draw its overflowing gcell edges.")
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--revision", required=True, choices=["a", "b"])
    parser.add_argument("--settings", required=True, nargs="+",
                        help="flow/floorplan_sizes.mk and flow/rast_top/config.mk")
    parser.add_argument("--lane-lef", required=True, help="the lane abstract that the top reads")
    parser.add_argument("--image", help="PNG to write")
    parser.add_argument("--image-def", help="placed DEF of the top, drawn under the overflow")
    parser.add_argument("--image-lef", nargs="+", default=[], help="LEF files for the DEF")
    parser.add_argument("--resolution", type=float, default=0.5, help="um a pixel, whole die")
    parser.add_argument("--zoom", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--zoom-resolution", type=float, default=0.1)
    parser.add_argument("--caption", default="", help="first line under the picture")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        read_make(path, settings)
    plan = Floorplan(settings, args.revision)
    pin_groups = read_pin_groups(args.lane_lef)
    edges = read_report(args.report)
    print(f"congestion map: {len(edges)} gcell edges over capacity in {args.report}", flush=True)
    if not edges:
        print("congestion map: nothing to sum")
        return 0

    totals = defaultdict(lambda: [0, 0])
    for edge in edges:
        key = (region(plan, pin_groups, edge["box"]), edge["direction"].lower())
        totals[key][0] += 1
        totals[key][1] += edge["over"]
    overflow = sum(edge["over"] for edge in edges)
    print(f"{'Region':58s} {'Direction':>10s} {'Edges':>6s} {'Tracks':>7s} {'Share':>6s}")
    for (name, direction), (count, over) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{name:58s} {direction:>10s} {count:6d} {over:7d} {100 * over / overflow:5.1f}%")
    print(f"{'total':58s} {'':>10s} {len(edges):6d} {overflow:7d}")

    if args.image:
        if not args.image_def:
            parser.error("--image needs --image-def")
        draw(plan, edges, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
