#!/usr/bin/env python3
# Swap the scan inputs of two chain flops

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Take the hundredth and the two-hundredth scan flop, each fed by another
# flop rather than a scan pin, and give each the other's scan input. Both
# chains still reach their outputs, but in another order.
flops = [flop for flop in re.finditer(r"(SDFH\w*\s+(\S+)\s*\([^;]*?\.SI\()([^()]*)(\))", text)
         if not flop.group(3).strip().startswith("scan_in")]
if len(flops) < 200:
    sys.exit(f"swap_scan_inputs: {source} has only {len(flops)} scan flops fed by other flops")
first, second = flops[99], flops[199]
if first.group(3) == second.group(3):
    sys.exit(f"swap_scan_inputs: {first.group(2)} and {second.group(2)} share a scan input")
text = (text[:first.start(3)] + second.group(3) + text[first.end(3):second.start(3)]
        + first.group(3) + text[second.end(3):])
open(target, "w").write(text)
print(f"swap_scan_inputs: {first.group(2)} now takes {second.group(3)}, {second.group(2)} takes {first.group(3)}")
