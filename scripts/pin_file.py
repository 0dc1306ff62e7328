#!/usr/bin/env python3
# Pin file and pin comparison

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import covers, def_statements, parse_points, pin_side, read_make, read_pin  # noqa: E402

# Pin coordinates are compared to one database unit.
SAME = 0.0005

SIDE_ORDER = {"north": 0, "west": 1, "south": 2, "east": 3}


def read_pins(path):
    """Read the outline, signal pins and blockages of a DEF, stopping before its wiring."""
    design = {"units": 1000.0, "die": None, "pins": {}, "blockages": []}
    for section, words in def_statements(path):
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[-1])
            elif words[0] == "DIEAREA":
                units = design["units"]
                points = [(float(p[0]) / units, float(p[1]) / units) for p in parse_points(words)]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            continue
        if section in ("SPECIALNETS", "NETS"):
            break
        if words[0] == section:
            words = words[2:] if len(words) > 1 and words[1].isdigit() else words[1:]
        if not words or words[0] != "-":
            continue
        if section == "PINS":
            read_pin(words, design["units"], design)
        elif section == "BLOCKAGES":
            read_blockage(words, design)
    if design["die"] is None:
        raise ValueError(f"{path} has no DIEAREA")
    design["pins"] = {name: pin for name, pin in design["pins"].items()
                      if pin["use"] not in ("POWER", "GROUND")}
    if not design["pins"]:
        raise ValueError(f"{path} has no signal pin")
    unplaced = [name for name, pin in design["pins"].items() if pin["placed"] is None]
    if unplaced:
        raise ValueError(f"{path}: {len(unplaced)} pins are not placed, such as {unplaced[0]}")
    return design


def read_blockage(words, design):
    kind = words[1]
    layer = words[2] if kind == "LAYER" else None
    units = design["units"]
    points = [(float(p[0]) / units, float(p[1]) / units) for p in parse_points(words)]
    if len(points) < 2:
        return
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    design["blockages"].append({"kind": kind, "layer": layer, "soft": "SOFT" in words,
                                "box": (min(xs), min(ys), max(xs), max(ys))})


def pin_rows(design):
    rows = []
    for name, pin in design["pins"].items():
        x, y, _ = pin["placed"]
        side = pin_side(pin, design["die"]) or "inside"
        rows.append((name, pin["direction"].lower(), pin["layer"] or "-", side, x, y))
    along = {"north": 4, "south": 4, "west": 5, "east": 5}
    return sorted(rows, key=lambda row: (SIDE_ORDER.get(row[3], 9), row[along.get(row[3], 4)], row[0]))


def write_pin_file(design, source, level, output):
    rows = pin_rows(design)
    die = design["die"]
    lines = [f"# {level} pins, read from {source}",
             f"# outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(rows)} signal pins, coordinates in um",
             f"{'name':<24} {'direction':<9} {'layer':<5} {'edge':<6} {'x':>10} {'y':>10}"]
    for name, direction, layer, side, x, y in rows:
        lines.append(f"{name:<24} {direction:<9} {layer:<5} {side:<6} {x:>10.3f} {y:>10.3f}")
    Path(output).write_text("\n".join(lines) + "\n")
    sides = {}
    for row in rows:
        sides[row[3]] = sides.get(row[3], 0) + 1
    print(f"pin file: {output}, " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())), flush=True)


def keepout_blockages(design, keepout):
    return sorted((b["kind"], b["layer"] or "-", tuple(round(v, 3) for v in b["box"]))
                  for b in design["blockages"]
                  if not b["soft"] and covers(b["box"], keepout))


