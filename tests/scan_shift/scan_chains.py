#!/usr/bin/env python3
"""Scan chain listings: stitched lengths and a netlist copy with one link cut."""

import argparse
import re
import sys

PARTITION_CHAINS = 4
PARTITIONS = 4


def read_listing(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            if not line.strip() or line.startswith("#"):
                continue
            chain, position, cell = line.split()
            chains.setdefault(int(chain), []).append((int(position), cell))
    for chain, cells in chains.items():
        cells.sort()
        if [position for position, _ in cells] != list(range(len(cells))):
            sys.exit(f"scan chains: chain {chain} of {path} has gaps in its positions")
    return {chain: [cell for _, cell in cells] for chain, cells in chains.items()}


def lengths(arguments):
    partition = read_listing(arguments.partition)
    if sorted(partition) != list(range(PARTITION_CHAINS)):
        sys.exit(f"scan chains: {arguments.partition} lists chains {sorted(partition)}")
    if arguments.top is None:
        result = {chain: len(cells) for chain, cells in partition.items()}
    else:
        top = read_listing(arguments.top)
        if sorted(top) != list(range(PARTITION_CHAINS * PARTITIONS)):
            sys.exit(f"scan chains: {arguments.top} lists chains {sorted(top)}")

        # Check that top chain k starts with chain k mod 4 of partition k/4
        result = {}
        for chain, cells in top.items():
            wanted = f"u_partition_{chain // PARTITION_CHAINS}/scan_chain[{chain % PARTITION_CHAINS}]"
            passes = [cell for cell in cells if cell.startswith("u_partition_")]
            if passes != [wanted] or cells[0] != wanted:
                sys.exit(f"scan chains: top chain {chain} passes {passes}, not {wanted} first")
            result[chain] = len(cells) - 1 + len(partition[chain % PARTITION_CHAINS])
    for chain in sorted(result):
        print(f"+length_{chain}={result[chain]}")


# Find the text of one instance in a netlist
def find_instance(text, name):
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(.*?\);", text, re.M | re.S)
    if match is None:
        sys.exit(f"scan chains: no instance {name} in the netlist")
    return match


def scan_data(instance_text, name):
    match = re.search(r"\.SCD\(([^()]*)\)", instance_text)
    if match is None:
        sys.exit(f"scan chains: {name} has no SCD connection")
    return match


def cut(arguments):
    cells = read_listing(arguments.listing).get(arguments.chain)
    if cells is None or not 0 < arguments.position < len(cells):
        sys.exit(f"scan chains: chain {arguments.chain} has no position {arguments.position}")
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    name = cells[arguments.position]
    if "/" in name or "/" in cells[arguments.position - 1]:
        sys.exit(f"scan chains: position {arguments.position} of chain {arguments.chain} is next to a partition")
    instance = find_instance(text, name)
    connection = scan_data(instance.group(0), name)

    # Tie the link low, or feed the flop what feeds its predecessor
    if arguments.skip:
        previous = cells[arguments.position - 1]
        source = scan_data(find_instance(text, previous).group(0), previous).group(1)
        action = f"takes the scan data of {previous} ({source.strip()}), so the chain loses one flop"
    else:
        source = "1'b0"
        action = "is tied low, so the chain is cut"
    start = instance.start() + connection.start(1)
    end = instance.start() + connection.end(1)
    text = text[:start] + source + text[end:]
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"scan chains: in {arguments.output}, SCD of {name} (chain {arguments.chain}, "
          f"position {arguments.position}) {action}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("lengths", help="print the stitched length of each chain as plusargs")
command.add_argument("partition")
command.add_argument("top", nargs="?")
command.set_defaults(run=lengths)
command = commands.add_parser("cut", help="write a netlist copy with one scan link changed")
command.add_argument("netlist")
command.add_argument("listing")
command.add_argument("chain", type=int)
command.add_argument("position", type=int)
command.add_argument("output")
command.add_argument("--skip", action="store_true", help="bypass the previous flop instead of tying low")
command.set_defaults(run=cut)
arguments = parser.parse_args()
arguments.run(arguments)
