#!/usr/bin/env python3
# Floorplan check

import argparse
import re
import sys
from pathlib import Path

# Placing a macro may snap it by up to a track pitch.
TOLERANCE = 0.11

# DEF orientation names for R0, MX, MY and R180
ORIENTATION_NAMES = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180",
                     "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

TOP_PIN_SIDES = [
    (re.compile(r"^trap_"), "west"),
    (re.compile(r"^pix\d_"), "east"),
    (re.compile(r"^(clk|rst_n|ring_.*|scan_.*)$"), "north"),
]
LANE_PIN_SIDES = [
    (re.compile(r"^pix_"), "south"),
    (re.compile(r"^(clk|rst_n|trap_.*|cfg_.*|scan_.*)$"), "north"),
]


class Results:
    def __init__(self, listed=None):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.listed = listed or {}

    def check(self, name, ok, detail=""):
        # A miss that the pending list names stays open, not failed.
        if ok:
            self.passed += 1
            status = "PASS"
        elif name in self.listed:
            self.open += 1
            status = "OPEN"
            detail = f"{detail}, listed in the pending list as {self.listed[name]}"
        else:
            self.failed += 1
            status = "FAIL"
        print(f"{status}  {name}" + (f": {detail}" if detail else ""), flush=True)


def pending_keys(path):
    """The first word of each row of a pending list."""
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


# settings

def read_make(path, variables):
    """Read the plain assignments of a make file. Includes are not followed, so
    every file is named on the command line."""
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$")
    text = Path(path).read_text().replace("\\\n", " ")
    for raw in text.splitlines():
        line = raw.split("#", 1)[0].rstrip()
        match = pattern.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = " ".join(value.split())
        if operator == "?=" and name in variables:
            continue
        if operator == "+=" and name in variables:
            variables[name] = (variables[name] + " " + value).strip()
        else:
            variables[name] = value
    return variables


# LEF

def read_lef(path, macros, vias):
    macro = None
    via = None
    pin = None
    in_obs = False
    layer = None
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}, "obs": []}
            macros[words[1]] = macro
        elif key == "VIA" and macro is None and len(words) > 1:
            via = set()
            vias[words[1]] = via
        elif key == "END" and macro is not None and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        elif key == "END" and via is not None and len(words) > 1 and words[1] in vias:
            via = None
        elif macro is not None:
            if key == "CLASS":
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                in_obs = False
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer is not None:
                values = words[3:] if words[1] == "MASK" else words[1:]
                rect = tuple(float(value) for value in values[:4])
                if in_obs:
                    macro["obs"].append((layer, rect))
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
        elif via is not None and key == "LAYER":
            via.add(words[1])


# DEF

def def_statements(path):
    """Yield (section, words) for every statement of a DEF file."""
    sections = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS")
    section = None
    buffer = []
    ending = False
    with open(path) as stream:
        for raw in stream:
            for word in raw.split("#", 1)[0].replace(";", " ; ").split():
                # END of a section carries no semicolon
                if ending:
                    ending = False
                    if word == section:
                        section = None
                    continue
                if word == "END" and not buffer:
                    ending = True
                    continue
                if word in sections and not buffer and section is None:
                    section = word
                if word == ";":
                    yield section, buffer
                    buffer = []
                else:
                    buffer.append(word)


def parse_points(words):
    points = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            points.append(words[index + 1:end])
            index = end + 1
        else:
            index += 1
    return points


def read_def(path, vias):
    design = {"units": 1000.0, "die": None, "components": {}, "pins": {}, "blockages": [],
              "wires": [], "vias": [], "signal_layers": set(), "net_terms": {}, "term_net": {}}
    units = 1000.0
    for section, words in def_statements(path):
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[-1])
                design["units"] = units
            elif words[0] == "DIEAREA":
                points = [(float(p[0]) / units, float(p[1]) / units) for p in parse_points(words)]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
                design["die_points"] = points
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
            words = words[2:] if len(words) > 1 and words[1].isdigit() else words[1:]
            if not words:
                continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            read_component(words, units, design)
        elif section == "PINS":
            read_pin(words, units, design)
        elif section == "BLOCKAGES":
            read_blockage(words, units, design)
        elif section in ("SPECIALNETS", "NETS"):
            if section == "NETS":
                read_connections(words, design)
            read_wiring(words, units, design, section == "SPECIALNETS")
        elif section == "VIAS":
            layers = set()
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON") and index + 1 < len(words):
                    layers.add(words[index + 1])
                if word == "LAYERS":
                    layers.update(words[index + 1:index + 4])
            vias[words[1]] = layers
    return design


