#!/usr/bin/env python3
# Copy of a spare DEF with a misplaced and a short group

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import check_floorplan as floorplan

SITE = 0.054
ROW = 0.27
PITCH = 2.16


def main():
    parser = argparse.ArgumentParser(description="Copy a routed DEF with spares, move one group into the lane's"
                                     " notch or the top's spine, and drop one kind from another group.")
    parser.add_argument("source", help="routed DEF with every spare group")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("--level", choices=("rast_lane", "rast_top"), required=True)
    parser.add_argument("--settings", required=True, help="floorplan sizes make file")
    parser.add_argument("--move", type=int, default=3, help="group to move")
    parser.add_argument("--drop", type=int, default=7, help="group to shorten")
    parser.add_argument("--kind", default="xor", help="kind to drop from that group")
    args = parser.parse_args()

    # a row-aligned spot inside the notch or the spine
    sizes = floorplan.read_make(args.settings, {})
    if args.level == "rast_lane":
        x = round(float(sizes["RAST_NOTCH_WIDTH"]) / 4 / SITE) * SITE
        y = round(float(sizes["RAST_NOTCH_HEIGHT"]) / 2 / ROW) * ROW
    else:
        columns = [float(value) for value in sizes["RAST_COLUMN_X_A"].split()]
        spine = float(sizes["RAST_ROW_Y"].split()[0]) + float(sizes["RAST_LANE_HEIGHT"])
        x = round((columns[1] + float(sizes["RAST_LANE_WIDTH_A"]) / 2) / SITE) * SITE
        y = round((spine + float(sizes["RAST_SPINE"]) / 2) / ROW) * ROW
    units = 1000

    moved = re.compile(rf"^spare_g{args.move:02d}_\w+$")
    dropped = f"spare_g{args.drop:02d}_{args.kind}"
    section = None
    current = None
    count = 0
    skipped = 0
    lines = []
    with open(args.source) as source:
        for line in source:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section == "COMPONENTS" and words[:1] == ["-"]:
                current = words[1]
            if section == "COMPONENTS" and current == dropped:
                skipped += 1
                continue

            # move the group's cells along one row, a few sites apart
            if section == "COMPONENTS" and current and moved.match(current) and re.search(r"\b(PLACED|FIXED)\b", line):
                spot = f"( {round((x + count * PITCH) * units)} {round(y * units)} ) N"
                line = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)\s*\w+", spot, line, count=1)
                count += 1

            # detach the dropped cell from its tie net
            if section == "NETS":
                line = re.sub(rf"\(\s*{dropped}\s+\w+\s*\)\s*", "", line)
            lines.append(line)
            if section == "COMPONENTS" and line.rstrip().endswith(";"):
                current = None

    if count == 0 or skipped == 0:
        print(f"drop spares: group {args.move} or {dropped} not found in {args.source}")
        return 1
    with open(args.target, "w") as target:
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                line = f"COMPONENTS {int(words[1]) - 1} ;\n"
            target.write(line)
    print(f"drop spares: moved {count} cells of group {args.move} to ({x:.3f}, {y:.3f}), dropped {dropped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
