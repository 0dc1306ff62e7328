#!/usr/bin/env python3
# Floorplan sizes

import argparse
import math
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

# ASAP7 placement grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Lane origins, widths and channels snap to 8 sites in x, so that the lane's M3
# and M5 pin tracks (0.036 and 0.048 um pitch) land on the top's tracks.
X_GRID = 0.432
Y_GRID = 4 * ROW_HEIGHT

# Lane standard cells, flops and macros from its synthesis, for each release
# that derives its own outline. Release 1.0's come from run R08 (49,018
# cells), release 2.1's from run R27 (76,371 cells and 10,948 flops, the
# record FIFOs in four more macros). Both figures leave out the buffers that
# placement and repair add, as the floorplan check does.
# Release 2.1's M9 straps under each pad (m9_straps): six of 2 um, the largest
# M9 width that the kit's rules state, 3.1 um apart between centres, so that
# they span 17.5 um centred on the 16 um pad with each centre under it.
# flow/repair/top_config.mk draws the same straps, and the sign-off power
# table feeds each of them under each pad.
RELEASES = {
    "1.0": {"cell_area": 6954.9, "flops": 8096, "macros": 4, "run": "R08", "notch": 48.0,
            "sizes": REPO / "flow" / "floorplan_sizes.mk", "table": REPO / "doc" / "floorplan_sizes.rst"},
    "2.1": {"cell_area": 10234.5, "flops": 10948, "macros": 8, "run": "R27", "notch": 48.0,
            "sizes": REPO / "flow" / "repair" / "floorplan_sizes.mk",
            "table": REPO / "doc" / "floorplan_sizes_2_1.rst",
            "m9_straps": {"count": 6, "width": 2.0, "pitch": 3.1}},
}

LANE_STD_CELL_AREA = RELEASES["1.0"]["cell_area"]
LANE_FLOPS = RELEASES["1.0"]["flops"]
LANE_SYNTHESIS_RUN = RELEASES["1.0"]["run"]

# taps and end caps, as measured in the first placed lane (2,420 cells)
LANE_TAP_AREA = 70.6

# Each flop becomes a scan flop before placement, which is 0.27 um wider
# (SDFHx1 against DFFHQNx1), so the outline is sized for the swapped netlist.
SCAN_FLOP_GROWTH = 0.27 * 0.27

# tile buffer and record FIFO macro
MACRO_COUNT = RELEASES["1.0"]["macros"]
MACRO_WIDTH = 8.36
MACRO_HEIGHT = 33.6

# targets
UTILIZATION = {"a": 0.60, "b": 0.65}
CHANNEL_MAX = 12.0
KEEPOUT_SIZE = 30.0
KEEPOUT_FRACTION = 0.35
REVISION_B_FRACTION = 0.93
ASPECT = 2.0

# bumps: each rail on a 40 um grid, the other rail offset by half of it
BUMP_PITCH = 40.0
BUMP_PAD = 16.0
BUMP_STRAP_WIDTH = 3.2
BUMP_SOURCE_OFFSETS = (-6.0, -2.0, 2.0, 6.0)

# Signal tracks along the strips, counted on the routing layers that run
# with them: M2, M4 and M6 in the horizontal strips, M3, M5 and M7 in the
# east strip. Both sets have the same pitches.
TRACK_PITCHES = (0.036, 0.048, 0.064)

# nets that each strip carries
SPINE_NETS = 380
OUTPUT_NETS = 130
LANES_PER_ROW = 3

# notch and keep-out margin
# The margin leaves room between the keep-out and the lane for the south strip's
# wires, which pass the keep-out through the notch.
NOTCH_NOMINAL = (RELEASES["1.0"]["notch"], 24.0)
KEEPOUT_MARGIN = 4.0


WRITE_OPTIONS = "--write"
MACRO_NAME = "tile buffers"
SIZES_TARGET = "sizes"


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def grid_values(low, high, grid):
    count = int(math.floor(high / grid + 1e-9))
    return [index * grid for index in range(count + 1) if index * grid >= low - 1e-9]


