#!/usr/bin/env python3
# Copy of a Liberty view with one arc scaled

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty view and scale one table of one pin.")
    parser.add_argument("source", help="Liberty view to copy")
    parser.add_argument("target", help="copy to write")
    parser.add_argument("--pin", required=True, help="pin whose arc is scaled")
    parser.add_argument("--table", default="cell_rise", help="table to scale, the pin's first of that name")
    parser.add_argument("--scale", type=float, default=1.1, help="factor on every value of the table")
    args = parser.parse_args()

    text = open(args.source).read()
    pin = re.search(r'pin\("' + re.escape(args.pin) + r'"\)\s*\{', text)
    if pin is None:
        print(f"scale arc: no pin {args.pin} in {args.source}")
        return 1
    table = re.compile(re.escape(args.table) + r"\([^)]*\)\s*\{\s*values\((.*?)\);", re.S).search(text, pin.end())
    if table is None:
        print(f"scale arc: pin {args.pin} has no {args.table} table")
        return 1

    def scale(match):
        return f"{float(match.group(0)) * args.scale:.4g}"

    values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", scale, table.group(1))
    text = text[:table.start(1)] + values + text[table.end(1):]
    open(args.target, "w").write(text)
    print(f"scale arc: {args.table} of {args.pin} scaled by {args.scale:g} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
