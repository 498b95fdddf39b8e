#!/usr/bin/env python3
"""Write a netlist copy in which one flop has lost its reset."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("instance", help="flop instance name, without the leading backslash")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as netlist:
    text = netlist.read()

# Find the flop and its reset pin
instance = re.search(r"^\s*sg13g2_\w+\s+\\?" + re.escape(arguments.instance) + r"\s+\(.*?\);", text, re.M | re.S)
if instance is None:
    sys.exit(f"cut reset: no cell {arguments.instance} in {arguments.netlist}")
pin = re.search(r"\.RESET_B\(([^()]*)\)", instance.group(0))
if pin is None:
    sys.exit(f"cut reset: {arguments.instance} has no RESET_B pin")

# Hold the reset pin inactive
start = instance.start() + pin.start(1)
end = instance.start() + pin.end(1)
text = text[:start] + "1'b1" + text[end:]

with open(arguments.output, "w") as output:
    output.write(text)
print(f"cut reset: in {arguments.output}, RESET_B of {arguments.instance} ({pin.group(1).strip()}) is held high")
