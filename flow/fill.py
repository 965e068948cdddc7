# Density fill of the mpt layout

import json
import os
import sys
import time

import pya

started = time.time()
boxes = globals().get("boxes")


def report(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)", flush=True)


def fail(text):
    print(f"fill: FAIL, {text}", flush=True)
    sys.exit(1)


# The kit's filler.py fills only the holes of a seal ring (EdgeSeal), and a
# macro has none, so it would add nothing here. This script places the same
# kind of filler shapes over the die instead, with sizes, spacings and
# keep-outs read from the kit's rule values at run time.

# read the kit's rule values, process values over the defaults
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for path in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    with open(os.path.join(tech, path)) as file:
        rules.update(json.load(file)["drc_rules"])


def rule(name):
    if name not in rules:
        fail(f"the kit's rule values have no {name}")
    return float(rules[name])


# load the layout
layout = pya.Layout()
layout.read(source)
top = layout.cell(topcell)
if top is None:
    fail(f"{source} has no cell {topcell}")
dbu = layout.dbu
die = top.bbox()
die_area = die.area() * dbu * dbu
report(f"read {source}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")


def units(microns):
    return int(round(microns / dbu))


drawn = {}


def flat(number, datatype):
    if (number, datatype) not in drawn:
        index = layout.find_layer(number, datatype)
        region = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
        region.merge()
        drawn[number, datatype] = region
    return drawn[number, datatype]


def grown(region, microns):
    return region.sized(units(microns), units(microns), 2)


def ring(region, microns):
    return grown(region, microns) - grown(region, -microns)


# collect cell and memory outlines
outlines = pya.Region()
memories = pya.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        memories.insert(instance.bbox())
outlines.merge()
memories.merge()
report(f"{outlines.count()} merged cell outlines, {memories.count()} memories")

# Filler shapes are flattened into the top cell. A scratch cell holds each
# pass until then, and flattening it deletes the pattern cell, so that no
# fill cell remains in the stream.
scratch = layout.create_cell("mpt_fill_scratch")


def fill(region, layer, width, height, space):
    """Fill region with width x height boxes at space, then return what is left."""
    pattern = layout.create_cell(f"mpt_fill_{layer}_{width}x{height}")
    box = pya.Box(0, 0, units(width), units(height))
    pattern.shapes(layer).insert(box)

    # Each box stands for its own footprint, grown by half the space, in the
    # region grown by as much. Polygons of the region closer than the space
    # then merge and share one raster, so their boxes keep the space too.
    # Growing also bridges keep-outs narrower than the space, so a box that
    # is not inside the region is dropped.
    half = units(space / 2)
    grown_region = region.sized(half)
    grown_region.merge()
    rest = pya.Region()
    unfilled = pya.Region()
    batch = layout.create_cell("mpt_fill_batch")
    batch.fill_region(grown_region, pattern.cell_index(), box.enlarged(half, half),
                      pya.Vector(units(width + space), 0), pya.Vector(0, units(height + space)),
                      None, rest, pya.Vector(0, 0), unfilled)
    batch.flatten(True)
    scratch.shapes(layer).insert(pya.Region(batch.shapes(layer)).inside(region))
    layout.delete_cell(batch.cell_index())
    return (rest + unfilled).sized(-half)


def place(layer, region, passes, clip=False):
    before = scratch.shapes(layer).size()
    given = region
    for width, height, space in passes:
        # Keep later passes inside the given region where asked, because
        # growing and shrinking the rest closes holes narrower than the space,
        # such as the outlines of via cells.
        if clip:
            region = region & given
        region = fill(region, layer, width, height, space)
    return scratch.shapes(layer).size() - before


def cut(region, layer, size, space, least):
    """Place the free area itself, cut into size squares, where it keeps the width and space rules."""
    step = units(size + space)
    squares = pya.Region()
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            squares.insert(pya.Box(x, y, x + units(size), y + units(size)))
    pieces = grown(grown(region & squares, -least / 2), least / 2)
    faults = pieces.width_check(units(least), False, pya.Metrics.Euclidian).polygons(1)
    faults += pieces.space_check(units(space), False, pya.Metrics.Euclidian).polygons(1)
    pieces = pieces.not_interacting(faults)
    scratch.shapes(layer).insert(pieces)
    return region - grown(pieces, space)


