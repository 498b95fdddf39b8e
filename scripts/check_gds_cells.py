#!/usr/bin/env python3
# Cell definitions of a merged GDS

import argparse
import collections
import os
import sys

import klayout.db as db


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"gds cells: no file {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


# Shapes by layer, in one form for boxes, polygons and paths alike
def shapes_of(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            form = str(shape.text) if shape.is_text() else str(shape.polygon)
            shapes[(info.layer, info.datatype, form)] += 1
    return shapes


def instances_of(layout, cell):
    instances = collections.Counter()
    for inst in cell.each_inst():
        instances[(layout.cell(inst.cell_index).name, str(inst.cplx_trans), str(inst.a), str(inst.b),
                   inst.na, inst.nb)] += 1
    return instances


def definition(layout, cell):
    return shapes_of(layout, cell), instances_of(layout, cell)


parser = argparse.ArgumentParser(description="Compare the cells of a merged GDS with the kit's GDS files.")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--memories", nargs="+", required=True, help="GDS files of the memories")
args = parser.parse_args()

# Read the kit's definitions, every file that holds a name
kit = collections.defaultdict(list)
memory_names = set()
for group, paths in (("cells", args.cells), ("memories", args.memories)):
    for path in paths:
        layout = load(path)
        for cell in layout.each_cell():
            kit[cell.name].append((os.path.basename(path), definition(layout, cell)))
            if group == "memories":
                memory_names.add(cell.name)
        print(f"gds cells: kit file {path}, {layout.cells()} cells")

layout = load(args.gds)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"gds cells: no cell {args.top} in {args.gds}")
used = [layout.cell(index) for index in top.called_cells()] + [top]
print(f"gds cells: {args.gds}, {len(used)} cells under {args.top}")
failures = []

# Compare each kit cell with the kit's own definitions
# A cell that both memory files hold may equal either of them, since the
# two files split some shapes differently.
memories = 0
standard = 0
for cell in sorted(used, key=lambda cell: cell.name):
    if cell.name not in kit:
        continue
    shapes, instances = definition(layout, cell)
    count = sum(shapes.values())
    match = [source for source, (kit_shapes, kit_instances) in kit[cell.name]
             if shapes == kit_shapes and instances == kit_instances]
    kit_counts = ", ".join(f"{sum(kit_shapes.values())} in {source}" for source, (kit_shapes, _) in kit[cell.name])
    verdict = "equal to " + match[0] if match else "DIFFERS"
    if cell.name in memory_names:
        memories += 1
        print(f"memory cell {cell.name}: {count} shapes, {sum(instances.values())} instances; kit {kit_counts}; {verdict}")
    else:
        standard += 1
        if not match:
            print(f"standard cell {cell.name}: {count} shapes; kit {kit_counts}; {verdict}")
    if not match:
        failures.append(cell.name)
print(f"gds cells: {memories} memory cells and {standard} standard cells compared with the kit")
if memories == 0:
    failures.append("no memory cell")
    print("gds cells: no memory cell found under the top")

# Look for shapes drawn twice in the design's own cells
own = 0
own_shapes = 0
for cell in used:
    if cell.name in kit:
        continue
    own += 1
    shapes = shapes_of(layout, cell)
    own_shapes += sum(shapes.values())
    twice = sum(number - 1 for number in shapes.values() if number > 1)
    if twice:
        example = next(key for key, number in shapes.items() if number > 1)
        print(f"own cell {cell.name}: {twice} duplicate shapes, for example {example}")
        failures.append(cell.name)
print(f"gds cells: {own} own cells with {own_shapes} shapes checked for duplicates")

if failures:
    print(f"gds cells: FAILED, {len(failures)} cells: {' '.join(failures[:20])}")
    sys.exit(1)
print("gds cells: passed")
