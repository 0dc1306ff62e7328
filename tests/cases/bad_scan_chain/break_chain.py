#!/usr/bin/env python3
# Break one scan chain

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Tie the scan input of the hundredth scan flop low, which cuts its chain.
flops = list(re.finditer(r"(SDFH\w*\s+(\S+)\s*\([^;]*?\.SI\()([^()]*)(\))", text))
if len(flops) < 100:
    sys.exit(f"break_chain: {source} has only {len(flops)} scan flops")
flop = flops[99]
text = text[:flop.start(3)] + "1'b0" + text[flop.end(3):]
open(target, "w").write(text)
print(f"break_chain: scan input of {flop.group(2)} tied low, was {flop.group(3)}")