# The die is filled in tiles, each shrunk by half the largest filler space
# on every side, so that filler in neighbouring tiles keeps its spacing.
TILE = 100.0


def tiled(region, margin):
    tiles = pya.Region()
    step = units(TILE)
    half = units(margin / 2)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            tile = pya.Box(x, y, min(x + step, die.right), min(y + step, die.top))
            tiles.insert(tile.enlarged(-half, -half))
    return region & tiles


def density(number):
    shapes = flat(number, 0) + flat(number, 22)
    if number == 1:
        shapes += flat(1, 20)
    shapes.merge()
    return 100.0 * shapes.area() * dbu * dbu / die_area


def filler(number):
    return 100.0 * pya.Region(scratch.shapes(layout.layer(number, 22))).area() * dbu * dbu / die_area


inside = pya.Region(die)
measured = {}

# measure before fill
names = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3",
         50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
for number, name in names.items():
    measured[number] = density(number)
    report(f"{name} before fill {measured[number]:.2f}%")

# Activ and GatPoly keep out of every cell outline, so no device layer lies
# over a cell, and GatPoly filler keeps out of the Activ filler as well, so
# the two never overlap (GFil.j). Only the device shapes near the free area
# are read, because flattening every cell's contacts takes minutes.
margin = max(rule("AFil_c"), rule("AFil_c1"), rule("AFil_d"), rule("AFil_e"), rule("AFil_i"),
             rule("GFil_d"), rule("GFil_e"), rule("GFil_f"))
outside = grown(inside, -margin) - outlines
near = grown(outside, 2 * margin)


