#!/usr/bin/env python3
# One M8 shape added to the final GDS

import sys

import klayout.db as kdb

path = sys.argv[1]
layout = kdb.Layout()
layout.read(path)
top = layout.cell("xcopy_engine")
if top is None:
    sys.exit(f"add_m8_shape: {path} has no cell xcopy_engine")

# Place a 2 um box on M8 (GDS 80/0 in the platform's layer map) near the lower left corner
m8 = layout.layer(80, 0)
top.shapes(m8).insert(kdb.DBox(10, 10, 12, 12))
layout.write(path)
print(f"add_m8_shape: wrote {path}")