def lane_cell_area(args):
    cells = args.lane_cell_area + args.lane_flops * SCAN_FLOP_GROWTH + LANE_TAP_AREA
    return cells, cells + args.macros * MACRO_WIDTH * MACRO_HEIGHT


def revision_a_channels(lane_width, channel_cap, notch_width):
    """Widest equal west strip and first channel that keep the keep-out in the notch."""
    for channel in reversed(grid_values(0.0, channel_cap, X_GRID)):
        die_width = 3 * lane_width + 2 * channel + 2 * channel_cap
        keepout_x = snap_near(KEEPOUT_FRACTION * die_width, SITE_WIDTH)
        column_1 = 2 * channel + lane_width
        west_margin = keepout_x - column_1
        east_margin = column_1 + notch_width - keepout_x - KEEPOUT_SIZE
        if west_margin >= KEEPOUT_MARGIN and east_margin >= KEEPOUT_MARGIN:
            return {"west": channel, "vertical_1": channel,
                    "vertical_2": channel_cap, "east": channel_cap}
    return None


def revision_b_channels(die_width, lane_width, keepout_x, channel_cap, notch_width):
    """Channels of the narrower die whose smallest is widest, keep-out still in the notch."""
    spare = die_width - 3 * lane_width
    best = None
    for west in grid_values(0.0, channel_cap, X_GRID):
        column_1 = 2 * west + lane_width
        west_margin = keepout_x - column_1
        east_margin = column_1 + notch_width - keepout_x - KEEPOUT_SIZE
        if west_margin < KEEPOUT_MARGIN or east_margin < KEEPOUT_MARGIN:
            continue
        for vertical_2 in grid_values(0.0, channel_cap, X_GRID):
            east = spare - 2 * west - vertical_2
            if east < 0 or east > CHANNEL_MAX:
                continue
            score = (min(west, vertical_2, east), -abs(east - vertical_2))
            if best is None or score > best[0]:
                best = (score, {"west": west, "vertical_1": west,
                                "vertical_2": vertical_2, "east": east})
    return None if best is None else best[1]


def columns(channels, lane_width):
    first = channels["west"]
    second = first + lane_width + channels["vertical_1"]
    third = second + lane_width + channels["vertical_2"]
    return [first, second, third]


def derive(args):
    std_area, cell_area = lane_cell_area(args)
    notch_width = snap_up(args.notch_width, X_GRID)
    notch_height = snap_near(NOTCH_NOMINAL[1], Y_GRID)
    notch_area = notch_width * notch_height
    placeable = {rev: cell_area / UTILIZATION[rev] for rev in "ab"}

    # vertical stack: strips and spine at their cap, notch top clear of the keep-out
    strip_cap_y = snap_down(CHANNEL_MAX, Y_GRID)
    channel_cap_x = snap_down(CHANNEL_MAX, X_GRID)
    south = strip_cap_y
    spine = strip_cap_y
    north = strip_cap_y
    if south + notch_height < KEEPOUT_SIZE + KEEPOUT_MARGIN:
        sys.exit("notch too low for the keep-out: raise the notch or the south strip")

    # lane height: the die closest to 2:1 that keeps the keep-out in the notch in A and B
    candidates = []
    for height in grid_values(60.0, 200.0, Y_GRID):
        widths = {rev: snap_up((placeable[rev] + notch_area) / height, X_GRID) for rev in "ab"}
        channels_a = revision_a_channels(widths["a"], channel_cap_x, notch_width)
        if channels_a is None:
            continue
        die_height = south + 2 * height + spine + north
        die_width_a = 3 * widths["a"] + sum(channels_a.values())
        die_width_b = snap_down(REVISION_B_FRACTION * die_width_a, X_GRID)
        keepout_x = snap_near(KEEPOUT_FRACTION * die_width_a, SITE_WIDTH)
        channels_b = revision_b_channels(die_width_b, widths["b"], keepout_x,
                                         channel_cap_x, notch_width)
        if channels_b is None:
            continue
        aspect = die_width_a / die_height
        candidates.append((abs(aspect - ASPECT), height, widths, channels_a, channels_b,
                           die_height, die_width_a, die_width_b, keepout_x))
    if not candidates:
        sys.exit("no lane height satisfies the channel and keep-out limits")
    _, height, widths, channels_a, channels_b, die_height, die_width_a, die_width_b, \
        keepout_x = min(candidates, key=lambda candidate: candidate[0])

    sizes = {
        "std_area": std_area, "cell_area": cell_area, "placeable": placeable,
        "notch_width": notch_width, "notch_height": notch_height,
        "lane_height": height, "lane_width": widths,
        "south": south, "spine": spine, "north": north,
        "die_height": die_height, "die_width": {"a": die_width_a, "b": die_width_b},
        "channels": {"a": channels_a, "b": channels_b},
        "keepout": (keepout_x, 0.0, keepout_x + KEEPOUT_SIZE, KEEPOUT_SIZE),
        "rows": (south, south + height + spine),
    }
    sizes["columns"] = {rev: columns(sizes["channels"][rev], widths[rev]) for rev in "ab"}

    # centre the bump array on revision A, with every pad inside the die
    half = BUMP_PITCH / 2
    span_x = snap_down(die_width_a - BUMP_PAD, half)
    span_y = snap_down(die_height - BUMP_PAD, half)
    sizes["bump_origin"] = (round((die_width_a - span_x) / 2, 3), round((die_height - span_y) / 2, 3))
    return sizes