def compare(reference, design, keepout):
    """Return the ceded width, the number of pins compared, and every difference."""
    differences = []
    ceded = (reference["die"][2] - reference["die"][0]) - (design["die"][2] - design["die"][0])
    height = (reference["die"][3] - reference["die"][1]) - (design["die"][3] - design["die"][1])
    if abs(height) > SAME:
        differences.append(("outline", "height", f"{-height:+.3f} um", "same height"))

    # every pin of A, at its own coordinates or moved west with the east edge
    east = []
    for name, pin in sorted(reference["pins"].items()):
        other = design["pins"].get(name)
        side = pin_side(pin, reference["die"])
        rx, ry, _ = pin["placed"]
        if other is None:
            differences.append((name, side or "inside", f"({rx:.3f}, {ry:.3f})", "missing"))
            continue
        x, y, _ = other["placed"]
        new_side = pin_side(other, design["die"])
        want_x = rx - ceded if side == "east" else rx
        if (abs(x - want_x) > SAME or abs(y - ry) > SAME or other["layer"] != pin["layer"]
                or new_side != side):
            differences.append((name, side or "inside",
                                f"({rx:.3f}, {ry:.3f}) {pin['layer']}",
                                f"({x:.3f}, {y:.3f}) {other['layer']} {new_side or 'inside'}, wants x {want_x:.3f}"))
        if side == "east":
            east.append(name)
    for name in sorted(set(design["pins"]) - set(reference["pins"])):
        x, y, _ = design["pins"][name]["placed"]
        differences.append((name, pin_side(design["pins"][name], design["die"]) or "inside", "missing",
                            f"({x:.3f}, {y:.3f})"))

    # east pins in the same order from north to south
    order_a = sorted(east, key=lambda n: (-reference["pins"][n]["placed"][1], n))
    present = [n for n in east if n in design["pins"]]
    order_b = sorted(present, key=lambda n: (-design["pins"][n]["placed"][1], n))
    if [n for n in order_a if n in present] != order_b:
        first = next(i for i, (a, b) in enumerate(zip([n for n in order_a if n in present], order_b)) if a != b)
        differences.append(("east order", "east", order_a[first], order_b[first]))

    # keep-out blockages
    before = keepout_blockages(reference, keepout)
    after = keepout_blockages(design, keepout)
    if not before:
        differences.append(("keep-out", "south", "no blockage over the keep-out", "-"))
    for blockage in sorted(set(before) - set(after)):
        differences.append(("keep-out", "south", f"{blockage[0]} {blockage[1]} {blockage[2]}", "missing"))
    for blockage in sorted(set(after) - set(before)):
        differences.append(("keep-out", "south", "missing", f"{blockage[0]} {blockage[1]} {blockage[2]}"))
    return ceded, len(reference["pins"]), len(east), len(before), differences


def write_comparison(args, reference, design, keepout, output):
    ceded, count, east, blockages, differences = compare(reference, design, keepout)
    width = reference["die"][2] - reference["die"][0]
    off_east = [d for d in differences if d[1] != "east"]
    verdict = "PASS" if not differences else "FAIL"
    summary = (f"pin comparison {verdict}: {count} pins of {args.against} against {args.def_file},"
               f" {east} east pins moved west by the ceded {ceded:.3f} um ({100 * ceded / width:.2f}% of the width),"
               f" {blockages} keep-out blockages, {len(differences)} differences,"
               f" {len(off_east)} off the east edge")
    lines = [summary, "",
             f"{'pin':<24} {'edge':<6} {'revision A':<36} {'this layout'}"]
    for name, side, before, after in differences:
        lines.append(f"{name:<24} {side:<6} {before:<36} {after}")
    if not differences:
        lines.append("(no differences)")
    Path(output).write_text("\n".join(lines) + "\n")
    print(summary, flush=True)
    for line in lines[3:3 + 10]:
        print(f"  {line}", flush=True)
    print(f"pin comparison: report in {output}", flush=True)
    return 1 if differences else 0


