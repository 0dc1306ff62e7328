#!/usr/bin/env python3
# Spare cell report

import argparse
import bisect
import json
import math
import re
import sys
import time
from collections import Counter, defaultdict

import check_floorplan as floorplan

SPARE_NAME = re.compile(r"^spare_g(\d{2,})_(\w+)$")
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ASYNC", "ICG")
NEAREST_REGISTERS = 12

# units by the first level of their registers' names
LANE_UNITS = [
    (re.compile(r"^u_blend"), "blend"),
    (re.compile(r"^u_accum"), "accumulators"),
    (re.compile(r"^u_span"), "span walkers"),
    (re.compile(r"^(u_tile_ctrl|u_drain|u_cfg|reset_n)"), "control"),
]
TOP_UNITS = [
    (re.compile(r"^(u_dispatch|u_shf_input|u_abs_input)"), "west strip (dispatcher)"),
    (re.compile(r"^u_merge"), "east strip (merge)"),
    (re.compile(r"^(u_ring_node|u_cfg_cross|u_cfg_dist|u_core_reset|u_ring_reset)"), "ring node and configuration"),
    (re.compile(r"^(u_slice|u_strip)"), "slices"),
]
OTHERS = "others"

ROW_ORIENTATIONS = {"N": ("N", "FN"), "FS": ("FS", "S"), "S": ("S", "FS"), "FN": ("FN", "N")}


class Report(floorplan.Results):
    def __init__(self):
        super().__init__()
        self.entries = []

    def check(self, name, ok, detail=""):
        self.entries.append({"check": name, "pass": bool(ok), "detail": detail})
        super().check(name, ok, detail)


