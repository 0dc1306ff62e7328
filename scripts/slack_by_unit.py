#!/usr/bin/env python3
"""Group the setup endpoints that scripts/slack_by_unit.tcl wrote by unit.

A unit is the first DEPTH levels of an instance name (u_span_abs.u_edges),
and a macro pin counts for the macro's instance. Prints, for each group of
endpoint unit and startpoint unit, the endpoints, the worst slack, the sum
of negative slack and the worst path's ends, worst group first.
Exits 1 on an unreadable line or an empty file.
"""
import argparse
import collections
import sys


def unit(name, depth):
    # register names end in the register and its bit; a macro pin in the pin
    parts = name.split("/")[0].split(".")
    if len(parts) <= 1:
        return "(port)" if "/" not in name else "(top cell)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--top", type=int, default=40, help="groups to print")
    args = parser.parse_args()
    groups = collections.defaultdict(list)
    ends = 0
    with open(args.tsv) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "endpoint", "startpoint"]:
            print(f"slack_by_unit: {args.tsv}: unexpected header {header}")
            return 1
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                print(f"slack_by_unit: {args.tsv}:{number}: unreadable line")
                return 1
            slack = float(fields[0])
            key = (unit(fields[1], args.depth), unit(fields[2], args.depth))
            groups[key].append((slack, fields[1], fields[2], int(fields[3])))
            ends += 1
    if not ends:
        print(f"slack_by_unit: {args.tsv} lists no endpoint")
        return 1
    rows = sorted(groups.items(), key=lambda item: min(e[0] for e in item[1]))
    print(f"{ends} endpoints in {len(groups)} groups")
    print(f"{'endpoint unit':28s} {'startpoint unit':28s} {'ends':>5s} {'worst':>7s} {'total':>9s}  worst path")
    for (end_unit, start_unit), items in rows[:args.top]:
        worst = min(items)
        total = sum(e[0] for e in items)
        print(f"{end_unit:28s} {start_unit:28s} {len(items):5d} {worst[0]:7.1f} {total:9.1f}  "
              f"{worst[2]} -> {worst[1]} ({worst[3]} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
