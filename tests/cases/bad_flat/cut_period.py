#!/usr/bin/env python3
# Core clock period cut

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a constraints file with the clk period shortened.")
parser.add_argument("--cut", type=float, required=True, help="picoseconds taken off the period")
parser.add_argument("source", help="constraints file to copy")
parser.add_argument("copy", help="file to write")
args = parser.parse_args()

# find the core clock
clock = re.compile(r"(create_clock -name clk -period )([0-9.]+)")
with open(args.source) as source:
    text = source.read()
found = clock.search(text)
if found is None:
    print(f"cut_period: {args.source} creates no clk with a period")
    sys.exit(2)

# write the copy with the shorter period
period = float(found.group(2))
shorter = period - args.cut
with open(args.copy, "w") as copy:
    copy.write(clock.sub(lambda match: f"{match.group(1)}{shorter:g}", text, count=1))
print(f"cut_period: clk period {period:g} ps cut to {shorter:g} ps in {args.copy}")
