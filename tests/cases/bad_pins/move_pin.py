#!/usr/bin/env python3
# Copy of a DEF with one pin moved

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF and move one pin along its edge.")
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("--pin", default="trap_abs_valid", help="pin to move")
    parser.add_argument("--distance", type=float, default=0.96, help="distance in um, added to y")
    args = parser.parse_args()

    units = 1000
    in_pins = False
    in_pin = False
    moved = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False
            elif in_pins and words[:1] == ["-"]:
                in_pin = words[1] == args.pin
            if in_pin and moved is None:
                match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    y = int(match.group(3)) + round(args.distance * units)
                    line = line[:match.start(3)] + str(y) + line[match.end(3):]
                    moved = (int(match.group(2)) / units, int(match.group(3)) / units, y / units)
            target.write(line)
    if moved is None:
        print(f"move pin: {args.pin} not found in {args.source}")
        return 1
    print(f"move pin: {args.pin} at x {moved[0]:.3f} moved from y {moved[1]:.3f} to {moved[2]:.3f} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