def read_connections(words, design):
    net = words[1].replace("\\", "")
    terms = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        owner, pin = words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")
        term = ("PIN", pin) if owner == "PIN" else (owner, pin)
        terms.append(term)
        design["term_net"][term] = net
        index += 4
    design["net_terms"][net] = terms


def read_component(words, units, design):
    name, master = words[1].replace("\\", ""), words[2]
    placed = None
    source = "NETLIST"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            point = parse_points(words[index:index + 5])[0]
            placed = (word, float(point[0]) / units, float(point[1]) / units, words[index + 5])
        elif word == "SOURCE":
            source = words[index + 1]
    design["components"][name] = {"master": master, "placed": placed, "source": source}


def read_pin(words, units, design):
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "layer": None,
           "rect": None, "placed": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            pin["layer"] = words[index + 1]
            points = parse_points(words[index + 2:index + 10])
            pin["rect"] = [float(v) / units for v in points[0] + points[1]]
        elif word in ("PLACED", "FIXED", "COVER"):
            point = parse_points(words[index:index + 5])[0]
            pin["placed"] = (float(point[0]) / units, float(point[1]) / units, words[index + 5])
        index += 1
    design["pins"][pin["name"]] = pin


def read_blockage(words, units, design):
    kind = words[1]
    layer = words[2] if kind == "LAYER" else None
    points = [(float(p[0]) / units, float(p[1]) / units) for p in parse_points(words)]
    if len(points) >= 2:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        design["blockages"].append((kind, layer, (min(xs), min(ys), max(xs), max(ys))))


def rectangle_values(words, index):
    """Read four numbers from one or two bracketed groups starting at index."""
    values = []
    while len(values) < 4 and index < len(words):
        if words[index] not in ("(", ")"):
            values.append(words[index])
        index += 1
    return [float(value) for value in values], index + (1 if index < len(words) and words[index] == ")" else 0)


def read_wiring(words, units, design, special):
    net = words[1]
    index = 2
    layer = None
    width = 0.0
    last = None
    skip_value = ("SHAPE", "STYLE", "MASK", "TAPERRULE", "USE", "SOURCE", "WEIGHT")
    while index < len(words):
        word = words[index]
        # Signal wires carry no width in DEF: give them the thinnest, so that a
        # straight wire still has an area to overlap.
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            index += 2
            width = 0.018
            last = None
            if special and index < len(words) and re.match(r"^\d+$", words[index]):
                width = float(words[index]) / units
                index += 1
            if not special:
                design["signal_layers"].add(layer)
            continue

        # a rectangle of its own layer, or a patch relative to the last point
        if word == "RECT" and index + 1 < len(words) and words[index + 1] != "(":
            rectangle_layer = words[index + 1]
            values, index = rectangle_values(words, index + 2)
            design["wires"].append((net, rectangle_layer, tuple(value / units for value in values)))
            continue
        if word == "RECT" and last is not None:
            values, index = rectangle_values(words, index + 1)
            offsets = [value / units for value in values]
            design["wires"].append((net, layer, (last[0] + offsets[0], last[1] + offsets[1],
                                                 last[0] + offsets[2], last[1] + offsets[3])))
            continue

        if word == "(" and layer is not None:
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" and last else float(values[0]) / units
            y = last[1] if values[1] == "*" and last else float(values[1]) / units
            if last is not None:
                half = width / 2
                box = (min(x, last[0]) - half, min(y, last[1]) - half,
                       max(x, last[0]) + half, max(y, last[1]) + half)
                design["wires"].append((net, layer, box))
            last = (x, y)
            index = end + 1
            continue
        if word in skip_value:
            index += 2
            continue
        if layer is not None and last is not None and re.match(r"^[A-Za-z]", word) and word not in ("VIRTUAL", "TAPER"):
            design["vias"].append((net, word, last))
        index += 1


