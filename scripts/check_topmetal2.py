# TopMetal2 left to the chip

import sys

import klayout.db as db

# Usage: check_topmetal2.py GDS TOP_CELL
# The block leaves TopMetal2 to the chip, so its stream must hold no shape on
# any TopMetal2 layer (drawing, pin, text, mask, filler, no-fill). The chip's
# own grid and fill on TopMetal2 over the instance then decide the global
# TopMetal2 density of the die.
gds, top_name = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    print(f"FAIL {gds}: no cell {top_name}")
    sys.exit(1)

# Count shapes on every TopMetal2 datatype in the whole hierarchy
print(f"topmetal2: reading {gds}, top cell {top_name}")
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != 134:
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count:
        print(f"FAIL {gds}: {count} shapes on TopMetal2 ({info.layer}/{info.datatype})")
        found += count

layers = len(list(layout.layer_indexes()))
if layers == 0:
    print(f"FAIL {gds}: the stream holds no layer")
    sys.exit(1)
if found:
    sys.exit(1)
print(f"topmetal2: no shape on TopMetal2 in {top_name}, {layers} layers read")
