#!/usr/bin/env python3
"""Write a netlist copy in which one cell on a named net is broken."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("net", help="net name, without the leading backslash")
parser.add_argument("cell", help="cell type of the instance that loads the net")
parser.add_argument("output")
change = parser.add_mutually_exclusive_group(required=True)
change.add_argument("--tie", choices=["0", "1"], help="tie the instance's pin on the net to a constant")
change.add_argument("--cell-type", help="give the instance this cell type, with the same pins")
arguments = parser.parse_args()

with open(arguments.netlist) as netlist:
    text = netlist.read()

# Find the one instance of the cell type with a pin on the net
escaped = re.escape(arguments.net)
net = r"(?:\\" + escaped + r" |" + escaped + r"\b)" if re.fullmatch(r"[A-Za-z_]\w*", arguments.net) \
    else r"\\" + escaped + r" "
pin = re.compile(r"\.(\w+)\(\s*" + net + r"\s*\)")
instances = [found for found in re.finditer(r"^\s*" + re.escape(arguments.cell) + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*?\);",
                                              text, re.M | re.S) if pin.search(found.group(0))]
if len(instances) != 1:
    sys.exit(f"break spare: {len(instances)} cells {arguments.cell} on {arguments.net} in {arguments.netlist}, not one")
instance = instances[0]
name = instance.group(1)
pins = pin.findall(instance.group(0))
if len(pins) != 1:
    sys.exit(f"break spare: {name} has {len(pins)} pins on {arguments.net}")

# Tie the pin or change the cell type
body = instance.group(0)
if arguments.tie is not None:
    body = pin.sub(f".{pins[0]}(1'b{arguments.tie})", body)
    what = f"pin {pins[0]} tied to {arguments.tie}"
else:
    body = body.replace(arguments.cell, arguments.cell_type, 1)
    what = f"cell type {arguments.cell_type}"
text = text[:instance.start()] + body + text[instance.end():]

with open(arguments.output, "w") as output:
    output.write(text)
print(f"break spare: in {arguments.output}, {arguments.cell} {name} on {arguments.net} has {what}")
