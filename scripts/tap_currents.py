#!/usr/bin/env python3
"""Current into each supply tap, from a static drop analysis's branch currents.

Reads the final DEF's supply pins and the analysis's NET.current.csv (branch
currents in amperes between two nodes, each with its layer and location in
um). A tap's current is the sum of the currents in the branches that have
exactly one node on the tap pin's layer and inside its box.
"""
import argparse
import csv
import re
import sys


def supply_pins(def_path, net):
    """Boxes of a net's pins in the DEF, in um, with their layers."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins_section = text[text.index("\nPINS"):text.index("END PINS")]
    boxes = []
    for entry in pins_section.split(";\n"):
        if not re.search(r"\+ NET %s\b" % re.escape(net), entry):
            continue
        for port in re.split(r"\+ PORT", entry):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layer or not place:
                continue
            if place.group(3) != "N":
                sys.exit(f"tap currents: pin of {net} with orientation {place.group(3)} is not read")
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            px, py = int(place.group(1)), int(place.group(2))
            boxes.append((layer.group(1), (px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--currents", required=True)
    args = parser.parse_args()

    boxes = supply_pins(args.def_path, args.net)
    if not boxes:
        sys.exit(f"tap currents: no pins of {args.net} in {args.def_path}")
    totals = [0.0] * len(boxes)

    def inside(layer, x, y):
        for index, (pin_layer, x0, y0, x1, y1) in enumerate(boxes):
            if layer == pin_layer and x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    with open(args.currents) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"tap currents: unread header in {args.currents}: {header}")
        for row in rows:
            if len(row) != 7:
                sys.exit(f"tap currents: unread line in {args.currents}: {row}")
            first = inside(row[0], float(row[1]), float(row[2]))
            second = inside(row[3], float(row[4]), float(row[5]))
            if (first is None) != (second is None):
                totals[first if first is not None else second] += abs(float(row[6]))

    for (layer, x0, y0, x1, y1), total in zip(boxes, totals):
        print(f"{args.net} tap at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}) on {layer}: {1000 * total:.1f} mA")
    print(f"{args.net}: {1000 * sum(totals):.1f} mA over {len(boxes)} taps")


if __name__ == "__main__":
    main()
