#!/usr/bin/env python3
# Copy a GDS with one gate shape and one M8 shape added to its top cell

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# A gate stripe in the north strip and an M8 box at the die's corner, clear
# of the straps, where no change may reach
boxes = {(7, 0): db.DBox(120.0, 240.0, 120.5, 240.2), (80, 0): db.DBox(0.2, 0.2, 0.8, 0.8)}
for (layer, datatype), box in boxes.items():
    top.shapes(layout.layer(layer, datatype)).insert(box)
layout.write(target)
print(f"add_shape: {target} holds {source} with a box on 7/0 and one on 80/0")