def bumps(sizes, rev):
    """Bump centres of one revision by rail."""
    x0, y0 = sizes["bump_origin"]
    half = BUMP_PITCH / 2
    reach_x = sizes["die_width"][rev] - BUMP_PAD / 2
    reach_y = sizes["die_height"] - BUMP_PAD / 2
    result = {"VDD": [], "VSS": []}
    column = 0
    while x0 + column * half <= reach_x + 1e-6:
        row = column % 2
        while y0 + row * half <= reach_y + 1e-6:
            net = "VDD" if column % 2 == 0 else "VSS"
            result[net].append((round(x0 + column * half, 3), round(y0 + row * half, 3)))
            row += 2
        column += 1
    return result


def report(sizes, args):
    out = []
    line = out.append
    std = sizes["std_area"]
    macros = args.macros * MACRO_WIDTH * MACRO_HEIGHT
    notch_area = sizes["notch_width"] * sizes["notch_height"]
    height = sizes["lane_height"]

    line("Lane cell area")
    line(f"  synthesized      {args.lane_cell_area:,.1f} um2 of standard cells")
    line(f"  scan swap        {args.lane_flops:,} flops x {SCAN_FLOP_GROWTH:.4f} um2"
         f" = {args.lane_flops * SCAN_FLOP_GROWTH:,.1f} um2")
    line(f"  taps, end caps   {LANE_TAP_AREA:,.1f} um2")
    line(f"  standard cells   {std:,.1f} um2")
    line(f"  {MACRO_NAME:<16} {args.macros} x {MACRO_WIDTH} x {MACRO_HEIGHT} um = {macros:,.1f} um2")
    line(f"  L                {sizes['cell_area']:,.1f} um2")
    line("")

    line("Lane outline (same height in A and B, notch in the south-west corner)")
    line(f"  notch            {sizes['notch_width']:.3f} x {sizes['notch_height']:.3f} um"
         f" = {notch_area:,.1f} um2")
    for rev in "ab":
        util = UTILIZATION[rev]
        width = sizes["lane_width"][rev]
        area = width * height - notch_area
        line(f"  revision {rev.upper()}       L / {util:.2f} = {sizes['placeable'][rev]:,.1f} um2 placeable,"
             f" + notch = {sizes['placeable'][rev] + notch_area:,.1f} um2")
        line(f"                   width = {sizes['placeable'][rev] + notch_area:,.1f} / {height:.2f}"
             f" -> {width:.3f} um (grid {X_GRID}), utilization {100 * sizes['cell_area'] / area:.2f}%")
    line(f"  height           {height:.2f} um, chosen on the {Y_GRID:.2f} um grid for a die"
         f" closest to {ASPECT:.0f}:1")
    placeable_ratio = ((sizes["lane_width"]["a"] * height - notch_area)
                       / (sizes["lane_width"]["b"] * height - notch_area))
    line(f"  area A / B       {placeable_ratio:.4f} (target 65/60 = {65 / 60:.4f})")
    line("")

    line("Die height")
    line(f"  south strip + 2 x lane + spine + north strip = {sizes['south']:.2f} + 2 x {height:.2f}"
         f" + {sizes['spine']:.2f} + {sizes['north']:.2f} = {sizes['die_height']:.2f} um")
    line("")

    line("Die width and channels (west strip, channel 1, channel 2, east strip)")
    for rev in "ab":
        ch = sizes["channels"][rev]
        width = sizes["lane_width"][rev]
        die = sizes["die_width"][rev]
        line(f"  revision {rev.upper()}       {ch['west']:.3f} + {width:.3f} + {ch['vertical_1']:.3f}"
             f" + {width:.3f} + {ch['vertical_2']:.3f} + {width:.3f} + {ch['east']:.3f} = {die:.3f} um")
    ratio_b = sizes["die_width"]["b"] / sizes["die_width"]["a"]
    line(f"  B / A            {sizes['die_width']['b']:.3f} / {sizes['die_width']['a']:.3f}"
         f" = {100 * ratio_b:.2f}% (at most {100 * REVISION_B_FRACTION:.0f}%, snapped down)")
    line(f"  aspect A         {sizes['die_width']['a']:.3f} / {sizes['die_height']:.2f}"
         f" = {sizes['die_width']['a'] / sizes['die_height']:.3f}")
    line("")

    keepout = sizes["keepout"]
    line("Keep-out and notch of the south lane in column 1")
    line(f"  keep-out         x = {KEEPOUT_FRACTION:.2f} x {sizes['die_width']['a']:.3f}"
         f" = {keepout[0]:.3f} to {keepout[2]:.3f} um, y = 0 to {keepout[3]:.1f} um")
    notch_top = sizes["south"] + sizes["notch_height"]
    for rev in "ab":
        column_1 = sizes["columns"][rev][1]
        notch_east = column_1 + sizes["notch_width"]
        line(f"  revision {rev.upper()}       notch x = {column_1:.3f} to {notch_east:.3f},"
             f" y = {sizes['south']:.2f} to {notch_top:.2f};"
             f" margins west {keepout[0] - column_1:.3f}, east {notch_east - keepout[2]:.3f},"
             f" north {notch_top - keepout[3]:.2f} um")
    line("")

    x0, y0 = sizes["bump_origin"]
    line(f"Bumps ({BUMP_PAD:g} um pads, {BUMP_PITCH:g} um apart on each rail, VSS offset {BUMP_PITCH / 2:g} um in x and y)")
    line(f"  VDD at ({x0:.3f} + {BUMP_PITCH:g}i, {y0:.3f} + {BUMP_PITCH:g}j), over M9 straps {BUMP_STRAP_WIDTH:g} um wide")
    for rev in "ab":
        counts = {net: len(points) for net, points in bumps(sizes, rev).items()}
        line(f"  revision {rev.upper()}       {counts['VDD']} VDD and {counts['VSS']} VSS bumps")
    line("")

    line("Lane origins (south row R0, north row MX)")
    for rev in "ab":
        xs = ", ".join(f"{x:.3f}" for x in sizes["columns"][rev])
        line(f"  revision {rev.upper()}       x = {xs}; y = {sizes['rows'][0]:.2f}, {sizes['rows'][1]:.2f}")
    return "\n".join(out)


