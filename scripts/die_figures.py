#!/usr/bin/env python3
"""Die figures of the top and its partitions."""

import argparse
import re
import sys

import numpy

PARTITION = "flux_partition"
CHANNEL_LIMIT = 40.0
DECAP_SHARE = 4.0
SPARE_SHARE = 1.0
SPARE_REACH = 150.0
DIE_AREA_LIMIT = 10_300_000.0
ASPECT_RANGE = (1.25, 1.35)
TAPS_PER_RAIL = 5

failures = []


def judge(passed, text):
    print(("  ok    " if passed else "  FAIL  ") + text)
    if not passed:
        failures.append(text)


def read_lef(paths):
    """Size and class of each macro and site, in microns."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name = words[1]
                    masters[name] = {"size": None, "class": ""}
                elif name and words[:2] == ["END", name]:
                    name = None
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    """Units, die, rows and components of a DEF file."""
    design = {"units": None, "die": None, "rows": [], "components": [], "taps": {}}
    declared = None
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                statement += words
                if statement[-1] == ";":
                    design["components"].append(read_component(statement))
                    statement = []
            elif section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    section = None
                elif words[0] == "-" and "NET" in words:
                    net = words[words.index("NET") + 1]
                    supply = "POWER" in words or "GROUND" in words
                elif words[:2] == ["+", "LAYER"]:
                    layer = words[2]
                elif words[:2] == ["+", "FIXED"] and supply and layer == "TopMetal2":
                    design["taps"].setdefault(net, []).append((float(words[3]), float(words[4])))
            elif words[0] == "PINS":
                section = "PINS"
                net, supply, layer = None, False, None
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append({"site": words[2], "x": float(words[3]), "y": float(words[4]),
                                       "columns": int(words[7]), "lines": int(words[9]),
                                       "step": (float(words[11]), float(words[12]))})
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                section = "COMPONENTS"
    if design["units"] is None or design["die"] is None or declared is None:
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if len(design["components"]) != declared:
        raise ValueError(f"{path}: {declared} components declared, {len(design['components'])} read")
    return design


def read_component(words):
    """Name, master, place and orientation of one COMPONENTS statement."""
    component = {"name": words[1], "master": words[2], "at": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component["at"] = (float(words[index + 2]), float(words[index + 3]))
            component["orient"] = words[index + 5]
    return component


def size_of(masters, name):
    if name not in masters or masters[name]["size"] is None:
        raise ValueError(f"no LEF size for {name}")
    return masters[name]["size"]


def outline(design, masters, component):
    """Lower left and upper right corner of a placed component, in microns."""
    if component["at"] is None:
        raise ValueError(f"{component['name']} is not placed")
    width, height = size_of(masters, component["master"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / design["units"] for value in component["at"])
    return x, y, x + width, y + height


def core_of(design, masters):
    """Bounding box of the rows, in microns."""
    if not design["rows"]:
        raise ValueError("no rows")
    boxes = []
    for row in design["rows"]:
        width, height = size_of(masters, row["site"])
        x, y = row["x"] / design["units"], row["y"] / design["units"]
        step_x, step_y = (value / design["units"] for value in row["step"])
        boxes.append((x, y, x + max(row["columns"] - 1, 0) * step_x + width,
                      y + max(row["lines"] - 1, 0) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def kind(masters, component):
    """The component as a cell, a filler (fill or decap) or a block."""
    name = component["master"]
    if name not in masters:
        raise ValueError(f"no LEF for {name} ({component['name']})")
    lef_class = masters[name]["class"]
    if lef_class.startswith("BLOCK"):
        return "block"
    if "SPACER" in lef_class or name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        return "filler"
    return "cell"


def area(masters, component):
    width, height = size_of(masters, component["master"])
    return width * height


def distances(points_x, points_y, boxes):
    """Distance from each point to the nearest box."""
    nearest = numpy.full(points_x.shape, numpy.inf)
    for start in range(0, len(points_x), 4096):
        x = points_x[start:start + 4096, None]
        y = points_y[start:start + 4096, None]
        dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - x, x - boxes[None, :, 2]), 0.0)
        dy = numpy.maximum(numpy.maximum(boxes[None, :, 1] - y, y - boxes[None, :, 3]), 0.0)
        nearest[start:start + 4096] = numpy.hypot(dx, dy).min(axis=1)
    return nearest


def farthest_point(core, boxes, tolerance=0.005):
    """Farthest point of the core from every box, to within the tolerance.

    Each square of a grid is judged by its centre: no point of it lies
    farther than the centre's distance plus half its diagonal. Squares that
    could still hold a point farther than the farthest centre found are
    split until that bound is within the tolerance.
    """
    x0, y0, x1, y1 = core
    pitch = 10.0
    columns, lines = int(numpy.ceil((x1 - x0) / pitch)), int(numpy.ceil((y1 - y0) / pitch))
    grid_x, grid_y = numpy.meshgrid(numpy.arange(columns), numpy.arange(lines))
    low_x = x0 + grid_x.ravel() * pitch
    low_y = y0 + grid_y.ravel() * pitch
    half_x = (numpy.minimum(low_x + pitch, x1) - low_x) / 2.0
    half_y = (numpy.minimum(low_y + pitch, y1) - low_y) / 2.0
    centre_x, centre_y = low_x + half_x, low_y + half_y
    best, best_at, bound = 0.0, (x0, y0), 0.0
    while len(centre_x):
        found = distances(centre_x, centre_y, boxes)
        top = int(numpy.argmax(found))
        if found[top] > best:
            best, best_at = float(found[top]), (float(centre_x[top]), float(centre_y[top]))
        reach = found + numpy.hypot(half_x, half_y)
        open_squares = reach > best + tolerance
        bound = max(bound, float(reach[~open_squares].max(initial=0.0)))
        centre_x, centre_y = centre_x[open_squares], centre_y[open_squares]
        half_x, half_y = half_x[open_squares] / 2.0, half_y[open_squares] / 2.0
        centre_x = numpy.concatenate([centre_x - half_x, centre_x + half_x, centre_x - half_x, centre_x + half_x])
        centre_y = numpy.concatenate([centre_y - half_y, centre_y - half_y, centre_y + half_y, centre_y + half_y])
        half_x, half_y = numpy.tile(half_x, 4), numpy.tile(half_y, 4)
    return best, best_at, max(bound, best)


def top_figures(label, path, masters, partition_cells, partition_blocks):
    print(f"{label}: {path}")
    design = read_def(path)
    core = core_of(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(area(masters, item) for item in design["components"] if kind(masters, item) == "cell")
    memories = sum(area(masters, item) for item in design["components"]
                   if kind(masters, item) == "block" and item["master"] != PARTITION)
    partitions = [item for item in design["components"] if item["master"] == PARTITION]
    used = cells + memories + len(partitions) * (partition_cells + partition_blocks)
    print(f"  core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), {core_area:,.0f} um2")
    print(f"  top cells {cells:,.0f} um2, top memories {memories:,.0f} um2, {len(partitions)} partitions "
          f"of {partition_cells:,.0f} um2 of cells and {partition_blocks:,.0f} um2 of memories")
    print(f"  utilization of the die {100.0 * used / core_area:.2f} %")

    # Hold the outline to its area and aspect
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = (value / units for value in design["die"])
    width, height = die_x1 - die_x0, die_y1 - die_y0
    judge(width * height <= DIE_AREA_LIMIT,
          f"die {width:.2f} x {height:.2f} um, {width * height:,.0f} um2, at most {DIE_AREA_LIMIT:,.0f}")
    judge(ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1],
          f"die aspect {width / height:.3f} : 1, from {ASPECT_RANGE[0]:.2f} to {ASPECT_RANGE[1]:.2f}")

    # Count the supply taps on the north and south edges
    for net in ("VDD", "VSS"):
        taps = design["taps"].get(net, [])
        on_edges = [(x, y) for x, y in taps if min(y / units - die_y0, die_y1 - y / units) <= 10.0]
        judge(len(taps) == TAPS_PER_RAIL and len(on_edges) == len(taps),
              f"{net}: {len(taps)} TopMetal2 taps, {len(on_edges)} of them at the north or south edge, "
              f"{TAPS_PER_RAIL} expected")
    judge(len(partitions) == 4, f"{len(partitions)} partitions placed, 4 expected")

    # Measure the channel between the west and east partition of each row
    rows = {}
    for item in partitions:
        box = outline(design, masters, item)
        rows.setdefault(box[1], []).append((box, item["name"]))
    for y, row in sorted(rows.items()):
        if len(row) != 2:
            judge(False, f"row at y = {y:.2f} holds {len(row)} partitions, 2 expected")
            continue
        (west, west_name), (east, east_name) = sorted(row)
        width = east[0] - west[2]
        judge(0.0 < width <= CHANNEL_LIMIT,
              f"channel between {west_name} and {east_name} {width:.2f} um wide, at most {CHANNEL_LIMIT:.0f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs="+", required=True, help="the top's DEF files, placed and final")
    parser.add_argument("--partition", required=True, help="the partition's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell, memory and the partition")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)

        # Read the partition's cells, decap and spares
        print(f"partition: {arguments.partition}")
        design = read_def(arguments.partition)
        components = design["components"]
        cells = sum(area(masters, item) for item in components if kind(masters, item) == "cell")
        blocks = sum(area(masters, item) for item in components if kind(masters, item) == "block")
        decap = sum(area(masters, item) for item in components if item["master"].startswith("sg13g2_decap_"))
        instances = [item for item in components if kind(masters, item) != "filler"]
        spares = [item for item in components if re.fullmatch(r"spare_\d+_\d+", item["name"])]
        print(f"  cells {cells:,.0f} um2 in {len(instances):,} instances besides fill and decap, "
              f"memories {blocks:,.0f} um2")
        judge(100.0 * decap / cells >= DECAP_SHARE,
              f"decap {decap:,.0f} um2, {100.0 * decap / cells:.2f} % of the cell area, at least {DECAP_SHARE:.0f} %")
        judge(100.0 * len(spares) / len(instances) >= SPARE_SHARE,
              f"{len(spares):,} spare gates and flops, {100.0 * len(spares) / len(instances):.2f} % of the instances, "
              f"at least {SPARE_SHARE:.0f} %")

        # Find the point of the core farthest from a spare
        if not spares:
            raise ValueError("no spare gates or flops")
        core = core_of(design, masters)
        boxes = numpy.array([outline(design, masters, item) for item in spares])
        farthest, (at_x, at_y), bound = farthest_point(core, boxes)
        print(f"  core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), "
              f"farthest point ({at_x:.2f}, {at_y:.2f}) {farthest:.2f} um from a spare")
        judge(bound <= SPARE_REACH,
              f"every point of the core within {bound:.2f} um of a spare, at most {SPARE_REACH:.0f}")

        # Read each stage of the top
        for path in arguments.top:
            top_figures("top", path, masters, cells, blocks)
    except (OSError, ValueError, IndexError, ZeroDivisionError) as error:
        judge(False, f"cannot read the layout: {error}")

    print(f"die figures: {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
