#!/usr/bin/env python3
# Copy of a top GDS with one lane moved

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Copy a merged top GDS and move one lane instance.")
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("--cell", default="rast_lane", help="cell whose first instance is moved")
    parser.add_argument("--distance", type=float, default=104.76, help="distance in um, added to y")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.source)
    lane = layout.cell(args.cell)
    if lane is None:
        print(f"move lane: no cell {args.cell} in {args.source}")
        return 1
    inst = next(lane.each_parent_inst()).child_inst()
    before = inst.dcplx_trans
    inst.transform(kdb.DTrans(0, args.distance))
    layout.write(args.target)
    print(f"move lane: {args.cell} at {before} moved to {inst.dcplx_trans} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
