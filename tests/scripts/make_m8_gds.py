# Small GDS with one M8 shape below the top cell

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("xcopy_engine")
child = layout.create_cell("strap_cell")
m7 = layout.layer(70, 0)
m8 = layout.layer(80, 0)

# Place an M7 strap in the top cell and one M8 box in a child cell
top.shapes(m7).insert(kdb.DBox(0, 0, 10, 0.4))
child.shapes(m8).insert(kdb.DBox(0, 0, 2, 2))
top.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(kdb.DVector(5, 5))))
layout.write(sys.argv[1])
print(f"make_m8_gds: wrote {sys.argv[1]}")
