#!/usr/bin/env python3
"""Flat static drop of the top and its partitions."""
# The leg is one partition's TopMetal1 pins of the net in parallel, fed at their far end from the spine and carrying half
# the partition's current on average and a quarter of the spine's. Worst drops add and scale with power, an upper bound.

import argparse
import csv
import re
import sys
from pathlib import Path

CASES = [(1.0, 1.6), (1.25, 2.0)]

failures = []


def judge(passed, text):
    print(("  ok    " if passed else "  FAIL  ") + text)
    if not passed:
        failures.append(text)


def ir_log(run, net):
    """Supply and worst drop of a net from a sign-off run's ir log, in volts."""
    path = Path(run) / "ir" / f"{net}.log"
    text = path.read_text()
    figures = {}
    for key in ("Supply voltage", "Worstcase IR drop"):
        match = re.search(rf"^{key}\s*:\s*([-+0-9.eE]+)\s*V$", text, re.MULTILINE)
        if not match:
            raise ValueError(f"{path}: no line '{key}'")
        figures[key] = float(match[1])
    if "SCRIPT FINISHED" not in text:
        raise ValueError(f"{path}: the analysis did not finish")
    return figures["Supply voltage"], figures["Worstcase IR drop"]


def instance_power(run, keep):
    """Sum of the power of the instances that keep accepts, in watts."""
    path = Path(run) / "power" / "instances.tsv"
    total = 0.0
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "total_w"} <= set(rows.fieldnames):
            raise ValueError(f"{path}: no instance and total_w columns")
        for row in rows:
            if keep(row["instance"]):
                total += float(row["total_w"])
    if total <= 0.0:
        raise ValueError(f"{path}: no power")
    return total


def copies(run):
    """Names of the partitions that the top's analysis fed."""
    path = Path(run) / "ir" / "VDD.voltage.csv"
    names = set()
    with open(path) as stream:
        for row in csv.reader(stream):
            if row and re.fullmatch(r"u_partition_\d+", row[0]):
                names.add(row[0])
    if not names:
        raise ValueError(f"{path}: no partition among the instances")
    return sorted(names)


def sheet_resistance(path, layer):
    """Ohms a square of a routing layer, from the technology LEF."""
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["LAYER", layer]:
                inside = True
            elif inside and words[:2] == ["END", layer]:
                break
            elif inside and words[:2] == ["RESISTANCE", "RPERSQ"]:
                return float(words[2])
    raise ValueError(f"{path}: no RESISTANCE RPERSQ for {layer}")


def straps(path, net, layer):
    """Width and length of each pin rectangle of a net on a layer, in microns."""
    found = []
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["PIN", net]:
                inside = True
            elif inside and words[:2] == ["END", net]:
                break
            elif inside and words[:1] == ["LAYER"]:
                current = words[1]
            elif inside and current == layer and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                width, length = sorted((abs(x1 - x0), abs(y1 - y0)))
                found.append((width, length))
    if not found:
        raise ValueError(f"{path}: no {layer} pin of {net}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="the top's sign-off folder with ir/ and power/")
    parser.add_argument("--partition-run", required=True, help="the partition's sign-off folder with ir/ and power/")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    arguments = parser.parse_args()

    try:
        # Read the currents
        partitions = copies(arguments.top_run)
        partition_watts = instance_power(arguments.partition_run, lambda name: True)
        spine_watts = instance_power(arguments.top_run, lambda name: not re.match(r"u_partition_\d+(/|$)", name))
        supply, _ = ir_log(arguments.top_run, "VDD")
        if supply <= 0.0:
            raise ValueError("no supply voltage for VDD")
        partition_amps = partition_watts / supply
        spine_amps = spine_watts / supply
        ohms_square = sheet_resistance(arguments.tech_lef, arguments.layer)
        print(f"flat ir: {len(partitions)} partitions of {1e3 * partition_watts:.2f} mW, "
              f"spine {1e3 * spine_watts:.2f} mW, {supply:.2f} V, {arguments.layer} {ohms_square} ohm a square")

        # Model each net's leg from the partition's pins
        legs = {}
        for net in ("VDD", "VSS"):
            pins = straps(arguments.partition_lef, net, arguments.layer)
            leg_ohms = 1.0 / sum(width / (ohms_square * length) for width, length in pins)
            legs[net] = leg_ohms * (spine_amps / len(partitions) + partition_amps / 2.0)
            print(f"  {net} leg: {len(pins)} straps {min(width for width, _ in pins):.2f} um wide and up to "
                  f"{max(length for _, length in pins):.2f} um long, {1e3 * leg_ohms:.1f} mohm in parallel")

        # Add the leg to both levels' drops, net by net
        print(f"  {'net':4} {'scale':>6} {'top':>8} {'partition':>10} {'leg':>8} {'total':>8} {'limit':>8}  (mV)")
        for net in ("VDD", "VSS"):
            _, top_drop = ir_log(arguments.top_run, net)
            _, partition_drop = ir_log(arguments.partition_run, net)
            leg_drop = legs[net]
            for scale, percent in CASES:
                total = scale * (top_drop + partition_drop + leg_drop)
                limit = percent / 100.0 * supply
                print(f"  {net:4} {scale:6.2f} {1e3 * scale * top_drop:8.2f} {1e3 * scale * partition_drop:10.2f} "
                      f"{1e3 * scale * leg_drop:8.2f} {1e3 * total:8.2f} {1e3 * limit:8.2f}")
                judge(total <= limit, f"{net} at {scale:.2f} times the workload's power: "
                                      f"{100.0 * total / supply:.2f} % of {supply:.2f} V, at most {percent} %")
    except (OSError, ValueError, KeyError) as error:
        judge(False, f"cannot read the results: {error}")

    print(f"flat ir: {len(failures)} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
