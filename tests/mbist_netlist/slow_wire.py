#!/usr/bin/env python3
"""Write an SDF copy in which the wire into one pin of one instance is slower."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sdf")
parser.add_argument("instance", help="instance name as in the netlist, without the leading backslash")
parser.add_argument("pin")
parser.add_argument("added_ns", type=float)
parser.add_argument("output")
arguments = parser.parse_args()

# Escape the name as the SDF writes it
escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", arguments.instance)
load = f"{escaped}/{arguments.pin}"
wire = re.compile(r"^(\s*\(INTERCONNECT\s+\S+\s+)(\S+)((?:\s+\([^()]*\))+)\)\s*$")


def slower(triple):
    values = triple.split(":")
    return ":".join(f"{float(value) + arguments.added_ns:.3f}" if value else value for value in values)


# Add the delay to every value of each wire that ends at the pin
with open(arguments.sdf) as file:
    lines = file.read().split("\n")
changed = 0
for index, line in enumerate(lines):
    match = wire.match(line)
    if match and match.group(2) == load:
        triples = re.findall(r"\(([^()]*)\)", match.group(3))
        lines[index] = match.group(1) + load + "".join(f" ({slower(triple)})" for triple in triples) + ")"
        changed += 1
if changed == 0:
    sys.exit(f"slow wire: no wire of {arguments.sdf} ends at {arguments.instance}/{arguments.pin}")

with open(arguments.output, "w") as file:
    file.write("\n".join(lines))
print(f"slow wire: in {arguments.output}, {changed} wire into {arguments.instance}/{arguments.pin} "
      f"is {arguments.added_ns} ns slower")
