#!/usr/bin/env python3
"""Write a netlist copy in which one read data bit of one macro is stuck."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("instance", help="macro instance name, without the leading backslash")
parser.add_argument("port", help="read data port, for example A_DOUT")
parser.add_argument("bit", type=int)
parser.add_argument("value", choices=["0", "1"])
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as netlist:
    text = netlist.read()

# Find the macro and its read data bus
instance = re.search(r"^\s*RM_\w+\s+\\?" + re.escape(arguments.instance) + r"\s+\(.*?\);", text, re.M | re.S)
if instance is None:
    sys.exit(f"stick bit: no macro {arguments.instance} in {arguments.netlist}")
bus = re.search(r"\." + arguments.port + r"\(\{(.*?)\}\)", instance.group(0), re.S)
if bus is None:
    sys.exit(f"stick bit: {arguments.instance} has no concatenation on {arguments.port}")
nets = [net.strip() for net in bus.group(1).split(",")]
if not 0 <= arguments.bit < len(nets):
    sys.exit(f"stick bit: {arguments.port} has {len(nets)} bits")
index = len(nets) - 1 - arguments.bit
net = nets[index]
if not re.fullmatch(r"\\\S+|[A-Za-z_]\w*", net):
    sys.exit(f"stick bit: bit {arguments.bit} of {arguments.port} is {net}, not a net")

# Leave the macro pin open and drive its net from a constant
nets[index] = "stuck_bit_open"
start = instance.start() + bus.start(1)
end = instance.start() + bus.end(1)
text = text[:start] + " ,\n    ".join(nets) + text[end:]
module_end = text.find("endmodule", start)
ending = f" wire stuck_bit_open;\n assign {net} = 1'b{arguments.value};\n"
text = text[:module_end] + ending + text[module_end:]

with open(arguments.output, "w") as output:
    output.write(text)
print(f"stick bit: in {arguments.output}, bit {arguments.bit} of {arguments.port} of {arguments.instance} "
      f"({net}) is stuck at {arguments.value}")