# geometry

def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def instance_box(placed, size):
    _, x, y, orient = placed
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def local_box(placed, size, box):
    """Map a rectangle in a master's own coordinates onto the die."""
    _, x, y, orient = placed
    width, height = size
    x0, y0, x1, y1 = box
    name = ORIENTATION_NAMES.get(orient, orient)
    if name == "MX":
        x0, y0, x1, y1 = x0, height - y1, x1, height - y0
    elif name == "MY":
        x0, y0, x1, y1 = width - x1, y0, width - x0, y1
    elif name == "R180":
        x0, y0, x1, y1 = width - x1, height - y1, width - x0, height - y0
    elif name != "R0":
        raise ValueError(f"orientation {orient} is not used in this floorplan")
    return (x + x0, y + y0, x + x1, y + y1)


def metal_index(layer):
    match = re.match(r"^M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def pin_side(pin, die):
    if pin["placed"] is None:
        return None
    x, y, _ = pin["placed"]
    sides = []
    if abs(x - die[0]) < 0.5:
        sides.append("west")
    if abs(x - die[2]) < 0.5:
        sides.append("east")
    if abs(y - die[1]) < 0.5:
        sides.append("south")
    if abs(y - die[3]) < 0.5:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def cell_area(design, macros, sources=("NETLIST", "DIST", "TIMING", "USER")):
    """Area of cells, taps and macros from the given DEF sources, fill left out."""
    total = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None or master["name"].startswith(("FILLER", "DECAP")):
            continue
        if component["source"] in sources:
            total += master["size"][0] * master["size"][1]
    return total


# checks

def check_pin_sides(results, design, rules):
    die = design["die"]
    signal_pins = [p for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")]
    unplaced = [p["name"] for p in signal_pins if p["placed"] is None]
    results.check("pins placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else
                  f"{len(signal_pins)} signal pins")
    wrong = []
    unmatched = []
    for pin in signal_pins:
        base = pin["name"].split("[")[0]
        expected = next((side for pattern, side in rules if pattern.match(base)), None)
        if expected is None:
            unmatched.append(pin["name"])
            continue
        side = pin_side(pin, die)
        if side != expected:
            wrong.append(f"{pin['name']} on {side or 'no edge'}, wants {expected}")
    results.check("pin sides", not wrong and not unmatched,
                  "; ".join(wrong[:5] + [f"{name} has no side rule" for name in unmatched[:5]]))
    return signal_pins


def check_layers(results, design, settings, top_layer, lane_masters, macros, vias, level):
    setting = settings.get("MAX_ROUTING_LAYER", "")
    results.check("routing layers (settings)", setting == top_layer,
                  f"MAX_ROUTING_LAYER = {setting or 'unset'}, wants {top_layer}")
    limit = metal_index(top_layer)
    high = sorted(layer for layer in design["signal_layers"] if (metal_index(layer) or 0) > limit)
    results.check("routing layers (signal wires)", not high,
                  f"signal wires on {', '.join(high)}" if high else f"none above {top_layer}")
    if level == "top":
        for master_name in lane_masters:
            master = macros[master_name]
            shapes = [shape for pin in master["pins"].values() for shape in pin["shapes"]] + master["obs"]
            above = sorted({layer for layer, _ in shapes if (metal_index(layer) or 0) > 6})
            results.check(f"lane abstract {master_name} within M1-M6", not above,
                          f"shapes on {', '.join(above)}" if above else "")
            notch = (0.0, 0.0, float(settings["RAST_NOTCH_WIDTH"]), float(settings["RAST_NOTCH_HEIGHT"]))
            blocked = sorted({layer for layer, box in shapes if overlaps(box, notch)})
            results.check(f"lane abstract {master_name} leaves the notch open", not blocked,
                          f"shapes on {', '.join(blocked)}" if blocked else "")


def is_repeater(macros, master):
    cell = macros.get(master)
    if cell is None:
        return False
    signals = {name for name, pin in cell["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    return signals == {"A", "Y"}


def scan_sinks(design, macros, net):
    """Scan inputs that a net reaches, directly or through buffers and inverters."""
    sinks = []
    inversions = {}
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in design["net_terms"].get(current, []):
            master = "" if owner == "PIN" else design["components"].get(owner, {}).get("master", "")
            if owner == "PIN" and pin.startswith("scan_out["):
                sinks.append((owner, pin))
            elif master.startswith("SDFH") and pin == "SI":
                sinks.append((owner, pin))
            elif master.startswith("DLL") and pin == "D":
                sinks.append((owner, pin))
            elif master == "rast_lane" and pin.startswith("scan_in["):
                sinks.append((owner, pin))
            elif pin == "A" and is_repeater(macros, master):
                output = design["term_net"].get((owner, "Y"))
                if output:
                    pending.append((output, inverted + ("INV" in master)))
                continue
            else:
                continue
            inversions[sinks[-1]] = inverted
    return sinks, inversions


def check_scan(results, design, macros, chain_count, lane_chains):
    """Walk every chain from its scan_in pin to its scan_out pin."""
    on_chain = set()
    for chain in range(chain_count):
        net = design["term_net"].get(("PIN", f"scan_in[{chain}]"))
        flops = 0
        lanes = []
        latches = 0
        latch_before = []
        fault = None
        inverted = 0
        while net is not None and fault is None:
            sinks, inversions = scan_sinks(design, macros, net)
            if len(sinks) != 1:
                fault = f"{len(sinks)} scan inputs on net {net}"
                break
            owner, pin = sinks[0]
            inverted += inversions[sinks[0]]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    fault = f"ends on {pin}"
                break
            master = design["components"][owner]["master"]
            stop = (owner, chain) if master == "rast_lane" else owner
            if stop in on_chain:
                fault = f"{owner} is on a chain twice"
                break
            on_chain.add(stop)
            if master.startswith("SDFH"):
                flops += 1
                net = design["term_net"].get((owner, "QN"))
            elif master.startswith("DLL"):
                latches += 1
                net = design["term_net"].get((owner, "Q"))
            else:
                if pin != f"scan_in[{chain}]":
                    fault = f"enters {owner} on {pin}"
                latch_before.append(latches > 0)
                latches = 0
                lanes.append(owner)
                net = design["term_net"].get((owner, f"scan_out[{chain}]"))
        if net is None and fault is None:
            fault = "open"
        wanted = lane_chains.get(chain, [])
        if fault is None and lanes != wanted:
            fault = f"passes {', '.join(lanes) or 'no lane'}, wants {', '.join(wanted) or 'none'}"
        if fault is None and lanes and not all(latch_before[1:]):
            fault = "a lane follows another without a lockup latch"
        detail = fault or f"{flops} flops, {len(lanes)} lanes, {inverted} inversions"
        results.check(f"scan chain {chain}", fault is None, detail)
    # Spare flops stay off the chains until a change puts them to use.
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = sum(1 for name, component in design["components"].items()
                      if component["master"].startswith("SDFH") and name.startswith("spare_"))
    missing = sorted(scan_flops - on_chain)
    results.check("every scan flop on a chain", not missing,
                  f"{len(missing)} off the chains, such as {missing[0]}" if missing else
                  f"{len(scan_flops)} flops" + (f", {spare_flops} spare flops left off" if spare_flops else ""))


def check_top(args, results, settings, design, macros, vias):
    revision = args.revision.upper()
    sizes = settings
    die = design["die"]
    want_width = float(sizes[f"RAST_DIE_WIDTH_{revision}"])
    want_height = float(sizes["RAST_DIE_HEIGHT"])
    width, height = die[2] - die[0], die[3] - die[1]
    results.check("die size", abs(width - want_width) < 0.001 and abs(height - want_height) < 0.001,
                  f"{width:.3f} x {height:.3f} um, wants {want_width:.3f} x {want_height:.3f}")

    # lanes
    print("checking lanes", flush=True)
    lane_width = float(sizes[f"RAST_LANE_WIDTH_{revision}"])
    lane_height = float(sizes["RAST_LANE_HEIGHT"])
    columns = [float(v) for v in sizes[f"RAST_COLUMN_X_{revision}"].split()]
    rows = dict(zip(("south", "north"), (float(v) for v in sizes["RAST_ROW_Y"].split())))
    places = sizes["RAST_LANE_PLACES"].split()
    lanes = {}
    lane_masters = set()
    for index in range(0, len(places), 3):
        name, row, column = places[index], places[index + 1], int(places[index + 2])
        component = design["components"].get(name)
        if component is None or component["placed"] is None:
            results.check(f"{name} placed", False, "missing or unplaced")
            continue
        master = macros.get(component["master"])
        if master is None:
            results.check(f"{name} abstract", False, f"no LEF for {component['master']}")
            continue
        lane_masters.add(master["name"])
        status, x, y, orient = component["placed"]
        want_orient = "MX" if row == "north" else "R0"
        got_orient = ORIENTATION_NAMES.get(orient, orient)
        results.check(f"{name} orientation", got_orient == want_orient, f"{got_orient}, wants {want_orient}")
        ok_place = (abs(x - columns[column]) < TOLERANCE and abs(y - rows[row]) < TOLERANCE
                    and status in ("FIXED", "FIRM"))
        results.check(f"{name} place", ok_place,
                      f"{status} at ({x:.3f}, {y:.3f}), wants fixed at ({columns[column]:.3f}, {rows[row]:.3f})")
        size_ok = (abs(master["size"][0] - lane_width) < 0.001 and abs(master["size"][1] - lane_height) < 0.001)
        results.check(f"{name} size", size_ok,
                      f"{master['size'][0]:.3f} x {master['size'][1]:.3f}, wants {lane_width:.3f} x {lane_height:.3f}")
        lanes[name] = {"row": row, "column": column, "box": instance_box(component["placed"], master["size"]),
                       "placed": component["placed"], "master": master}

    # channels
    print("checking channels", flush=True)
    limit = float(sizes["RAST_CHANNEL_MAX"])
    channels = []
    for row in ("south", "north"):
        boxes = sorted((lane["box"] for lane in lanes.values() if lane["row"] == row), key=lambda b: b[0])
        if not boxes:
            continue
        edges = [die[0]] + [v for box in boxes for v in (box[0], box[2])] + [die[2]]
        names = ["west strip"] + [f"channel {i + 1}" for i in range(len(boxes) - 1)] + ["east strip"]
        for index, label in enumerate(names):
            channels.append((f"{row} row {label}", edges[2 * index + 1] - edges[2 * index]))
    south = [lane["box"] for lane in lanes.values() if lane["row"] == "south"]
    north = [lane["box"] for lane in lanes.values() if lane["row"] == "north"]
    if south and north:
        channels.append(("south strip", min(b[1] for b in south) - die[1]))
        channels.append(("spine", min(b[1] for b in north) - max(b[3] for b in south)))
        channels.append(("north strip", die[3] - max(b[3] for b in north)))
    for label, value in channels:
        results.check(f"channel {label}", 0 < value <= limit + 1e-6, f"{value:.3f} um, limit {limit:g}")

    # keep-out
    print("checking keep-out", flush=True)
    keepout = tuple(float(v) for v in sizes["RAST_KEEPOUT"].split())
    notch = (0.0, 0.0, float(sizes["RAST_NOTCH_WIDTH"]), float(sizes["RAST_NOTCH_HEIGHT"]))
    intruders = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if component["placed"] is None or master is None:
            continue
        box = instance_box(component["placed"], master["size"])
        if not overlaps(box, keepout):
            continue
        if name in lanes:
            notch_box = local_box(component["placed"], master["size"], notch)
            if covers(notch_box, intersection(box, keepout)):
                continue
        intruders.append(name)
    results.check("keep-out free of cells", not intruders, ", ".join(intruders[:5]))
    holders = []
    for name, lane in lanes.items():
        if not overlaps(lane["box"], keepout):
            continue
        notch_box = local_box(lane["placed"], lane["master"]["size"], notch)
        if covers(notch_box, intersection(lane["box"], keepout)):
            holders.append(f"{name} (margins west {keepout[0] - notch_box[0]:.3f}, east {notch_box[2] - keepout[2]:.3f},"
                           f" north {notch_box[3] - keepout[3]:.3f} um)")
    results.check("keep-out inside a lane notch", len(holders) == 1, ", ".join(holders) or "none")
    placement = any(kind == "PLACEMENT" and covers(box, keepout) for kind, _, box in design["blockages"])
    results.check("keep-out placement blockage", placement)
    blocked = {layer for kind, layer, box in design["blockages"] if kind == "LAYER" and covers(box, keepout)}
    missing = [f"M{i}" for i in range(1, 8) if f"M{i}" not in blocked]
    if args.routed and missing:
        # The flow's final report drops the routing obstructions before it
        # writes the routed DEF, so only the wires below show the keep-out.
        print(f"note  keep-out routing blockage M1-M7 not judged on a routed DEF, which drops them:"
              f" missing {', '.join(missing)}", flush=True)
    else:
        results.check("keep-out routing blockage M1-M7", not missing,
                      "missing " + ", ".join(missing) if missing else "")
    wires = [(net, layer) for net, layer, box in design["wires"]
             if (metal_index(layer) or 99) <= 7 and overlaps(box, keepout)]
    for net, via, point in design["vias"]:
        layers = vias.get(via, set())
        metals = [metal_index(layer) for layer in layers if metal_index(layer)]
        if metals and min(metals) <= 7 and keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3]:
            wires.append((net, via))
    results.check("keep-out free of wires on M1-M7", not wires,
                  ", ".join(f"{net} {layer}" for net, layer in wires[:5]))

    # Count only wires that reach well into a lane's obstructions, so that
    # straps and routes ending on the lane's edge pins pass.
    print("checking wires over the lanes", flush=True)
    lane_obstructions = []
    for name, lane in lanes.items():
        for layer, box in lane["master"]["obs"]:
            lane_obstructions.append((name, layer, lane["box"],
                                      local_box(lane["placed"], lane["master"]["size"], box)))
    crossing = []
    for net, layer, box in design["wires"]:
        for name, obstruction_layer, lane_box, obstruction in lane_obstructions:
            if layer != obstruction_layer or not overlaps(box, lane_box) or not overlaps(box, obstruction):
                continue
            inside = intersection(box, obstruction)
            if min(inside[2] - inside[0], inside[3] - inside[1]) > 0.1:
                crossing.append(f"{net} {layer} over {name}")
                break
    results.check("lanes free of top wires on their own layers", not crossing,
                  f"{len(crossing)} shapes: " + ", ".join(crossing[:5]) if crossing else "")

    # pins
    print("checking pins", flush=True)
    check_pin_sides(results, design, TOP_PIN_SIDES)
    south_pins = [p["name"] for p in design["pins"].values() if p["use"] == "SIGNAL" and pin_side(p, die) == "south"]
    results.check("no pins on the south edge", not south_pins, ", ".join(south_pins[:5]))
    bands = []
    for stream in range(6):
        ys = [p["placed"][1] for name, p in design["pins"].items()
              if name.startswith(f"pix{stream}_") and p["placed"]]
        bands.append((min(ys), max(ys)) if ys else None)
    order_ok = all(bands[i] and bands[i + 1] and bands[i][0] > bands[i + 1][1] for i in range(5))
    results.check("pixel streams north to south", order_ok,
                  "; ".join(f"pix{i} {b[0]:.1f}-{b[1]:.1f}" for i, b in enumerate(bands) if b))

    if args.against:
        print(f"comparing pins with {args.against}", flush=True)
        reference = read_def(args.against, dict(vias))
        moved = []
        east_offsets = []
        for name, pin in design["pins"].items():
            if pin["use"] != "SIGNAL":
                continue
            other = reference["pins"].get(name)
            if other is None or pin["placed"] is None or other["placed"] is None:
                moved.append(f"{name} missing")
                continue
            side = pin_side(other, reference["die"])
            (x, y, _), (rx, ry, _) = pin["placed"], other["placed"]
            if side == "east":
                east_ok = abs(y - ry) < 0.001 and pin_side(pin, die) == "east"
                east_offsets.append(east_ok)
                if not east_ok:
                    moved.append(f"{name} east offset {ry:.3f} -> {y:.3f}")
            elif abs(x - rx) > 0.001 or abs(y - ry) > 0.001 or pin["layer"] != other["layer"]:
                moved.append(f"{name} ({rx:.3f}, {ry:.3f}) -> ({x:.3f}, {y:.3f})")
        results.check("pins against the reference", not moved,
                      f"{len(moved)} moved: " + "; ".join(moved[:5]) if moved else
                      f"north, west and south unchanged, {len(east_offsets)} east pins at the same offsets")
        reference_keepout = [box for kind, _, box in reference["blockages"] if kind == "PLACEMENT" and covers(box, keepout)]
        results.check("keep-out against the reference", bool(reference_keepout))

    # utilization
    total = cell_area(design, macros)
    lane_area = sum(lane["master"]["size"][0] * lane["master"]["size"][1] for lane in lanes.values())
    channel_area = width * height - lane_area - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    print(f"top cells {total - lane_area:,.1f} um2 over {channel_area:,.1f} um2 of channels"
          f" ({100 * (total - lane_area) / channel_area:.1f}%)", flush=True)

    # Each bump's pad must cover M9 of its own rail and none of the other's.
    # A pad may span several straps of its rail, so its centre can lie
    # between two of them.
    print("checking bumps", flush=True)
    straps = [(net, box) for net, layer, box in design["wires"] if layer == "M9"]
    x0, y0 = float(sizes["RAST_BUMP_X0"]), float(sizes["RAST_BUMP_Y0"])
    half = float(sizes["RAST_BUMP_PITCH"]) / 2
    reach = float(sizes["RAST_BUMP_PAD"]) / 2
    bumps = 0
    unfed = []
    column = 0
    while x0 + column * half <= die[2] - reach + 1e-6:
        x = x0 + column * half
        net = "VDD" if column % 2 == 0 else "VSS"
        y = y0 + (column % 2) * half
        while y <= die[3] - reach + 1e-6:
            bumps += 1
            under = {strap_net for strap_net, box in straps
                     if box[0] < x + reach and box[2] > x - reach and box[1] < y + reach and box[3] > y - reach}
            if under != {net}:
                unfed.append(f"{net} ({x:.3f}, {y:.3f}) over {', '.join(sorted(under)) or 'no strap'}")
            y += 2 * half
        column += 1
    results.check("bumps over their rail's M9 straps", bumps > 0 and not unfed,
                  f"{len(unfed)} of {bumps} not over their rail alone, such as {unfed[0]}" if unfed
                  else f"{bumps} bumps")

    # Chains 0 to 7 run through the top's own flops and then every lane in
    # turn, and chain 8 holds the ring's flops alone.
    print("checking scan chains", flush=True)
    lane_order = sorted(lanes)
    check_scan(results, design, macros, 9, {chain: lane_order for chain in range(8)})

    check_layers(results, design, settings, "M7", sorted(lane_masters), macros, vias, "top")


def check_lane(args, results, settings, design, macros, vias):
    revision = args.revision.upper()
    die = design["die"]
    want_width = float(settings[f"RAST_LANE_WIDTH_{revision}"])
    want_height = float(settings["RAST_LANE_HEIGHT"])
    width, height = die[2] - die[0], die[3] - die[1]
    results.check("lane outline", abs(width - want_width) < 0.001 and abs(height - want_height) < 0.001,
                  f"{width:.3f} x {height:.3f} um, wants {want_width:.3f} x {want_height:.3f}")

    # notch
    notch = (die[0], die[1], die[0] + float(settings["RAST_NOTCH_WIDTH"]),
             die[1] + float(settings["RAST_NOTCH_HEIGHT"]))
    cells = [name for name, c in design["components"].items()
             if c["placed"] and c["master"] in macros
             and overlaps(instance_box(c["placed"], macros[c["master"]]["size"]), notch)]
    results.check("notch free of cells", not cells, ", ".join(cells[:5]))
    wires = [(net, layer) for net, layer, box in design["wires"] if overlaps(box, notch)]
    results.check("notch free of wires", not wires, ", ".join(f"{n} {l}" for n, l in wires[:5]))

    # The target holds for the netlist as laid out, taps and end caps
    # included. Buffers that timing repair added are reported beside it.
    target = float(settings[f"RAST_UTILIZATION_{revision}"])
    area = width * height - (notch[2] - notch[0]) * (notch[3] - notch[1])
    utilization = 100 * cell_area(design, macros, ("NETLIST", "DIST", "USER")) / area
    placed = 100 * cell_area(design, macros) / area
    results.check("utilization", abs(utilization - target) <= args.utilization_tolerance,
                  f"{utilization:.2f}% of {area:,.1f} um2 ({placed:.2f}% with repair buffers),"
                  f" target {target:g}% +- {args.utilization_tolerance:g}")

    # tile buffer pin edges
    buffers = []
    for name, c in design["components"].items():
        master = macros.get(c["master"])
        if master is None or master["class"] != "BLOCK" or c["placed"] is None:
            continue
        pins_x = [(s[1][0] + s[1][2]) / 2 for p in master["pins"].values() if p["use"] == "SIGNAL" for s in p["shapes"]]
        own_west = sum(pins_x) / len(pins_x) < master["size"][0] / 2
        box = instance_box(c["placed"], master["size"])
        faces_east = (not own_west) if ORIENTATION_NAMES.get(c["placed"][3]) in ("R0", "MX") else own_west
        buffers.append((name, box, faces_east))
    if buffers:
        centre = sum((b[1][0] + b[1][2]) / 2 for b in buffers) / len(buffers)
        wrong = [name for name, box, faces_east in buffers if ((box[0] + box[2]) / 2 < centre) != faces_east]
        results.check("tile buffer pins face the shared channel", not wrong, ", ".join(wrong))
    else:
        results.check("tile buffers placed", False, "no macro found")

    check_pin_sides(results, design, LANE_PIN_SIDES)
    in_notch = [p["name"] for p in design["pins"].values()
                if p["placed"] and notch[0] <= p["placed"][0] <= notch[2] and notch[1] <= p["placed"][1] <= notch[3]]
    results.check("no pins on the notch", not in_notch, ", ".join(in_notch[:5]))
    print("checking scan chains", flush=True)
    check_scan(results, design, macros, 8, {})
    check_layers(results, design, settings, "M6", [], macros, vias, "lane")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan targets.")
    parser.add_argument("--level", choices=("top", "lane"), required=True)
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", nargs="+", required=True, help="flow configuration make files")
    parser.add_argument("--against", help="revision A's placed top, for the pin comparison")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0,
                        help="allowed distance from the utilization target, in points")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is the final routed one, written without routing obstructions")
    parser.add_argument("--pending", help="pending list whose rows may hold a check open")
    parser.add_argument("--open", action="append", default=[], metavar="CHECK=ROW",
                        help="a check that stays open, not failed, while the pending list has the row")
    args = parser.parse_args()

    listed = {}
    if args.open:
        if not args.pending:
            parser.error("--open needs --pending")
        keys = pending_keys(args.pending)
        for item in args.open:
            check, _, row = item.partition("=")
            if row in keys:
                listed[check] = row
            else:
                print(f"floorplan check: {row} is not in {args.pending}, so {check} can fail", flush=True)
    results = Results(listed)
    print(f"floorplan check: {args.level} revision {args.revision.upper()}, {args.def_file}", flush=True)
    try:
        settings = {}
        for path in args.settings:
            read_make(path, settings)
        macros = {}
        vias = {}
        for path in args.lef:
            read_lef(path, macros, vias)
        print(f"read {len(macros)} LEF macros", flush=True)
        design = read_def(args.def_file, vias)
        print(f"read {len(design['components'])} components, {len(design['pins'])} pins,"
              f" {len(design['wires'])} wire shapes", flush=True)
        if design["die"] is None:
            raise ValueError("the DEF has no DIEAREA")
        if args.level == "top":
            check_top(args, results, settings, design, macros, vias)
        else:
            check_lane(args, results, settings, design, macros, vias)
    except (OSError, KeyError, ValueError, IndexError) as error:
        results.check("inputs readable", False, f"{type(error).__name__}: {error}")

    print(f"floorplan: {results.passed} passed, {results.open} open, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
