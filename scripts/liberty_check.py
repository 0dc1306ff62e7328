#!/usr/bin/env python3
# Liberty against the routed layout

import argparse
import re
import sys
from pathlib import Path

# Allow 2 ps plus 1% of the figure between an arc of the view and the same
# figure timed on the routed layout. The view keeps each arc as a table over
# the slews at its pins and the load on its outputs, and the layout is timed
# at the table's points or between them. Between two load points a straight
# line stands in for a delay that grows more slowly than the load and that
# sees a resistive port wire as a smaller effective load, about 1 ps at 5 fF.
# With a 40 ps slew at the ports, the view's setup comes out up to 2.1 ps
# short, all of it along the data slew axis, while the clock slew axis
# matches. The share covers the longer arcs, whose paths cross more stages.
#
# The view's delay arcs carry no on-chip variation, because the parent
# derates them as it derates any cell, while its setup and hold already
# hold the derated paths inside the block. Delay arcs are therefore derated
# by the constraints' cell derate before they are compared.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

KIND_NAMES = {
    "setup": "input setup",
    "hold": "input hold",
    "clock_to_output_max": "clock to output, latest",
    "clock_to_output_min": "clock to output, earliest",
    "combinational_max": "port to port, latest",
    "combinational_min": "port to port, earliest",
}


# Liberty

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse_group(stream, name, args):
    group = {"name": name, "args": args, "attributes": {}, "groups": []}
    pending = []
    for token in stream:
        if token == "}":
            return group
        if token == ";":
            pending = []
            continue
        if token == ":":
            value = next(stream)
            group["attributes"][pending[-1]] = value.strip('"')
            pending = []
            continue
        if token == "(":
            values = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    values.append(item.strip('"'))
            follower = next(stream)
            if follower == "{":
                group["groups"].append(parse_group(stream, pending[-1], values))
            else:
                group["attributes"][pending[-1]] = values
            pending = []
            continue
        pending.append(token)
    raise ValueError(f"group {name} is not closed")


def read_liberty(path):
    stream = tokens(Path(path).read_text())
    for token in stream:
        if token == "library":
            next(stream)
            library_name = next(stream).strip('"')
            next(stream)
            if next(stream) != "{":
                raise ValueError("library group expected")
            return parse_group(stream, "library", [library_name])
    raise ValueError(f"{path} holds no library")


def numbers(values):
    return [float(v) for value in values for v in value.split(",") if v.strip()]


