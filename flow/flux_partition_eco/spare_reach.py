#!/usr/bin/env python3
"""Reach of the free spares of each kind"""
import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--before", help="DEF of the released partition, for comparison")
parser.add_argument("--pitch", type=float, default=2.0)
parser.add_argument("--limit", type=float, default=150.0)
args = parser.parse_args()

OUTPUTS = {"sg13g2_sdfrbpq_1": "Q", "sg13g2_mux2_2": "X", "sg13g2_xor2_1": "X", "sg13g2_and2_2": "X",
           "sg13g2_or2_2": "X", "sg13g2_buf_4": "X", "sg13g2_nand2_2": "Y", "sg13g2_nor2_2": "Y",
           "sg13g2_inv_4": "Y", "sg13g2_a21oi_2": "Y", "sg13g2_o21ai_1": "Y"}


# Read the spares, their boxes and whether their outputs drive anything
def read(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(float(x), float(y), float(x) + int(count) * float(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    if not rows:
        sys.exit(f"spare reach: no rows in {path}")
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = {}
    for match in re.finditer(r"- (spare_\d+_\d+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        name, master, x, y = match.groups()
        if master in OUTPUTS:
            spares[name] = [master, float(x) / units, float(y) / units, True]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for net in nets.split(";"):
        pins = re.findall(r"\( (\S+) (\S+) \)", net)
        if len(pins) < 2:
            continue
        for inst, pin in pins:
            if inst in spares and OUTPUTS[spares[inst][0]] == pin:
                spares[inst][3] = False
    ys = sorted({row[1] for row in rows})
    core = (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, (2 * max(ys) - ys[-2]) / units)
    return spares, core


# Farthest point of the core from the nearest free spare of a kind
def reach(spares, core, kind):
    x0, y0, x1, y1 = core
    xs = numpy.arange(x0 + args.pitch / 2, x1, args.pitch)
    ys = numpy.arange(y0 + args.pitch / 2, y1 + 2.0, args.pitch)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    nearest = numpy.full(grid_x.shape, numpy.inf)
    for master, x, y, free in spares.values():
        if master == kind and free:
            nearest = numpy.minimum(nearest, numpy.hypot(grid_x - x, grid_y - y))
    index = numpy.unravel_index(numpy.argmax(nearest), nearest.shape)
    return nearest[index], grid_x[index], grid_y[index]


after, core = read(args.def_file)
before = read(args.before)[0] if args.before else None
print(f"spare reach: core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um, grid pitch {args.pitch} um, "
      f"distance to each spare's origin")
for kind in sorted(OUTPUTS):
    total = sum(1 for master, *_ in after.values() if master == kind)
    free = sum(1 for master, _, _, is_free in after.values() if master == kind and is_free)
    used = total - free
    line = f"spare reach: {kind:18s} {total:3d} placed, {used:2d} used, {free:3d} free"
    if used:
        distance, x, y = reach(after, core, kind)
        line += f", farthest point {distance:.1f} um from a free one, at ({x:.1f}, {y:.1f})"
        if before:
            old, _, _ = reach(before, core, kind)
            line += f" (release 1.0: {old:.1f} um)"
    print(line)
