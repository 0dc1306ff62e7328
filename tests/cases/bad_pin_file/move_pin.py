#!/usr/bin/env python3
# Copy of a pin file with one pin moved

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a pin file and move one pin along its edge.")
    parser.add_argument("source", help="pin file to copy")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("--pin", default="trap_abs_valid", help="pin to move")
    parser.add_argument("--distance", type=float, default=0.96, help="distance in um along the pin's edge")
    args = parser.parse_args()

    # Move the pin along its edge: in y on the west and east edges, in x on the others
    moved = None
    lines = []
    with open(args.source) as source:
        for line in source:
            words = line.split()
            if len(words) == 6 and words[0] == args.pin and moved is None:
                name, direction, layer, edge, x, y = words
                x, y = float(x), float(y)
                if edge in ("west", "east"):
                    new_x, new_y = x, y + args.distance
                else:
                    new_x, new_y = x + args.distance, y
                line = f"{name:<24} {direction:<9} {layer:<5} {edge:<6} {new_x:>10.3f} {new_y:>10.3f}\n"
                moved = (edge, x, y, new_x, new_y)
            lines.append(line)
    if moved is None:
        print(f"move pin: {args.pin} not found in {args.source}")
        return 1
    with open(args.target, "w") as target:
        target.writelines(lines)
    edge, x, y, new_x, new_y = moved
    print(f"move pin: {args.pin} on the {edge} edge moved from ({x:.3f}, {y:.3f}) to ({new_x:.3f}, {new_y:.3f})"
          f" in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