def power_sources(sizes, rev, straps=None):
    """Feed points on the M9 straps under each pad, as the sign-off power table takes them."""
    out = []
    if straps is None:
        shifts = [0.0]
    else:
        middle = (straps["count"] - 1) / 2
        shifts = [(index - middle) * straps["pitch"] for index in range(straps["count"])]
    for net, centres in bumps(sizes, rev).items():
        points = [f'["M9", {x + shift:.3f}, {y + offset:.3f}]' for x, y in centres for shift in shifts
                  for offset in BUMP_SOURCE_OFFSETS]
        out.append(f"sources.{net} = [\n    " + ",\n    ".join(points) + ",\n]")
    return "\n".join(out)


def sizes_text(sizes):
    def number(value):
        return f"{value:.3f}".rstrip("0").rstrip(".")

    lines = [
        "# Floorplan sizes",
        "",
        f"# Written by scripts/floorplan_sizes.py {WRITE_OPTIONS}. Change the script, then rerun it.",
        "",
        "# lane outline",
        f"export RAST_LANE_HEIGHT = {number(sizes['lane_height'])}",
        f"export RAST_LANE_WIDTH_A = {number(sizes['lane_width']['a'])}",
        f"export RAST_LANE_WIDTH_B = {number(sizes['lane_width']['b'])}",
        f"export RAST_NOTCH_WIDTH = {number(sizes['notch_width'])}",
        f"export RAST_NOTCH_HEIGHT = {number(sizes['notch_height'])}",
        "",
        "# die",
        f"export RAST_DIE_HEIGHT = {number(sizes['die_height'])}",
        f"export RAST_DIE_WIDTH_A = {number(sizes['die_width']['a'])}",
        f"export RAST_DIE_WIDTH_B = {number(sizes['die_width']['b'])}",
        "",
        "# strips and channels",
        f"export RAST_STRIP_SOUTH = {number(sizes['south'])}",
        f"export RAST_SPINE = {number(sizes['spine'])}",
        f"export RAST_STRIP_NORTH = {number(sizes['north'])}",
    ]
    for rev in "ab":
        ch = sizes["channels"][rev]
        suffix = rev.upper()
        lines += [
            f"export RAST_STRIP_WEST_{suffix} = {number(ch['west'])}",
            f"export RAST_CHANNEL_1_{suffix} = {number(ch['vertical_1'])}",
            f"export RAST_CHANNEL_2_{suffix} = {number(ch['vertical_2'])}",
            f"export RAST_STRIP_EAST_{suffix} = {number(ch['east'])}",
        ]
    lines += [
        "",
        "# lane origins",
        f"export RAST_ROW_Y = {' '.join(number(y) for y in sizes['rows'])}",
        f"export RAST_COLUMN_X_A = {' '.join(number(x) for x in sizes['columns']['a'])}",
        f"export RAST_COLUMN_X_B = {' '.join(number(x) for x in sizes['columns']['b'])}",
        "",
        "# monitor keep-out",
        f"export RAST_KEEPOUT = {' '.join(number(v) for v in sizes['keepout'])}",
        "",
        "# bumps and the M9 straps under them",
        f"export RAST_BUMP_X0 = {number(sizes['bump_origin'][0])}",
        f"export RAST_BUMP_Y0 = {number(sizes['bump_origin'][1])}",
        f"export RAST_BUMP_PITCH = {number(BUMP_PITCH)}",
        f"export RAST_BUMP_PAD = {number(BUMP_PAD)}",
        f"export RAST_BUMP_STRAP_WIDTH = {number(BUMP_STRAP_WIDTH)}",
        "",
        "# targets held by the floorplan check",
        f"export RAST_CHANNEL_MAX = {number(CHANNEL_MAX)}",
        f"export RAST_UTILIZATION_A = {number(100 * UTILIZATION['a'])}",
        f"export RAST_UTILIZATION_B = {number(100 * UTILIZATION['b'])}",
        f"export RAST_LANE_CELL_AREA = {sizes['cell_area']:.1f}",
        "",
    ]
    return "\n".join(lines)