class BucketGrid:
    """Points in square buckets, searched ring by ring outward."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // size), int(point[1] // size))].append(point)
        keys = list(self.buckets) or [(0, 0)]
        self.columns = (min(i for i, _ in keys), max(i for i, _ in keys))
        self.rows = (min(j for _, j in keys), max(j for _, j in keys))

    def nearest(self, x, y, count):
        column, row = int(x // self.size), int(y // self.size)
        reach = max(abs(column - self.columns[0]), abs(column - self.columns[1]),
                    abs(row - self.rows[0]), abs(row - self.rows[1]))
        found = []
        for ring in range(reach + 1):
            # Points of this ring and beyond lie at least (ring - 1) buckets away.
            if len(found) >= count and found[count - 1][0] <= (ring - 1) * self.size:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for point in self.buckets.get((i, j), ()):
                        found.append((math.hypot(point[0] - x, point[1] - y), point))
            found.sort(key=lambda item: item[0])
        return found[:count]


def farthest_cell(cells, targets, size):
    """The cell farthest from its nearest target, as (distance, cell, target).

    Cells are bucketed, and each bucket keeps only the targets that can be
    nearest to some point of it, so every cell tests a handful of targets."""
    buckets = defaultdict(list)
    for cell in cells:
        buckets[(int(cell[0] // size), int(cell[1] // size))].append(cell)
    worst = (-1.0, None, None)
    for (i, j), members in buckets.items():
        x0, y0, x1, y1 = i * size, j * size, (i + 1) * size, (j + 1) * size
        bound = math.inf
        spans = []
        for target in targets:
            tx, ty = target[0], target[1]
            near = math.hypot(max(x0 - tx, 0.0, tx - x1), max(y0 - ty, 0.0, ty - y1))
            far = math.hypot(max(tx - x0, x1 - tx), max(ty - y0, y1 - ty))
            bound = min(bound, far)
            spans.append((near, target))
        candidates = [target for near, target in spans if near <= bound + 1e-9]
        for cell in members:
            best = math.inf
            nearest = None
            for target in candidates:
                distance = math.hypot(cell[0] - target[0], cell[1] - target[1])
                if distance < best:
                    best, nearest = distance, target
            if best > worst[0]:
                worst = (best, cell, nearest)
    return worst


# inputs

def read_rows(path):
    """Rows of a DEF as (x0, x1, y, step, orientation), in microns."""
    units = 1000.0
    rows = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                break
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            if words[:1] != ["ROW"]:
                continue
            x, y, orientation = float(words[3]) / units, float(words[4]) / units, words[5]
            columns, lines = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]) / units, float(words[12]) / units
            for index in range(lines):
                rows.append((x, x + columns * step_x, y + index * step_y, step_x, orientation))
    return rows


def unit_of(name, rules):
    return next((unit for pattern, unit in rules if pattern.match(name)), OTHERS)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def grow(box, margin_x, margin_y):
    return (box[0] - margin_x, box[1] - margin_y, box[2] + margin_x, box[3] + margin_y)


def top_place(point, lanes, spine):
    """Strip or channel of the top that holds a point."""
    x, y = point
    if spine[1] <= y <= spine[3]:
        return "spine"
    for name, box in lanes.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return f"over {name}"
    boxes = list(lanes.values())
    if y < min(box[1] for box in boxes):
        return "south strip"
    if y > max(box[3] for box in boxes):
        return "north strip"
    row = sorted((box for box in boxes if box[1] <= y <= box[3]), key=lambda box: box[0])
    if not row:
        return "spine"
    if x < row[0][0]:
        return "west strip"
    if x > row[-1][2]:
        return "east strip"
    for index in range(len(row) - 1):
        if row[index][2] <= x <= row[index + 1][0]:
            return f"channel {index + 1}"
    return "between lanes"


def table(title, header, lines):
    print(f"\n{title}")
    widths = [max(len(str(line[i])) for line in [header] + lines) for i in range(len(header))]
    for line in [header] + lines:
        print("  " + "  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
    print(flush=True)


# checks

def check_groups(report, spares, kinds, groups):
    faults = []
    by_group = defaultdict(lambda: defaultdict(list))
    for name, spare in spares.items():
        by_group[spare["group"]][spare["kind"]].append(name)
    for group in sorted(set(by_group) | set(range(groups))):
        label = f"g{group:02d}"
        if group >= groups:
            faults.append(f"{label} is beyond the {groups} groups")
            continue
        for kind, entry in kinds.items():
            names = by_group[group].get(kind, [])
            if not names:
                faults.append(f"{label} has no {kind}")
            elif len(names) > 1:
                faults.append(f"{label} has {len(names)} {kind}")
            for name in names:
                if spares[name]["master"] != entry["master"]:
                    faults.append(f"{name} is {spares[name]['master']}, wants {entry['master']}")
        for kind in sorted(set(by_group[group]) - set(kinds)):
            faults.append(f"{label} has an unknown kind {kind}")
    total = len(spares)
    want = groups * len(kinds)
    detail = f"{total} spares, wants {groups} groups x {len(kinds)} kinds = {want}"
    if faults:
        detail += f"; {len(faults)} faults: " + "; ".join(faults[:6])
    report.check("groups complete", not faults and total == want, detail)


def check_placement(report, design, macros, spares, rows):
    by_y = defaultdict(list)
    for x0, x1, y, step, orientation in rows:
        by_y[round(y * 1000)].append((x0, x1, step, orientation))

    # index the other cells by row for the overlap test
    occupied = defaultdict(list)
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if component["placed"] is None or master is None or master["class"] == "BLOCK":
            continue
        box = floorplan.instance_box(component["placed"], master["size"])
        occupied[round(box[1] * 1000)].append((box[0], box[2], name))
    for entries in occupied.values():
        entries.sort()
    widest = max((x1 - x0 for entries in occupied.values() for x0, x1, _ in entries), default=0.0)

    unplaced = []
    illegal = []
    overlapping = []
    for name, spare in sorted(spares.items()):
        placed = spare["placed"]
        if placed is None or placed[0] not in ("PLACED", "FIXED") or spare["box"] is None:
            status = placed[0] if placed else "unplaced"
            unplaced.append(f"{name} {status}" if spare["box"] is not None or placed is None else f"{name} without a LEF size")
            continue
        box = spare["box"]
        fits = False
        for x0, x1, step, orientation in by_y.get(round(box[1] * 1000), ()):
            sites = (box[0] - x0) / step
            if (x0 - 1e-6 <= box[0] and box[2] <= x1 + 1e-6 and abs(sites - round(sites)) < 1e-3
                    and placed[3] in ROW_ORIENTATIONS.get(orientation, (orientation,))):
                fits = True
                break
        if not fits:
            illegal.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) {placed[3]}")
        entries = occupied.get(round(box[1] * 1000), [])
        index = bisect.bisect_left(entries, (box[2],)) - 1
        while index >= 0 and entries[index][0] > box[0] - widest - 1e-6:
            x0, x1, other = entries[index]
            if other != name and x0 < box[2] - 1e-6 and box[0] < x1 - 1e-6:
                overlapping.append(f"{name} on {other}")
                break
            index -= 1
    report.check("spares placed", bool(spares) and not unplaced,
                 f"{len(unplaced)} not placed: " + ", ".join(unplaced[:5]) if unplaced else f"{len(spares)} PLACED or FIXED")
    skipped = f"; {len(unplaced)} not checked" if unplaced else ""
    report.check("spares on the core rows", bool(spares) and not illegal and not unplaced,
                 (f"{len(illegal)} off a row, its site grid or its orientation: " + ", ".join(illegal[:5])
                  if illegal else f"{len(rows)} rows") + skipped)
    report.check("spares overlap no cell", bool(spares) and not overlapping and not unplaced,
                 ", ".join(overlapping[:5]) + skipped)


def check_areas(report, spares, areas):
    """Each area is a check name and its (box, label) pairs, none of which a spare may touch."""
    for check, boxes in areas:
        inside = []
        for name, spare in sorted(spares.items()):
            if spare["box"] is None:
                continue
            for box, label in boxes:
                if floorplan.overlaps(spare["box"], box):
                    inside.append(f"{name} in {label}")
                    break
        placed = [spare for spare in spares.values() if spare["box"] is not None]
        report.check(check, bool(placed) and len(placed) == len(spares) and not inside,
                     f"{len(inside)} spares: " + ", ".join(inside[:5]) if inside
                     else f"{len(placed)} of {len(spares)} spares placed and checked")


def read_used(path):
    """Spare pins that a metal change file joins to nets, by spare."""
    used = defaultdict(set)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words or words[0] == "net":
                continue
            if words[0] != "connect" or len(words) != 3 or "/" not in words[1]:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            name, pin = words[1].rsplit("/", 1)
            if name.startswith("spare_"):
                used[name].add(pin)
    return used


def check_connections(report, design, spares, kinds, used=None):
    used = used or {}
    term_net = design["term_net"]
    net_terms = design["net_terms"]
    tielo = {spare["group"]: name for name, spare in spares.items() if spare["kind"] == "tielo"}
    group_inputs = defaultdict(set)
    for name, spare in spares.items():
        for pin in kinds.get(spare["kind"], {}).get("inputs", []):
            group_inputs[spare["group"]].add((name, pin))

    # inputs on the group's tie net
    loose = []
    for name, spare in sorted(spares.items()):
        tie = f"spare_g{spare['group']:02d}_tie"
        for pin in kinds.get(spare["kind"], {}).get("inputs", []):
            if pin in used.get(name, ()):
                continue
            net = term_net.get((name, pin))
            if net != tie:
                loose.append(f"{name}/{pin} on {net or 'no net'}")
    pins = sum(len(entries) for entries in group_inputs.values()) - sum(len(entries) for entries in used.values())
    report.check("spare inputs on their tie net", bool(spares) and not loose,
                 f"{len(loose)} of {pins} pins: " + ", ".join(loose[:5]) if loose else f"{pins} pins")

    # tie nets driven by the group's tielo and nothing else
    faults = []
    for group in sorted(group_inputs):
        tie = f"spare_g{group:02d}_tie"
        terms = set(net_terms.get(tie, []))
        if not terms:
            faults.append(f"{tie} missing")
            continue
        driver = tielo.get(group)
        if driver is None or (driver, "L") not in terms:
            faults.append(f"{tie} not driven by a tielo of g{group:02d}")
        cut = {(name, pin) for name, pins in used.items() for pin in pins}
        extra = terms - (group_inputs[group] - cut) - {(driver, "L")}
        if extra:
            owner, pin = sorted(extra)[0]
            faults.append(f"{tie} reaches {len(extra)} other pins, such as {owner}/{pin}")
    report.check("tie nets driven by their tielo", bool(group_inputs) and not faults,
                 "; ".join(faults[:5]) if faults else f"{len(group_inputs)} nets")

    # A net that holds the output alone counts as unconnected.
    driven = []
    for name, spare in sorted(spares.items()):
        if spare["kind"] == "tielo" or name in used:
            continue
        pin = kinds.get(spare["kind"], {}).get("output")
        net = term_net.get((name, pin))
        if net is not None and len(net_terms.get(net, [])) > 1:
            driven.append(f"{name}/{pin} on {net}")
    report.check("spare outputs unconnected", bool(spares) and not driven,
                 f"{len(driven)} outputs: " + ", ".join(driven[:5]) if driven else "")


def check_used(report, design, spares, used):
    term_net = design["term_net"]
    faults = []
    for name, pins in sorted(used.items()):
        if name not in spares:
            faults.append(f"{name} is no placed spare")
            continue
        for pin in sorted(pins):
            net = term_net.get((name, pin))
            if net is None or net == f"spare_g{spares[name]['group']:02d}_tie":
                faults.append(f"{name}/{pin} on {net or 'no net'}")
    report.check("used spares joined as the change file says", bool(used) and not faults,
                 "; ".join(faults[:5]) if faults else f"{len(used)} spares, {sum(map(len, used.values()))} pins")
    table("Used spares", ("spare", "kind", "group", "pins joined"),
          [(name, spares[name]["kind"] if name in spares else "-", f"g{spares[name]['group']:02d}"
            if name in spares else "-", " ".join(sorted(pins))) for name, pins in sorted(used.items())])


def check_distances(report, logic, spares, kinds, limit, where=""):
    figures = {}
    for kind in kinds:
        targets = [(*centre(spare["box"]), name) for name, spare in spares.items()
                   if spare["kind"] == kind and spare["box"] is not None]
        if not logic or not targets:
            report.check(f"distance to the nearest {kind}{where}", False,
                         "no logic cells" if not logic else "no placed spare of this kind")
            figures[kind] = None
            continue
        distance, cell, target = farthest_cell(logic, targets, max(2.0, limit / 4))
        figures[kind] = {"distance_um": round(distance, 3), "cell": cell[2], "spare": target[2],
                         "cell_at": [round(cell[0], 3), round(cell[1], 3)]}
        report.check(f"distance to the nearest {kind}{where}", distance <= limit,
                     f"{distance:.2f} um, limit {limit:g}, from {cell[2]} at ({cell[0]:.2f}, {cell[1]:.2f})"
                     f" to {target[2]}")
    return figures


def check_ring_reach(report, logic, spares, kinds, used, prefix, limit, wanted, listed):
    """Whole free groups within reach of the ring node.

    A group is within reach when every one of its cells lies within the bound
    of the centroid of the cells whose names start with the prefix."""
    node = [cell for cell in logic if cell[2].startswith(prefix)]
    if not node:
        report.check("whole groups within reach of the ring node", False, f"no placed cell named {prefix}*")
        return None
    middle = (sum(cell[0] for cell in node) / len(node), sum(cell[1] for cell in node) / len(node))
    spread = max(math.hypot(cell[0] - middle[0], cell[1] - middle[1]) for cell in node)

    members = defaultdict(list)
    for name, spare in spares.items():
        members[spare["group"]].append((name, spare))
    groups = []
    for group, cells in sorted(members.items()):
        placed = [(name, centre(spare["box"])) for name, spare in cells if spare["box"] is not None]
        if not placed:
            continue
        whole = (len(placed) == len(cells) and sorted(spare["kind"] for _, spare in cells) == sorted(kinds)
                 and not any(name in used for name, _ in cells))
        distances = [math.hypot(point[0] - middle[0], point[1] - middle[1]) for _, point in placed]
        farthest = max(math.hypot(point[0] - cell[0], point[1] - cell[1]) for _, point in placed for cell in node)
        groups.append({"group": f"g{group:02d}", "whole": whole, "reach_um": round(max(distances), 3),
                       "cells_within": sum(1 for value in distances if value <= limit), "cells": len(cells),
                       "farthest_node_cell_um": round(farthest, 3), "listed": group in listed})
    within = sorted((entry for entry in groups if entry["whole"] and entry["reach_um"] <= limit),
                    key=lambda entry: entry["reach_um"])
    listed_text = ", ".join(f"{entry['group']} {entry['reach_um']:.1f} um" for entry in groups if entry["listed"])
    report.check("whole groups within reach of the ring node", len(within) >= wanted,
                 f"{len(within)} whole free groups within {limit:g} um of the centroid of {len(node)} cells named"
                 f" {prefix}* at ({middle[0]:.2f}, {middle[1]:.2f}), wants {wanted}"
                 + (": " + ", ".join(f"{entry['group']} {entry['reach_um']:.1f} um" for entry in within)
                    if within else "")
                 + (f"; listed beside the node: {listed_text}" if listed_text else ""))
    near = sorted((entry for entry in groups if entry["cells_within"] or entry["listed"]),
                  key=lambda entry: (-entry["cells_within"], entry["reach_um"]))
    table(f"Groups about the ring node ({len(node)} cells, centroid ({middle[0]:.2f}, {middle[1]:.2f}),"
          f" spread {spread:.2f} um)",
          ("group", "cells within reach", "whole and free", "farthest cell from the centroid um",
           "farthest from a node cell um", "listed beside the node"),
          [(entry["group"], f"{entry['cells_within']} of {entry['cells']}", "yes" if entry["whole"] else "no",
            f"{entry['reach_um']:.2f}",
            f"{entry['farthest_node_cell_um']:.2f}", "yes" if entry["listed"] else "")
           for entry in near])
    return {"prefix": prefix, "cells": len(node), "centroid": [round(middle[0], 3), round(middle[1], 3)],
            "spread_um": round(spread, 3), "wanted": wanted, "within": [entry["group"] for entry in within],
            "groups": near}


# report

def read_inputs(args):
    started = time.time()
    print(f"spare report: {args.level}, {args.def_file}", flush=True)
    settings = {}
    for path in args.settings:
        floorplan.read_make(path, settings)

    with open(args.plan) as stream:
        plan = json.load(stream)
    kinds = {entry["kind"]: entry for entry in plan["kinds"]}
    level = plan["levels"][args.level]
    limit = float(level["max_distance_um"])
    listed = []
    if args.list:
        with open(args.list) as stream:
            spare_list = json.load(stream)
        groups = int(spare_list["groups"])
        listed = [int(group) for group in spare_list.get("ring_groups", [])]
        print(f"list: {groups} groups in {args.list}", flush=True)
    else:
        groups = int(level["groups"])
    spine_limit = (float(level["spine_max_distance_um"])
                   if args.level == "rast_top" and not args.spine_spares else None)
    ring_groups = int(level["ring_groups"]) if args.ring_node else None
    print(f"plan: {len(kinds)} kinds, {groups} groups, at most {limit:g} um to each kind", flush=True)

    macros = {}
    vias = {}
    for path in args.lef:
        floorplan.read_lef(path, macros, vias)
    print(f"read {len(macros)} LEF macros", flush=True)

    print(f"reading {args.def_file}", flush=True)
    design = floorplan.read_def(args.def_file, vias)
    if design["die"] is None:
        raise ValueError("the DEF has no DIEAREA")
    rows = read_rows(args.def_file)
    print(f"read {len(design['components'])} components, {len(design['net_terms'])} nets, {len(rows)} rows"
          f" in {time.time() - started:.1f} s", flush=True)

    # forbidden areas of the level
    die = design["die"]
    halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    if args.level == "rast_lane":
        notch = (die[0], die[1], die[0] + float(settings["RAST_NOTCH_WIDTH"]),
                 die[1] + float(settings["RAST_NOTCH_HEIGHT"]))
        areas = {"notch": notch}
    else:
        row_y = [float(value) for value in settings["RAST_ROW_Y"].split()]
        spine = (die[0], row_y[0] + float(settings["RAST_LANE_HEIGHT"]), die[2], row_y[1])
        keepout = tuple(float(value) for value in settings["RAST_KEEPOUT"].split())
        areas = {"spine": spine, "keep-out": keepout}
    used = read_used(args.used) if args.used else {}
    if args.used:
        print(f"{len(used)} spares used by {args.used}", flush=True)
    return {"started": started, "used": used, "kinds": kinds, "groups": groups, "limit": limit, "spine_limit": spine_limit,
            "ring_groups": ring_groups, "listed": listed, "macros": macros,
            "design": design, "rows": rows, "halo": halo, "areas": areas}


def sort_components(design, macros):
    spares = {}
    strays = []
    logic = []
    registers = []
    blocks = {}
    missing = Counter()
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        match = SPARE_NAME.match(name)
        if name.startswith("spare_") and not match:
            strays.append(name)
        if master is None:
            missing[component["master"]] += 1
        box = None
        if master is not None and component["placed"] is not None:
            box = floorplan.instance_box(component["placed"], master["size"])
        if match:
            spares[name] = {"group": int(match.group(1)), "kind": match.group(2), "master": component["master"],
                            "placed": component["placed"], "box": box}
            continue
        if box is None:
            continue
        if master["class"] == "BLOCK":
            blocks[name] = box
            continue
        if component["master"].startswith(FILL_PREFIXES):
            continue
        point = centre(box)
        logic.append((point[0], point[1], name))
        if component["master"].startswith(REGISTER_PREFIXES):
            registers.append((point[0], point[1], name))
    return spares, strays, logic, registers, blocks, missing


def report_kinds(spares, kinds, macros):
    lines = []
    count = 0
    area = 0.0
    for kind, entry in kinds.items():
        members = [spare for spare in spares.values() if spare["kind"] == kind]
        size = macros.get(entry["master"], {}).get("size")
        kind_area = len(members) * size[0] * size[1] if size else float("nan")
        lines.append((kind, entry["master"], len(members), f"{kind_area:.3f}"))
        count += len(members)
        area += kind_area
    others = [spare for spare in spares.values() if spare["kind"] not in kinds]
    if others:
        lines.append(("other", "", len(others), ""))
    lines.append(("total", "", count + len(others), f"{area:.3f}"))
    table("Spares by kind", ("kind", "master", "count", "area um2"), lines)
    return [{"kind": line[0], "master": line[1], "count": line[2], "area_um2": line[3]} for line in lines]


def report_groups(level, spares, groups, registers, blocks, areas):
    rules = LANE_UNITS if level == "rast_lane" else TOP_UNITS
    heading = "unit" if level == "rast_lane" else "region"
    grid = BucketGrid(registers, 5.0)
    members = defaultdict(list)
    for spare in spares.values():
        if spare["box"] is not None:
            members[spare["group"]].append(spare)

    lines = []
    summary = []
    by_unit = defaultdict(list)
    for group in sorted(set(members) | set(range(groups))):
        label = f"g{group:02d}"
        points = [centre(spare["box"]) for spare in members.get(group, [])]
        if not points:
            lines.append((label, 0, "", "", "no placed cell", ""))
            summary.append({"group": label, "cells": 0})
            continue
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(math.hypot(p[0] - middle[0], p[1] - middle[1]) for p in points)

        # vote among the nearest registers, a tie going to the nearest one
        nearest = grid.nearest(middle[0], middle[1], NEAREST_REGISTERS)
        votes = Counter(unit_of(point[2], rules) for _, point in nearest)
        if votes:
            best = max(votes.values())
            unit = next(unit_of(point[2], rules) for _, point in nearest if votes[unit_of(point[2], rules)] == best)
            share = f"{best} of {len(nearest)}"
        else:
            unit, share = OTHERS, "no registers"
        by_unit[unit].append(label)
        line = (label, len(points), f"({middle[0]:.2f}, {middle[1]:.2f})", f"{spread:.2f}", unit, share)
        entry = {"group": label, "cells": len(points), "centre": [round(middle[0], 3), round(middle[1], 3)],
                 "spread_um": round(spread, 3), heading: unit, "votes": share}

        # the strip or channel that holds most of the group
        if level == "rast_top":
            place = Counter(top_place(point, blocks, areas["spine"]) for point in points).most_common(1)[0][0]
            line += (place,)
            entry["place"] = place
        lines.append(line)
        summary.append(entry)

    header = ("group", "cells", "centre um", "spread um", heading, "nearest registers")
    table("Spares by group", header + (("place",) if level == "rast_top" else ()), lines)
    order = [unit for _, unit in rules] + [OTHERS]
    table(f"Groups by {heading}", (heading, "groups", "members"),
          [(unit, len(by_unit[unit]), " ".join(by_unit[unit])) for unit in order])
    return summary, {unit: by_unit[unit] for unit in order}


def report_design(args, report, inputs):
    kinds, macros, design = inputs["kinds"], inputs["macros"], inputs["design"]
    spares, strays, logic, registers, blocks, missing = sort_components(design, macros)
    print(f"{len(spares)} spares, {len(logic)} logic cells, {len(registers)} registers, {len(blocks)} macros",
          flush=True)
    report.check("masters in the LEF", not missing,
                 f"{sum(missing.values())} instances of {len(missing)} masters without a LEF macro, such as "
                 + ", ".join(sorted(missing)[:3]) if missing else "")
    report.check("spare names", not strays, f"{len(strays)} not spare_gNN_KIND: " + ", ".join(sorted(strays)[:5])
                 if strays else "")

    kind_summary = report_kinds(spares, kinds, macros)
    group_summary, unit_summary = report_groups(args.level, spares, inputs["groups"], registers, blocks,
                                                inputs["areas"])

    print("checking groups", flush=True)
    check_groups(report, spares, kinds, inputs["groups"])

    print("checking placement", flush=True)
    check_placement(report, design, macros, spares, inputs["rows"])
    halo_x, halo_y = inputs["halo"]
    if args.level == "rast_lane":
        report.check("tile buffers found", len(blocks) == 4, f"{len(blocks)} macros, wants 4")
        macro_boxes = [(grow(box, halo_x, halo_y), f"the halo of {name}") for name, box in sorted(blocks.items())]
        check_areas(report, spares, [("spares outside the notch", [(inputs["areas"]["notch"], "the notch")]),
                                     ("spares clear of the macros and halos", macro_boxes)])
    else:
        report.check("lanes found", len(blocks) == 6, f"{len(blocks)} macros, wants 6")
        lane_boxes = [(grow(box, halo_x, halo_y), name) for name, box in sorted(blocks.items())]
        areas = [("spares outside the spine", [(inputs["areas"]["spine"], "the spine")])]
        if args.spine_spares:
            areas = []
        check_areas(report, spares, areas + [("spares outside the keep-out", [(inputs["areas"]["keep-out"], "the keep-out")]),
                                             ("spares clear of the lanes", lane_boxes)])

    print("checking connections", flush=True)
    used = inputs["used"]
    check_connections(report, design, spares, kinds, used)
    if used:
        check_used(report, design, spares, used)

    # The top's spine takes no spare, so its cells are held to a bound of their own.
    # Where the spine takes spares, every cell is held to the plan's bound, and the
    # spine's cells are also measured alone.
    measured = [("", logic, inputs["limit"])]
    if args.level == "rast_top":
        spine = inputs["areas"]["spine"]
        inside = [cell for cell in logic if spine[1] <= cell[1] <= spine[3]]
        outside = [cell for cell in logic if not spine[1] <= cell[1] <= spine[3]]
        measured = [("", outside, inputs["limit"]), (" from the spine", inside, inputs["spine_limit"])]
        if args.spine_spares:
            measured = [("", logic, inputs["limit"]), (" from the spine", inside, inputs["limit"])]

    # With a spare list, the bounds are measured to the spares that no change uses.
    targets = spares
    if args.list:
        targets = {name: spare for name, spare in spares.items() if name not in used}
    figures = {}
    for where, cells, limit in measured:
        print(f"checking distances from {len(cells)} logic cells{where}", flush=True)
        started = time.time()
        figures[where.strip() or "logic"] = check_distances(report, cells, targets, kinds, limit, where)
        print(f"distances in {time.time() - started:.1f} s", flush=True)
    for where, kind_figures in figures.items():
        table(f"Largest distance to a spare ({where} cells)", ("kind", "um", "cell", "nearest spare"),
              [(kind, f"{figure['distance_um']:.2f}", figure["cell"], figure["spare"]) if figure
               else (kind, "-", "-", "-") for kind, figure in kind_figures.items()])

    ring = None
    if args.ring_node:
        print(f"checking the groups about the ring node, cells named {args.ring_node}*", flush=True)
        ring = check_ring_reach(report, logic, spares, kinds, used, args.ring_node, inputs["limit"],
                                inputs["ring_groups"], inputs["listed"])

    # The bounds above hold the placement. What a later change can still
    # reach is measured to the spares that are left free, as a figure.
    free_figures = {}
    if used and not args.list:
        free = {name: spare for name, spare in spares.items() if name not in used}
        cells = measured[0][1]
        for kind in kinds:
            targets = [(*centre(spare["box"]), name) for name, spare in free.items()
                       if spare["kind"] == kind and spare["box"] is not None]
            if not targets:
                free_figures[kind] = None
                continue
            distance, cell, target = farthest_cell(cells, targets, max(2.0, inputs["limit"] / 4))
            free_figures[kind] = {"distance_um": round(distance, 3), "cell": cell[2], "spare": target[2]}
        table("Largest distance to a free spare (logic cells), beside the plan's bound", ("kind", "um", "cell",
              "nearest free spare"), [(kind, f"{figure['distance_um']:.2f}", figure["cell"], figure["spare"])
                                      if figure else (kind, "-", "-", "-") for kind, figure in free_figures.items()])
    return {"spares": len(spares), "used": {name: sorted(pins) for name, pins in sorted(used.items())},
            "logic_cells": len(logic), "registers": len(registers), "kinds": kind_summary,
            "groups": group_summary, "by_" + ("unit" if args.level == "rast_lane" else "region"): unit_summary,
            "distances": figures["logic"], **({"free_distances": free_figures} if used and not args.list else {}),
            **({"spine_distances": figures["from the spine"]}
                                               if "from the spine" in figures else {}),
            **({"ring_node": ring} if args.ring_node else {})}


def main():
    parser = argparse.ArgumentParser(description="Report and check the spare cells of a routed lane or top.")
    parser.add_argument("--level", choices=("rast_lane", "rast_top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the spares")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--plan", required=True, help="spare plan (JSON)")
    parser.add_argument("--settings", nargs="+", required=True, help="floorplan and flow make files")
    parser.add_argument("--json", help="summary to write")
    parser.add_argument("--used", help="metal change file whose spares are reported apart")
    parser.add_argument("--list", help="spare list of the layout (JSON), whose group count stands in for the"
                        " plan's; the bounds are then measured to the spares that --used leaves free")
    parser.add_argument("--spine-spares", action="store_true",
                        help="the spine takes spares, and its cells are held to the plan's bound")
    parser.add_argument("--ring-node", metavar="PREFIX",
                        help="cells named PREFIX* form the ring node, which must have the plan's ring_groups"
                        " whole free groups within reach")
    args = parser.parse_args()

    report = Report()
    try:
        inputs = read_inputs(args)
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        report.check("inputs readable", False, f"{type(error).__name__}: {error}")
        print(f"spare report: {report.passed} passed, {report.failed} failed")
        return 2

    try:
        summary = report_design(args, report, inputs)
    except (KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
        report.check("report complete", False, f"{type(error).__name__}: {error}")
        summary = {}
    print(f"report in {time.time() - inputs['started']:.1f} s", flush=True)

    if args.json:
        summary.update({"level": args.level, "def": args.def_file, "max_distance_um": inputs["limit"],
                        "checks": report.entries, "passed": report.passed, "failed": report.failed})
        with open(args.json, "w") as stream:
            json.dump(summary, stream, indent=1)
            stream.write("\n")
        print(f"wrote {args.json}", flush=True)
    print(f"spare report: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
