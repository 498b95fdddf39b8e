#!/usr/bin/env python3
"""Take the timing checks of the scan data pins out of SDF files, in place."""

import argparse
import re
import sys

CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD)\s+\((posedge|negedge)\s+SCD\)")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sdf", nargs="+")
arguments = parser.parse_args()

for path in arguments.sdf:
    with open(path) as file:
        lines = file.read().split("\n")
    kept = [line for line in lines if not CHECK.match(line)]
    dropped = len(lines) - len(kept)
    if dropped == 0:
        sys.exit(f"drop scan checks: {path} has no check on a scan data pin")
    with open(path, "w") as file:
        file.write("\n".join(kept))
    print(f"drop scan checks: {path}: {dropped} checks on SCD taken out")