def tracks(width):
    return sum(math.floor(width / pitch + 1e-9) for pitch in TRACK_PITCHES)


def rst_table(title, header, rows):
    """A simple reStructuredText table, one cell list per row, lines split on newlines."""
    columns = len(header)
    cells = [header] + rows
    widths = [max(len(line) for row in cells for line in row[index].split("\n"))
              for index in range(columns)]
    rule = "  ".join("=" * width for width in widths)

    def emit(row):
        split = [cell.split("\n") for cell in row]
        depth = max(len(lines) for lines in split)
        out = []
        for index in range(depth):
            parts = [(lines[index] if index < len(lines) else "").ljust(width)
                     for lines, width in zip(split, widths)]
            out.append("   " + "  ".join(parts).rstrip())
        return out

    out = [f".. table:: {title}", ""]
    out += ["   " + rule] + emit(header) + ["   " + rule]
    for row in rows:
        out += emit(row)
    out += ["   " + rule, ""]
    return out


def table_text(sizes, args):
    height = sizes["lane_height"]
    notch_area = sizes["notch_width"] * sizes["notch_height"]
    macros = args.macros * MACRO_WIDTH * MACRO_HEIGHT
    die_a = sizes["die_width"]["a"]
    keepout = sizes["keepout"]
    notch_top = sizes["south"] + sizes["notch_height"]

    def both(text_of):
        return [text_of(rev) for rev in "ab"]

    def utilization(rev):
        area = sizes["lane_width"][rev] * height - notch_area
        return f"{100 * sizes['cell_area'] / area:.2f}%"

    def die_width(rev):
        if rev == "a":
            return f"{die_a:.3f} um"
        return f"{sizes['die_width']['b']:.3f} um ({100 * sizes['die_width']['b'] / die_a:.2f}% of A)"

    def lane_columns(rev):
        xs = [f"{x:.3f}" for x in sizes["columns"][rev]]
        return f"{xs[0]}, {xs[1]},\n{xs[2]} um"

    def notch_x(rev):
        column_1 = sizes["columns"][rev][1]
        return f"{column_1:.3f} to {column_1 + sizes['notch_width']:.3f} um"

    def margins(rev):
        column_1 = sizes["columns"][rev][1]
        west = keepout[0] - column_1
        east = column_1 + sizes["notch_width"] - keepout[2]
        return f"{west:.2f} um west,\n{east:.2f} um east,\n{notch_top - keepout[3]:.2f} um north"

    def bump_count(rev):
        points = bumps(sizes, rev)
        return f"{len(points['VDD'])} VDD, {len(points['VSS'])} VSS"

    lines = [
        f".. Generated by scripts/floorplan_sizes.py {WRITE_OPTIONS} (make {SIZES_TARGET}) from the",
        f"   lane synthesis of run {args.synthesis_run}. Change the script, then rerun it.",
        "",
    ]

    area_rows = [
        ["synthesized standard cells", f"{args.lane_cell_area:,.1f}"],
        [f"scan flops ({args.lane_flops:,} x {SCAN_FLOP_GROWTH:.4f} um2)",
         f"{args.lane_flops * SCAN_FLOP_GROWTH:,.1f}"],
        ["taps and end caps", f"{LANE_TAP_AREA:,.1f}"],
        ["standard cells", f"{sizes['std_area']:,.1f}"],
        [f"{MACRO_NAME} ({args.macros} x {MACRO_WIDTH} x {MACRO_HEIGHT} um)", f"{macros:,.1f}"],
        ["lane cell area L", f"{sizes['cell_area']:,.1f}"],
        [f"notch ({sizes['notch_width']:.3f} x {sizes['notch_height']:.2f} um)", f"{notch_area:,.1f}"],
    ]
    lines += rst_table(f"Lane area (run {args.synthesis_run} synthesis)", ["Item", "um2"], area_rows)

    size_rows = [
        ["lane height"] + both(lambda rev: f"{height:.2f} um"),
        ["lane width"] + both(lambda rev: f"{sizes['lane_width'][rev]:.3f} um"),
        ["lane utilization"] + both(utilization),
        ["die height"] + both(lambda rev: f"{sizes['die_height']:.2f} um"),
        ["die width"] + both(die_width),
        ["width over height"] + both(lambda rev: f"{sizes['die_width'][rev] / sizes['die_height']:.3f}"),
        ["west strip"] + both(lambda rev: f"{sizes['channels'][rev]['west']:.3f} um"),
        ["channel 1"] + both(lambda rev: f"{sizes['channels'][rev]['vertical_1']:.3f} um"),
        ["channel 2"] + both(lambda rev: f"{sizes['channels'][rev]['vertical_2']:.3f} um"),
        ["east strip"] + both(lambda rev: f"{sizes['channels'][rev]['east']:.3f} um"),
        ["south strip, spine, north strip"] + both(lambda rev: f"{sizes['south']:.2f} um"),
        ["lane columns from the west (x)"] + both(lane_columns),
        ["lane rows from the south (y)"] + both(lambda rev: f"{sizes['rows'][0]:.2f}, {sizes['rows'][1]:.2f} um"),
        ["keep-out (x)"] + both(lambda rev: f"{keepout[0]:.3f} to {keepout[2]:.3f} um"),
        ["notch of ``u_lane4`` (x)"] + both(notch_x),
        ["keep-out to notch edge"] + both(margins),
        ["bumps"] + both(bump_count),
    ]
    lines += rst_table("Floorplan sizes", ["Size", "Revision A", "Revision B"], size_rows)

    strip = sizes["south"]
    passage = notch_top - keepout[3]
    row_nets = LANES_PER_ROW * OUTPUT_NETS
    regions = [
        ("spine", strip, SPINE_NETS),
        ("north or south strip, east end", strip, row_nets),
        ("east strip, revision A", sizes["channels"]["a"]["east"], row_nets),
        ("east strip, revision B", sizes["channels"]["b"]["east"], row_nets),
        ("over the keep-out", passage, OUTPUT_NETS),
    ]
    track_rows = [[name, f"{width:.2f} um", f"{tracks(width)}", f"{nets}",
                   f"{100 * nets / tracks(width):.0f}%"] for name, width, nets in regions]
    lines += rst_table("Signal tracks in the strips",
                              ["Region", "Width", "Tracks", "Nets", "Tracks in use"], track_rows)
    return "\n".join(lines)


