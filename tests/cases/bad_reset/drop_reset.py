#!/usr/bin/env python3
# Drop one reset from an RTL copy

import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)

# Take the input skid buffer's ready flop out of its reset branch.
skid = target / "rast_skid.sv"
lines = skid.read_text().splitlines(keepends=True)
matches = [number for number, line in enumerate(lines) if line.strip() == "ready_q <= 1'b0;"]
if len(matches) != 1:
    sys.exit(f"drop_reset: expected one reset of ready_q in {skid}, found {len(matches)}")
del lines[matches[0]]
skid.write_text("".join(lines))
print(f"drop_reset: ready_q of rast_skid keeps no reset in {target}")
