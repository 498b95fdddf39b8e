"""Fill that the layout database does not hold, added to the partition's GDS."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
print(f"fill: read {source}, top cell {top.name}")


def region(layer, datatype):
    shapes = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
    shapes.merge()
    return shapes


def um(value):
    return int(round(value / layout.dbu))


# Keep every fill 1 um inside the outline, where the top's wires may pass
outline = db.Region(top.bbox().enlarged(-um(1.0), -um(1.0)))
memories = db.Region()
cells = db.Region()
for instance in top.each_inst():
    box = instance.bbox()
    cells.insert(box)
    if instance.cell.name.startswith("RM_IHPSG13_"):
        memories.insert(box)
cells.merge()
memories.merge()


def band(shapes, distance):
    return shapes.sized(um(distance)) - shapes.sized(-um(distance))


def fill(free, layer, width, height, space, name):
    """Tile the free region with boxes, each with half the spacing all round."""
    cell = layout.create_cell(name)
    half = space / 2
    cell.shapes(layout.layer(layer, 22)).insert(db.Box(um(half), um(half), um(half + width), um(half + height)))
    footprint = db.Box(0, 0, um(width + space), um(height + space))
    top.fill_region(free.sized(um(half)), cell.cell_index(), footprint, None)
    area = region(layer, 22).area() * layout.dbu ** 2
    print(f"fill: {name} done, layer {layer} fill now {area:.0f} um2")


# Top up Metal1 to Metal3 in the gaps that routing fill left
# The fill of the database used boxes of at least 2 by 5 um, which fit
# neither the fill cells between the rails nor the short gaps between wires.
# Squares of 2 um and then of 1 um, as in the kit's own fill, stay 0.45 um
# from metal and 0.6 um from other fill, and off the memories.
for layer in (8, 10, 30):
    metal = region(layer, 0) + region(layer, 2) + region(layer, 23)
    keep_out = metal.sized(um(0.45)) + memories.sized(um(1.0))
    for size in (2.0, 1.0):
        free = outline - keep_out - region(layer, 22).sized(um(0.6))
        fill(free, layer, size, size, 0.6, f"FILL_METAL_{layer}_{size:.0f}")

# Fill Activ where no cell stands
# Device layers may not lie over a cell, so Activ fill goes only to the
# outline's margin and the halos of the memories, at the kit's spacings to
# poly, contacts, other Activ and well edges.
activ = region(1, 0)
keep_out = (region(5, 0) + region(6, 0)).sized(um(1.1)) + activ.sized(um(0.42)) + region(26, 0).sized(um(1.0))
keep_out += band(region(31, 0), 1.0) + band(region(46, 21), 1.5) + region(1, 23)
fill(outline - cells - keep_out, 1, 3.4, 3.4, 1.6, "FILL_ACTIV")

# Fill TopMetal2 between the bands of the top's supply straps
# The bands are the hand-off rule of the partition. Their centres lie at
# BAND_FIRST + k BAND_PITCH from the south edge of the outline, for k from 0
# to BAND_COUNT - 1, symmetric about the midline, so that a copy placed MX
# shows the same bands as one placed R0. The top puts one strap in every band
# and its supply taps cross the gaps next to the outermost bands, so those
# gaps stay free as well. The pitch follows from the outline's height, on a
# grid of 0.01 um, so that the top's straps keep to the manufacturing grid.
BAND_COUNT = 15
BAND_WIDTH = 35.0
outline_box = top.bbox()
height = outline_box.height() * layout.dbu
BAND_PITCH = round((height + 0.52) / (BAND_COUNT - 1), 2)
BAND_FIRST = round((height - (BAND_COUNT - 1) * BAND_PITCH) / 2, 3)
if not 75.0 <= BAND_PITCH <= 90.0:
    sys.exit(f"fill: a band pitch of {BAND_PITCH:.3f} um in a height of {height:.3f} um is outside 75 to 90 um")
centres = [BAND_FIRST + k * BAND_PITCH for k in range(BAND_COUNT)]
half = BAND_WIDTH / 2
spans = [(centre - half, centre + half) for centre in centres]
spans += [(centres[0] - half, centres[1] + half), (centres[-2] - half, centres[-1] + half)]
bands = db.Region()
for low, high in spans:
    bands.insert(db.Box(outline_box.left, um(low), outline_box.right, um(high)))
print(f"fill: TopMetal2 bands {BAND_WIDTH:.2f} um wide every {BAND_PITCH:.2f} um from y = {BAND_FIRST:.2f} um, "
      f"{BAND_COUNT} of them")

# Each gap between two bands takes four rows of tiles of 10 by 9 um.
taken = region(134, 0) + region(134, 2)
fill(outline - bands - taken.sized(um(4.9)), 134, 10.0, 9.0, 3.0, "FILL_TOPMETAL2")

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(target, options)
print(f"fill: wrote {target}")