def local(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(pya.RecursiveShapeIterator(layout, top, index, near, True))
    region.merge()
    return region


activ = local(1, 0) + local(1, 20) + local(1, 22)
poly = local(5, 0) + local(5, 22)
contact = local(6, 0)
nwell = local(31, 0)
transistor = local(26, 0)
keepout = (grown(poly + contact, rule("AFil_c")) + grown(activ, rule("AFil_c1"))
           + grown(transistor, rule("AFil_e")) + ring(nwell, rule("AFil_d"))
           + ring(local(46, 21), rule("AFil_i")) + local(1, 23))
free = outside - keepout
size, space = rule("AFil_size_x"), rule("AFil_space")
count = place(layout.layer(1, 22), tiled(free, space), [(size, rule("AFil_size_y"), space),
                                                        (rule("AFil_a1") * 2, rule("AFil_a1") * 2, space)], clip=True)
report(f"Activ {count} filler shapes")

activ_fill = pya.Region(scratch.shapes(layout.layer(1, 22)))
implant = local(14, 0) + local(7, 21) + local(28, 0)
keepout = (grown(activ + activ_fill + poly + contact + implant, rule("GFil_d"))
           + grown(transistor, rule("GFil_f")) + ring(nwell, rule("GFil_e")) + local(5, 23))
free = outside - keepout
space = rule("GFil_c")
count = place(layout.layer(5, 22), tiled(free, space),
              [(rule("GFil_size_x"), rule("GFil_size_y"), space), (rule("GFil_b") * 2, rule("GFil_b"), space)], clip=True)
report(f"GatPoly {count} filler shapes")

# Metal1 to Metal5 keep the kit's filler space (MFil.c) from every wire,
# pin and via landing of their layer, and TRANS at MFil.d. The memories
# obstruct Metal1 to Metal4 in their abstract, so those layers get no
# filler inside a memory outline. Large boxes go first, then smaller and
# narrow ones along the routing direction, which reach between the wires.
# Every pass keeps the rule's filler space of 0.42 um (M1Fil.b to M5Fil.b)
# rather than the 0.6 um of the kit's filler macro. The narrowest filler is
# 1 um wide (M1Fil.a1 to M5Fil.a1).
metals = [(8, "Metal1", True), (10, "Metal2", False), (30, "Metal3", True),
          (50, "Metal4", False), (67, "Metal5", True)]
spacing = rule("MFil_c")
narrow = 1.0
least = 0.42

# Keep filler further from signal and clock wires where the density
# allows, to cut its coupling to them. Signal wires are the drawn shapes
# narrower than 1 um, so the grid stripes on Metal5 keep only MFil.c. The
# 800 um windows limit these values. On run 032's layout, 0.7 um leaves
# Metal4 at 38.1% with no window under 28.6% (1.0 um left 34.9%), and
# 1.0 um leaves Metal5 at 46.8% with no window under 27.1% (2.0 um left a
# window at 17.1%). Metal3 keeps 0.42 um, because 0.8 um left 30.8%.
# TopMetal1 carries no signal wire.
SIGNAL_KEEPOUT = {50: 0.7, 67: 1.0}

# Boxes alone cover Metal2 to only 35.5%, so its free area is first placed
# as it is, cut into 5 um squares, which brings it to 44.4%.
CUT = {10}

for number, name, horizontal in metals:
    wires = flat(number, 0) + flat(number, 2) + flat(number, 22)
    keepout = grown(wires, spacing) + grown(flat(26, 0), rule("MFil_d")) + flat(number, 23) + flat(number, 24) + flat(160, 0)
    if number in SIGNAL_KEEPOUT:
        signals = wires - grown(grown(wires, -narrow / 2), narrow / 2)
        keepout += grown(signals, SIGNAL_KEEPOUT[number])
    if number != 67:
        keepout += grown(memories, spacing)
    free = grown(inside, -spacing) - keepout
    long, short = rule("MFil_size_x"), rule("MFil_size_y")
    passes = [(long, short, least), (short, short, least), (long, narrow, least),
              (short, narrow, least), (narrow, narrow, least)]
    passes = [(width, height, gap) if horizontal else (height, width, gap) for width, height, gap in passes]
    layer = layout.layer(number, 22)
    free = tiled(free, least)
    pieces = 0
    if number in CUT:
        before = scratch.shapes(layer).size()
        free = cut(free, layer, rule("MFil_a2"), least, narrow)
        pieces = scratch.shapes(layer).size() - before
    count = place(layer, free, passes)
    report(f"{name} {pieces} cut and {count} boxed filler shapes")

# TopMetal1 filler keeps 0.05 um beyond the kit's 3 um spacings, as the
# kit's own TopMetal filler macro does, because exactly 3 um gave spacing
# markers there.
wires = flat(126, 0) + flat(126, 2) + flat(126, 22)
spacing = rule("TM1Fil_c") + 0.05
keepout = grown(wires, spacing) + grown(flat(26, 0), rule("TM1Fil_d")) + flat(126, 23) + flat(126, 24) + flat(160, 0)
free = grown(inside, -spacing) - keepout
space = rule("TM1Fil_space") + 0.05
count = place(layout.layer(126, 22), tiled(free, space), [(rule("TM1Fil_size_x"), rule("TM1Fil_size_y"), space)])
report(f"TopMetal1 {count} filler shapes")

# measure after fill, where filler never overlaps a drawn shape
for number, name in names.items():
    report(f"{name} {measured[number]:.2f}% before, {measured[number] + filler(number):.2f}% after fill")

# List the metal filler for the timing probe, in database units. The cut
# Metal2 pieces are not all rectangles, so each shape is split into the
# rectangles that make it up.
if boxes:
    with open(boxes, "w") as file:
        for number, name in names.items():
            if number in (1, 5):
                continue
            for shape in scratch.shapes(layout.layer(number, 22)).each():
                for part in shape.polygon.decompose_trapezoids():
                    box = part.bbox()
                    file.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
    report(f"listed the metal filler in {boxes}")

# move the filler into the top cell
for index in layout.layer_indexes():
    if not scratch.shapes(index).is_empty():
        top.shapes(index).insert(scratch.shapes(index))
layout.delete_cell(scratch.cell_index())

# write without time stamps, so that the same input gives the same stream
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
report(f"wrote {target}")