def read_pin_file(path):
    """Read a pin file that this script wrote: its outline and every pin."""
    outline = None
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) > 4 and words[1] == "outline" and words[3] == "x":
                    outline = (float(words[2]), float(words[4]))
                continue
            if words[0] == "name" and words[1] == "direction":
                continue
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: unreadable line")
            name, direction, layer, side, x, y = words
            pins[name] = (direction, layer, side, float(x), float(y))
    if outline is None or not pins:
        raise ValueError(f"{path} has no outline or no pin")
    return outline, pins


def compare_pin_file(design, path, output):
    """Compare every pin of a layout with a committed pin file of the same revision."""
    outline, reference = read_pin_file(path)
    die = design["die"]
    differences = []
    size = (die[2] - die[0], die[3] - die[1])
    if abs(size[0] - outline[0]) > SAME or abs(size[1] - outline[1]) > SAME:
        differences.append(("outline", "-", f"{outline[0]:.3f} x {outline[1]:.3f}", f"{size[0]:.3f} x {size[1]:.3f}"))
    rows = {row[0]: row[1:] for row in pin_rows(design)}
    for name, (direction, layer, side, x, y) in sorted(reference.items()):
        row = rows.get(name)
        if row is None:
            differences.append((name, side, f"({x:.3f}, {y:.3f}) {layer}", "missing"))
            continue
        if (row[0] != direction or row[1] != layer or row[2] != side
                or abs(row[3] - x) > SAME or abs(row[4] - y) > SAME):
            differences.append((name, side, f"({x:.3f}, {y:.3f}) {layer} {direction}",
                                f"({row[3]:.3f}, {row[4]:.3f}) {row[1]} {row[0]} {row[2]}"))
    for name in sorted(set(rows) - set(reference)):
        differences.append((name, rows[name][2], "missing", f"({rows[name][3]:.3f}, {rows[name][4]:.3f})"))
    verdict = "PASS" if not differences else "FAIL"
    summary = (f"pin comparison {verdict}: {len(reference)} pins of {path} against this layout,"
               f" {len(differences)} differences")
    lines = [summary, "", f"{'pin':<24} {'edge':<6} {'pin file':<36} {'this layout'}"]
    for name, side, before, after in differences:
        lines.append(f"{name:<24} {side:<6} {before:<36} {after}")
    if not differences:
        lines.append("(no differences)")
    Path(output).write_text("\n".join(lines) + "\n")
    print(summary, flush=True)
    for line in lines[3:3 + 10]:
        print(f"  {line}", flush=True)
    print(f"pin comparison: report in {output}", flush=True)
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser(description="Write a level's pin file from its DEF, and compare the top's pins "
                                                 "with revision A's.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--level", required=True, help="level name for the file's title")
    parser.add_argument("--output", required=True, help="pin file to write")
    parser.add_argument("--against", help="revision A's routed DEF of the same level")
    parser.add_argument("--report", help="comparison report to write, with --against")
    parser.add_argument("--settings", help="floorplan sizes, for the keep-out, with --against")
    parser.add_argument("--against-pins", help="a committed pin file of the same level and revision, which every"
                                               " pin must match")
    args = parser.parse_args()
    if args.against and not (args.report and args.settings):
        parser.error("--against needs --report and --settings")
    if args.against_pins and not args.report:
        parser.error("--against-pins needs --report")

    try:
        print(f"pin file: reading {args.def_file}", flush=True)
        design = read_pins(args.def_file)
        write_pin_file(design, args.def_file, args.level, args.output)
        if args.against_pins:
            print(f"pin comparison: reading {args.against_pins}", flush=True)
            return compare_pin_file(design, args.against_pins, args.report)
        if not args.against:
            return 0
        print(f"pin comparison: reading {args.against}", flush=True)
        reference = read_pins(args.against)
        keepout = tuple(float(v) for v in read_make(args.settings, {})["RAST_KEEPOUT"].split())
        return write_comparison(args, reference, design, keepout, args.report)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"pin file: cannot read the inputs ({type(error).__name__}: {error})", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
