# GDS merge of a level

import collections
import pya


def shape_form(shape):
    return str(shape.text) if shape.is_text() else str(shape.polygon)


# Shapes and instances of a cell, to compare two definitions of one name
def content(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, shape_form(shape))] += 1
    instances = collections.Counter()
    for inst in cell.each_inst():
        instances[(layout.cell(inst.cell_index).name, str(inst.cplx_trans), str(inst.a), str(inst.b),
                   inst.na, inst.nb)] += 1
    return shapes, instances


# Read the final DEF with the flow's technology
tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(def_file, tech.load_layout_options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"merge: no cell {design} in {def_file}")
print(f"merge: read {def_file}, top cell {top.name}")

# Drop the shapes that the DEF draws twice
# A supply pin that covers its own strap is drawn on the metal layer once
# as the pin and once as the wire.
repeats = 0
for index in list(layout.layer_indexes()):
    seen = set()
    kept = []
    for shape in top.shapes(index).each():
        form = shape_form(shape)
        if form not in seen:
            kept.append(shape)
        seen.add(form)
    if len(kept) < top.shapes(index).size():
        repeats += top.shapes(index).size() - len(kept)
        scratch = layout.insert_layer(pya.LayerInfo())
        for shape in kept:
            top.shapes(scratch).insert(shape)
        top.shapes(index).clear()
        top.shapes(index).insert(top.shapes(scratch))
        layout.delete_layer(scratch)
print(f"merge: {repeats} shapes of the DEF drawn twice, removed")

# Turn the macros and cells of the DEF into ghost cells
# The DEF reader draws each of them from its LEF. A ghost cell is filled by
# the first GDS that defines its name, whatever the conflict mode, and then
# stops being a ghost, so no later file adds to it.
from_def = {}
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        from_def[cell.name] = cell.cell_index()
    else:
        cell.clear()
        cell.ghost_cell = True
print(f"merge: {len(top.called_cells()) + 1 - len(from_def)} cells to take from GDS, {len(from_def)} drawn by the DEF")

# Read the GDS files in order, the first definition of a name kept
# A later file's cell of a known name is skipped with the children that
# only it uses, and its parents are bound to the cell already read. So every
# kit cell comes from the kit's own file, even where a block's GDS holds a
# copy of it.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
errors = 0
for path in gds_files.split():
    incoming = pya.Layout()
    incoming.read(path)
    known = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
    clashes = [cell for cell in incoming.each_cell() if cell.name in known]

    # Compare the cells of this file that the DEF drew too
    # A block's via cells carry the same names as the level's own, which is
    # right only while they have the same shapes.
    for cell in clashes:
        if cell.name in from_def and cell.name != design:
            if content(incoming, cell) != content(layout, layout.cell(from_def[cell.name])):
                print(f"merge: ERROR cell {cell.name} of {path} differs from the DEF's cell of that name")
                errors += 1

    ghosts = {cell.cell_index() for cell in layout.each_cell() if cell.is_ghost_cell()}
    layout.read(path, options)
    filled = 0
    for index in ghosts:
        cell = layout.cell(index)
        if not cell.is_empty():
            cell.ghost_cell = False
            filled += 1
    print(f"merge: {path}: {incoming.cells()} cells, {len(clashes)} skipped as read before, "
          f"{filled} of {len(ghosts)} ghost cells filled")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Check that every cell was found
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        print(f"merge: ERROR no GDS defines cell {cell.name}")
        errors += 1
if len(layout.top_cells()) != 1:
    print(f"merge: ERROR {len(layout.top_cells())} top cells")
    errors += 1
if errors:
    raise RuntimeError(f"merge: {errors} errors")

layout.write(output)
print(f"merge: wrote {output}, {len(top.called_cells()) + 1} cells under {top.name}")
