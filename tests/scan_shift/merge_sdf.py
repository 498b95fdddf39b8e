#!/usr/bin/env python3
"""Join the top's and the partition's SDF for a flat timed simulation."""

import argparse
import re
import sys

INTERCONNECT = re.compile(r"^(\s*\(INTERCONNECT\s+)(\S+)\s+(\S+)((?:\s+\([^()]*\))+)\)\s*$")
TRIPLE = re.compile(r"\(([^()]*)\)")


def split_cells(text):
    marker = "\n (CELL\n"
    parts = text.split(marker)
    return parts[0], [marker + part for part in parts[1:]]


def read_delays(values):
    return [triple.split(":") if triple else [] for triple in TRIPLE.findall(values)]


def add_delays(values, extra):
    result = []
    for index, triple in enumerate(read_delays(values)):
        if not triple:
            result.append("()")
            continue
        more = extra[min(index, len(extra) - 1)]
        summed = []
        for position, value in enumerate(triple):
            if value == "" or not more or more[position] == "":
                summed.append(value)
            else:
                summed.append(f"{float(value) + float(more[position]):.3f}")
        result.append("(" + ":".join(summed) + ")")
    return " " + " ".join(result)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("top")
parser.add_argument("partition")
parser.add_argument("output", help="folder for the joined files")
parser.add_argument("--instances", default="u_partition_0,u_partition_1,u_partition_2,u_partition_3")
arguments = parser.parse_args()
instances = arguments.instances.split(",")

# Take the views' arcs and the wires into the partitions out of the top
# Each copy of the partition gets its own SDF inside it, so the view's arcs would count its
# delays twice, and the simulator annotates no wire that ends at a pin of a module.
with open(arguments.top) as file:
    head, cells = split_cells(file.read())
wires = {instance: {} for instance in instances}
kept_cells = []
for cell in cells:
    if '(CELLTYPE "flux_partition")' in cell:
        continue
    lines = []
    for line in cell.split("\n"):
        match = INTERCONNECT.match(line)
        if match:
            instance, _, pin = match.group(3).partition("/")
            if instance in wires and pin:
                wires[instance][pin] = read_delays(match.group(4))
                continue
        lines.append(line)
    kept_cells.append("\n".join(lines))
with open(f"{arguments.output}/flux_readout.sdf", "w") as file:
    file.write(head + "".join(kept_cells))

# Lengthen each copy's wires from its pins by the top's wire to the pin
with open(arguments.partition) as file:
    partition = file.read().split("\n")
for instance in instances:
    added = 0
    lines = []
    for line in partition:
        match = INTERCONNECT.match(line)
        if match and match.group(2) in wires[instance]:
            line = match.group(1) + match.group(2) + " " + match.group(3) \
                + add_delays(match.group(4), wires[instance][match.group(2)]) + ")"
            added += 1
        lines.append(line)
    if wires[instance] and added == 0:
        sys.exit(f"merge sdf: no wire of {arguments.partition} starts at a pin of {instance}")
    with open(f"{arguments.output}/{instance}.sdf", "w") as file:
        file.write("\n".join(lines))
    print(f"merge sdf: {instance}: {len(wires[instance])} wires into its pins, added to {added} wires inside")
