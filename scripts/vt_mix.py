#!/usr/bin/env python3
# Threshold flavour mix

import argparse
import sys
import time

from scan_shift import CheckError, FLAVOUR, PHYSICAL_CELLS, read_netlist

NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def count(path, top):
    """Count the cells of TOP in the netlist at PATH by flavour."""
    modules = read_netlist(path)
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = 0
    others = {}
    for master, _, _ in modules[top].instances:
        match = FLAVOUR.search(master)
        if not match:
            others[master] = others.get(master, 0) + 1
        elif PHYSICAL_CELLS.match(master):
            physical += 1
        else:
            counts[NAMES[match.group(1)]] += 1
    return counts, physical, others


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour.")
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=NETLIST")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    started = time.time()
    faults = 0
    broken = 0
    for entry in args.level:
        top, _, path = entry.partition("=")
        print(f"vt mix: reading {path}", flush=True)
        try:
            counts, physical, others = count(path, top)
        except CheckError as error:
            print(f"vt mix: cannot run on {top}: {error}")
            broken += 1
            continue
        cells = sum(counts.values())
        if cells == 0:
            print(f"vt mix: {top} has no standard cells")
            broken += 1
            continue

        # Judge the logic cells alone, because taps and fill carry a flavour
        # but no function, and would dilute the share.
        share = 100.0 * counts["SLVT"] / cells
        print(f"{top:<10} {'flavour':<8} {'cells':>8} {'share':>7}")
        for flavour, number in counts.items():
            print(f"{'':<10} {flavour:<8} {number:>8} {100.0 * number / cells:>6.1f}%")
        print(f"{'':<10} {'logic':<8} {cells:>8}")
        print(f"{'':<10} {'physical':<8} {physical:>8}  (taps and fill, not counted)")
        for master, number in sorted(others.items()):
            print(f"{'':<10} {'macro':<8} {number:>8}  ({master}, not counted)")
        verdict = "pass" if share <= args.limit else "FAIL"
        print(f"vt mix: {top} SLVT {share:.1f}% of {cells} cells, limit {args.limit:g}%: {verdict}")
        if share > args.limit:
            faults += 1

    print(f"vt mix: {time.time() - started:.0f} s")
    print(f"vt mix: {'PASS' if faults == 0 and broken == 0 else 'FAIL'}")
    return 2 if broken else 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
