# Metal and active fill of the top

import pya

FILL = 22

# Layers as layer, datatype
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
TRANS = (26, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]
TOPMETAL2 = (134, 0)

# Tile, gap and clearance to other shapes, in um
# Squares of 4, 2 and 1 um fill the metals, 0.45 um apart and from wires.
# With 2 um squares alone, 0.6 um apart, the top's free area held 27 % of
# Metal2, and with the denser partitions the die came to 33.98 % against the
# kit's global minimum of 35 % (M2.j).
METAL_TILES = [(4.0, 4.0, 0.45, 0.45), (2.0, 2.0, 0.45, 0.45), (1.0, 1.0, 0.45, 0.45)]
ACTIV_TILE = (2.5, 2.5, 1.0)

# Blocks keep their own fill; the top fills round them at this distance
BLOCK_CLEARANCE = 2.0

layout = pya.Layout()
layout.read(input)
top = layout.cell(design)
dbu = layout.dbu
print(f"fill: read {input}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


def layer(pair):
    return layout.layer(pair[0], pair[1])


# Find the blocks and the standard cells placed in the top
# Vias are cells of the GDS too, and they do not count.
blocks = pya.Region()
cells = pya.Region()
block_cells = []
for inst in top.each_inst():
    name = inst.cell.name
    if name == "flux_partition" or name.startswith("RM_IHPSG13"):
        blocks.insert(inst.bbox())
        block_cells.append(inst.cell_index)
    elif name.startswith("sg13g2_"):
        cells.insert(inst.bbox())
blocks.merge()
cells.merge()
outline = pya.Region(top.bbox())
area = outline.sized(-um(1.0)) - blocks.sized(um(BLOCK_CLEARANCE))
print(f"fill: {len(block_cells)} blocks, free area {area.area() * dbu * dbu / 1e6:.3f} mm2")


# Shapes of the top and its cells on one layer, blocks left out
def shapes(pair):
    iterator = pya.RecursiveShapeIterator(layout, top, layer(pair))
    if block_cells:
        iterator.unselect_cells(list(set(block_cells)))
    return pya.Region(iterator).merged()


# Tiles of one size on a grid over a region, each fully inside it
# The region's own fill places cells of one tile, which are then flattened
# into plain shapes, so the top holds no cells beyond those of the layout.
def tiles(region, width, height, gap):
    scratch = layout.create_cell("fill_scratch")
    tile = layout.create_cell("fill_tile")
    half = um(gap / 2.0)
    tile.shapes(scratch_layer).insert(pya.Box(half, half, half + um(width), half + um(height)))
    footprint = pya.Box(0, 0, um(width + gap), um(height + gap))
    region.fill(scratch, tile.cell_index(), footprint, pya.Point(0, 0))
    scratch.flatten(True)
    placed = pya.Region(scratch.shapes(scratch_layer))
    layout.delete_cell(scratch.cell_index())
    if layout.cell("fill_tile") is not None:
        layout.delete_cell(tile.cell_index())
    return placed


scratch_layer = layout.layer(255, 255)


def add(pair, region, label):
    top.shapes(layout.layer(pair[0], FILL)).insert(region)
    print(f"fill: {label} {region.count()} tiles, {region.area() * dbu * dbu / 1e6:.4f} mm2")


# Check the partitions' TopMetal2 fill against the top's straps
# The straps must keep to the bands that the partitions leave free. Fill
# closer to them than 3 um breaks the kit's rule TM2Fil.c, which its deck
# reports only after most of an hour.
top_tm2 = shapes(TOPMETAL2)
block_fill = pya.Region(pya.RecursiveShapeIterator(layout, top, layout.layer(TOPMETAL2[0], FILL)))
close = block_fill.interacting(top_tm2.sized(um(3.0) - 1))
coverage = (top_tm2 + block_fill).area() / outline.area()
print(f"fill: TopMetal2 covers {100 * coverage:.2f} % of the die, "
      f"{close.count()} of {block_fill.count()} block fill shapes closer than 3 um to the top's TopMetal2")
if close.count():
    raise RuntimeError(f"fill: block TopMetal2 fill within 3 um of the top's TopMetal2, first at {close[0].bbox()}")

# Fill the metals clear of the top's own wires
for index, pair in enumerate(METALS, start=1):
    wires = shapes(pair)
    placed = pya.Region()
    for width, height, gap, clearance in METAL_TILES:
        allowed = area - wires.sized(um(clearance)) - placed.sized(um(gap))
        new_tiles = tiles(allowed, width, height, gap)
        add(pair, new_tiles, f"Metal{index} {width:.0f} um")
        placed += new_tiles

# Fill Activ outside every cell, clear of the devices' layers
# A device layer may not lie over a cell, so active fill stands only where no
# cell or row is.
width, height, gap = ACTIV_TILE
keepout = shapes(ACTIV).sized(um(0.42)) + shapes(GATPOLY).sized(um(1.1)) + shapes(CONT).sized(um(1.1)) \
    + shapes(NWELL).sized(um(1.0)) + shapes(NBULAY).sized(um(1.0)) + shapes(TRANS).sized(um(1.0))
device_area = area - cells.sized(um(1.0)) - keepout
activ = tiles(device_area, width, height, gap)
add(ACTIV, activ, "Activ")

layout.delete_layer(scratch_layer)
layout.write(output, pya.SaveLayoutOptions())
print(f"fill: wrote {output}")