def write_if_changed(path, text):
    # Leave an unchanged file alone, because the layout stages restart when
    # the settings file is newer than their databases.
    name = path.relative_to(REPO)
    if path.exists() and path.read_text() == text:
        print(f"{name} is up to date")
        return
    path.write_text(text)
    print(f"wrote {name}")


def main():
    parser = argparse.ArgumentParser(description="Derive the floorplan sizes of both revisions.")
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.0",
                        help="the release whose outline to derive (default 1.0, which releases up to 2.0 keep)")
    parser.add_argument("--lane-cell-area", type=float,
                        help="standard cell area of one lane in um2, from synthesis (default: the release's)")
    parser.add_argument("--lane-flops", type=int,
                        help="flops of one lane, from synthesis (default: the release's)")
    parser.add_argument("--sources", choices=("a", "b"),
                        help="print the bump feed points of a revision for the sign-off power table")
    parser.add_argument("--print", choices=("sizes", "table"), dest="emit",
                        help="print the make settings or the document's tables, as --write would write them")
    parser.add_argument("--write", action="store_true",
                        help="write the release's make settings and document table")
    args = parser.parse_args()

    global WRITE_OPTIONS, SIZES_TARGET, MACRO_NAME
    release = RELEASES[args.release]
    if args.lane_cell_area is None:
        args.lane_cell_area = release["cell_area"]
    if args.lane_flops is None:
        args.lane_flops = release["flops"]
    args.notch_width = release["notch"]
    args.macros = release["macros"]
    args.synthesis_run = release["run"]
    if args.release != "1.0":
        WRITE_OPTIONS = f"--release {args.release} --write"
        MACRO_NAME = "macros"
        SIZES_TARGET = "repair-sizes"

    sizes = derive(args)
    if args.sources:
        print(power_sources(sizes, args.sources, release.get("m9_straps")))
        return
    if args.emit == "sizes":
        sys.stdout.write(sizes_text(sizes))
        return
    if args.emit == "table":
        sys.stdout.write(table_text(sizes, args))
        return
    print(report(sizes, args))
    if args.write:
        print()
        write_if_changed(release["sizes"], sizes_text(sizes))
        write_if_changed(release["table"], table_text(sizes, args))


if __name__ == "__main__":
    main()
