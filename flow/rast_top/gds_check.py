#!/usr/bin/env python3
# Merged top GDS check

import argparse
import sys

import klayout.db as kdb

LANE_CELL = "rast_lane"
LANE_COUNT = 6


def main():
    parser = argparse.ArgumentParser(description="Check that the top's GDS holds the lanes' own layout.")
    parser.add_argument("top_gds", help="merged GDS of the top")
    parser.add_argument("lane_gds", help="GDS of the routed lane")
    args = parser.parse_args()

    top = kdb.Layout()
    top.read(args.top_gds)
    lane = kdb.Layout()
    lane.read(args.lane_gds)
    failures = []

    # one top cell, with the six lanes placed in it
    top_cells = [cell.name for cell in top.top_cells()]
    if top_cells != ["rast_top"]:
        failures.append(f"top cells are {top_cells}, not rast_top alone")
    lane_cell = top.cell(LANE_CELL)
    if lane_cell is None:
        failures.append(f"no {LANE_CELL} cell")
    else:
        placed = sum(1 for _ in lane_cell.each_parent_inst())
        print(f"gds: {placed} instances of {LANE_CELL}")
        if placed != LANE_COUNT:
            failures.append(f"{placed} instances of {LANE_CELL}, not {LANE_COUNT}")

        # Compare the lane as merged with the lane's own GDS, by its own shapes
        # on every layer and its cell instances, so that a LEF view left in
        # its place shows.
        source = lane.cell(LANE_CELL)
        for layer_index in lane.layer_indexes():
            info = lane.get_info(layer_index)
            expected = source.shapes(layer_index).size()
            merged_index = top.find_layer(info)
            found = 0 if merged_index is None else lane_cell.shapes(merged_index).size()
            if found != expected:
                failures.append(f"layer {info}: {found} shapes in the merged lane, {expected} in its own GDS")
        if lane_cell.child_instances() != source.child_instances():
            failures.append(f"{lane_cell.child_instances()} cell instances in the merged lane,"
                            f" {source.child_instances()} in its own GDS")
        if lane_cell.bbox() != source.bbox():
            failures.append(f"lane outline {lane_cell.bbox()} differs from its own GDS, {source.bbox()}")

    for failure in failures:
        print(f"gds: {failure}")
    if failures:
        print(f"gds: {args.top_gds} fails, {len(failures)} problems")
        return 1
    print(f"gds: {args.top_gds} holds the lanes' own layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