def lookup(table, template, point):
    """Interpolate a table, extrapolating linearly past its last index."""
    variables = [template["attributes"].get(f"variable_{i}") for i in (1, 2)]
    axes = []
    for i, variable in enumerate(variables, start=1):
        if variable is None:
            break
        index = table["attributes"].get(f"index_{i}") or template["attributes"].get(f"index_{i}")
        axes.append((variable, numbers(index)))
    values = numbers(table["attributes"]["values"])
    if len(axes) == 1:
        rows = [values]
        axes.append(("none", [0.0]))
    else:
        columns = len(axes[1][1])
        rows = [values[i:i + columns] for i in range(0, len(values), columns)]

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((i for i, v in enumerate(axis) if v >= value), len(axis) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    first = bracket(axes[0][1], point[axes[0][0]])
    second = bracket(axes[1][1], point.get(axes[1][0], 0.0))

    def along(row):
        low, high, share = second
        return row[low] + (row[high] - row[low]) * share

    low, high, share = first
    return along(rows[low]) + (along(rows[high]) - along(rows[low])) * share


def liberty_arcs(library, slew, load):
    templates = {g["args"][0]: g for g in library["groups"] if g["name"] == "lu_table_template"}
    cells = [g for g in library["groups"] if g["name"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"the view holds {len(cells)} cells, not one")
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load, "none": 0.0}
    pins = []
    for group in cells[0]["groups"]:
        if group["name"] == "pin":
            pins.append(group)
        elif group["name"] == "bus":
            pins.extend(g for g in group["groups"] if g["name"] == "pin")
    arcs = {}
    for pin in pins:
        name = pin["args"][0]
        # The view's load index counts the port's own wire, which it gives
        # as the pin's capacitance, as the parent's timing does.
        point["total_output_net_capacitance"] = load + float(pin["attributes"].get("capacitance", 0.0))
        for timing in (g for g in pin["groups"] if g["name"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            related = timing["attributes"].get("related_pin", "")
            early = "sdf_cond" in timing["attributes"]
            tables = {g["name"]: g for g in timing["groups"]}
            if kind in ("setup_rising", "hold_rising"):
                label = "setup" if kind == "setup_rising" else "hold"
                pairs = (("rise", "rise_constraint"), ("fall", "fall_constraint"))
                key_pin, key_clock = name, related
            elif kind == "rising_edge":
                label = "clock_to_output_min" if early else "clock_to_output_max"
                pairs = (("rise", "cell_rise"), ("fall", "cell_fall"))
                key_pin, key_clock = name, related
            elif kind == "combinational":
                label = "combinational_min" if early else "combinational_max"
                pairs = (("any", "cell_rise"), ("any", "cell_fall"))
                key_pin, key_clock = f"{related}>{name}", None
            else:
                continue
            for edge, table_name in pairs:
                table = tables.get(table_name)
                if table is None:
                    continue
                value = lookup(table, templates[table["args"][0]], point)
                if key_clock is None:
                    # One port-to-port figure: the worse of rise and fall.
                    key = (label, key_pin, "", "any")
                    worse = max if label.endswith("max") else min
                    arcs[key] = worse(arcs.get(key, value), value)
                else:
                    arcs[(label, key_pin, key_clock, edge)] = value
    return arcs


def cell_derates(path):
    """Read the design-wide late and early cell derates of a constraints file."""
    derates = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise ValueError(f"{path} sets no design-wide early and late cell derate")
    return derates


def timed_figures(path):
    """Read the timed figures, grouped by their boundary point (slew, load)."""
    points = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        slew, load, kind, pin, clock, edge, value = line.split()
        figures = points.setdefault((float(slew), float(load)), {})
        if kind.startswith("combinational"):
            clock = ""
        key = (kind, pin, clock, edge)
        if kind.startswith("combinational") and key in figures:
            worse = max if kind.endswith("max") else min
            figures[key] = worse(figures[key], float(value))
        else:
            figures[key] = float(value)
    return points


def compare(arcs, timed, derates):
    """Return the largest difference of each kind and every failure."""
    for key in arcs:
        if key[0].startswith(("clock_to_output", "combinational")):
            arcs[key] *= derates["late"] if key[0].endswith("max") else derates["early"]
    worst = {}
    failures = []
    for key in sorted(set(arcs) | set(timed)):
        kind, pin, clock, edge = key
        if key not in timed or key not in arcs:
            where = "the layout" if key not in timed else "the view"
            failures.append(f"{kind} {pin} {clock} {edge}: not in {where}")
            continue
        difference = arcs[key] - timed[key]
        allowed = TOLERANCE_PS + TOLERANCE_SHARE * abs(timed[key])
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, allowed, pin, clock, edge, arcs[key], timed[key])
        if abs(difference) > allowed:
            failures.append(f"{kind} {pin} {clock} {edge}: view {arcs[key]:.2f} ps, layout {timed[key]:.2f} ps,"
                            f" {difference:+.2f} ps against {allowed:.2f}")
    return worst, failures


def main():
    parser = argparse.ArgumentParser(description="Compare a level's Liberty with its port timing on the routed layout.")
    parser.add_argument("--liberty", required=True, help="Liberty view of one corner")
    parser.add_argument("--timed", required=True, help="port timing written by liberty_check.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, help="constraints of the view and the timing, for the derates")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    print(f"liberty check: {args.liberty} against {args.timed}", flush=True)
    try:
        library = read_liberty(args.liberty)
        points = timed_figures(args.timed)
        derates = cell_derates(args.sdc)
    except (OSError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"liberty check: cannot read the inputs ({type(error).__name__}: {error})", flush=True)
        return 2
    if not points:
        print(f"liberty check: {args.timed} holds no timed figure")
        return 2

    blocks = []
    failures = []
    compared = 0
    for (slew, load), timed in sorted(points.items()):
        try:
            arcs = liberty_arcs(library, slew, load)
        except (KeyError, ValueError, IndexError) as error:
            print(f"liberty check: cannot read the view's arcs ({type(error).__name__}: {error})", flush=True)
            return 2
        if not arcs or not timed:
            print(f"liberty check: {len(arcs)} arcs in the view and {len(timed)} timed figures, nothing to compare")
            return 2
        worst, point_failures = compare(arcs, timed, derates)
        compared += len(set(arcs) & set(timed))
        failures.extend(f"at {slew:g} ps and {load:g} fF: {failure}" for failure in point_failures)
        blocks.append("")
        blocks.append(f"at a slew of {slew:g} ps on every input and a load of {load:g} fF on every output")
        blocks.append(f"{'kind':<26} {'arcs':>5} {'largest (ps)':>12} {'allowed':>8}  {'at':<32} {'view':>8} {'layout':>8}")
        for kind in KIND_NAMES:
            count = sum(1 for key in arcs if key[0] == kind and key in timed)
            if kind not in worst:
                blocks.append(f"{KIND_NAMES[kind]:<26} {count:>5} {'-':>12}")
                continue
            difference, allowed, pin, clock, edge, view, layout = worst[kind]
            blocks.append(f"{KIND_NAMES[kind]:<26} {count:>5} {difference:>+12.2f} {allowed:>8.2f}  "
                          f"{pin + ' ' + edge:<32} {view:>8.2f} {layout:>8.2f}")

    verdict = "PASS" if not failures else "FAIL"
    comment = library["attributes"].get("comment", "")
    lines = [f"liberty check {verdict} at {args.corner}: {compared} figures compared at {len(points)} boundary points,"
             f" {len(failures)} beyond {TOLERANCE_PS:g} ps + {100 * TOLERANCE_SHARE:g}% or unmatched",
             f"view {args.liberty}, delay arcs derated by {derates['late']:g} late and {derates['early']:g} early",
             f"note: {comment}" if comment else "note: the view carries no comment"]
    lines.extend(blocks)
    if failures:
        lines.append("")
        lines.append(f"{len(failures)} failures, the first 20:")
        lines.extend(f"  {failure}" for failure in failures[:20])
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"  {line}" if line else "", flush=True)
    print(f"liberty check: report in {args.report}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
