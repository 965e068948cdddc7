# A TopMetal2 box in a copy of the block's top cell

import sys

import klayout.db as db

# Write a stream with one 10 um TopMetal2 box in cell mpt
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mpt")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 10000))
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 10000))
layout.write(sys.argv[1])
print(f"topmetal2 fault: one TopMetal2 box written to {sys.argv[1]}")
