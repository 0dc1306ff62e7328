#!/usr/bin/env python3
# Copy of a top DEF with no whole spare group near the ring node

import argparse
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_g(\d{2,})_(\w+)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def main():
    parser = argparse.ArgumentParser(description="Copy a routed top DEF and exchange the cells of every spare group"
                                     " near the ring node, kind by kind, with those of the groups farthest from it,"
                                     " each kind with another far group.")
    parser.add_argument("source", help="routed top DEF with every spare group")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("--node", default="u_ring_node.", help="name prefix of the ring node's cells")
    parser.add_argument("--radius", type=float, default=80.0,
                        help="a group with a cell this near the node's mean corner, in um, is scattered")
    args = parser.parse_args()

    # read the placements of the spares and the node
    with open(args.source) as source:
        lines = source.readlines()
    units = 1000.0
    spares = defaultdict(dict)
    node = []
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        if words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        if section != "COMPONENTS" or words[:1] != ["-"]:
            continue
        placement = PLACEMENT.search(line)
        if placement is None:
            continue
        point = (int(placement.group(2)) / units, int(placement.group(3)) / units)
        match = SPARE.match(words[1])
        if match:
            spares[int(match.group(1))][match.group(2)] = (index, point)
        elif words[1].startswith(args.node):
            node.append(point)
    if not node or not spares:
        print(f"scatter ring groups: {args.source} has {len(node)} cells named {args.node}* and {len(spares)} groups")
        return 1
    middle = (sum(x for x, _ in node) / len(node), sum(y for _, y in node) / len(node))
    kinds = sorted(set().union(*(set(group) for group in spares.values())))

    # near groups, and as many far ones as there are kinds
    def distance(point):
        return math.hypot(point[0] - middle[0], point[1] - middle[1])

    near = sorted(group for group, cells in spares.items()
                  if min(distance(point) for _, point in cells.values()) <= args.radius)
    others = sorted((group for group in spares if group not in near),
                    key=lambda group: -min(distance(point) for _, point in spares[group].values()))
    far = others[:len(kinds)]
    if not near or len(far) < len(kinds):
        print(f"scatter ring groups: {len(near)} groups near the node and {len(far)} far ones, wants {len(kinds)}")
        return 1
    for group in near + far:
        missing = set(kinds) - set(spares[group])
        if missing:
            print(f"scatter ring groups: g{group:02d} has no {' '.join(sorted(missing))}")
            return 1

    # exchange each kind of a near group with a different far group
    for number, group in enumerate(near):
        for offset, kind in enumerate(kinds):
            other = far[(number + offset) % len(far)]
            first, _ = spares[group][kind]
            second, _ = spares[other][kind]
            place_first = PLACEMENT.search(lines[first]).group(0)
            place_second = PLACEMENT.search(lines[second]).group(0)
            lines[first] = lines[first].replace(place_first, place_second, 1)
            lines[second] = lines[second].replace(place_second, place_first, 1)

    with open(args.target, "w") as target:
        target.writelines(lines)
    print(f"scatter ring groups: node of {len(node)} cells at ({middle[0]:.2f}, {middle[1]:.2f}),"
          f" groups {' '.join(f'g{group:02d}' for group in near)} exchanged kind by kind with"
          f" {' '.join(f'g{group:02d}' for group in far)}, wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
