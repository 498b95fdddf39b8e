#!/usr/bin/env python3
# Pins and obstructions of the top's abstract

import argparse
import collections
import os
import re
import sys

import klayout.db as db

ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    return path


# Read the macro of the abstract, line by line
# Every line must be understood, so that a shape in a form this script does
# not know cannot pass unseen.
def read_lef(path, units):
    macro = {"pins": {}, "obs": collections.defaultdict(list)}
    pin = None
    layer = None
    section = None
    skipped = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "SITE", "SHAPE",
               "ANTENNA", "END UNITS", "UNITS", "DATABASE", "END LIBRARY")
    with open(need(path)) as lines:
        for number, line in enumerate(lines, start=1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head == "MACRO":
                macro["name"] = words[1]
            elif head == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif head == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
            elif head == "PIN":
                pin = {"name": words[1], "shapes": set(), "direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif head == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif head == "USE" and section == "pin":
                pin["use"] = words[1]
            elif head == "PORT":
                section = "port"
            elif head == "OBS":
                section = "obs"
            elif head == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif head == "RECT" and section in ("port", "obs") and len(words) == 6 and words[5] == ";":
                x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:5])
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "port":
                    pin["shapes"].add((layer, box))
                else:
                    macro["obs"][layer].append(box)
            elif head == "END" and len(words) == 1 and section == "port":
                section = "pin"
            elif head == "END" and len(words) == 1 and section == "obs":
                section = None
            elif head == "END" and len(words) == 2 and section == "pin" and words[1] == pin["name"]:
                section = None
            elif head == "END" and len(words) == 2 and words[1] == macro.get("name"):
                section = None
            elif any(line.strip().startswith(word) for word in skipped):
                continue
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if "name" not in macro or "size" not in macro:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return macro


# Read the die and the pins of the DEF
def read_def(path):
    text = open(need(path)).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins_part = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins_part):
        raise Unreadable(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    pins = {}
    for statement in pins_part.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed pin statement: {statement.strip()[:80]}")
        pin = {"name": words[1], "shapes": set(), "direction": None, "use": "SIGNAL"}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise Unreadable(f"{path}: unparsed word {word} in pin {pin['name']}")
            key = words[index + 1]
            if key == "PORT":
                ports.append({"rects": [], "at": None})
                index += 2
            elif key == "LAYER":
                if not ports:
                    ports.append({"rects": [], "at": None})
                if words[index + 3] != "(":
                    raise Unreadable(f"{path}: unparsed LAYER of pin {pin['name']}")
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
                ports[-1]["rects"].append((words[index + 2], db.Box(x1, y1, x2, y2)))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                if not ports:
                    ports.append({"rects": [], "at": None})
                x, y, orientation = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"{path}: orientation {orientation} of pin {pin['name']}")
                ports[-1]["at"] = db.Trans(x, y) * ORIENTATIONS[orientation]
                index += 7
            elif key in ("NET", "DIRECTION", "USE"):
                pin[{"NET": "net", "DIRECTION": "direction", "USE": "use"}[key]] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            else:
                raise Unreadable(f"{path}: unparsed key {key} in pin {pin['name']}")
        for port in ports:
            if port["at"] is None:
                raise Unreadable(f"{path}: pin {pin['name']} has a port without a place")
            for layer, box in port["rects"]:
                placed = port["at"] * box
                pin["shapes"].add((layer, (placed.left, placed.bottom, placed.right, placed.top)))
        pins[pin["name"]] = pin
    if len(pins) != int(pins_part.group(1)):
        raise Unreadable(f"{path}: {len(pins)} pins read, the section declares {pins_part.group(1)}")
    box = tuple(int(die.group(index)) for index in range(1, 5))
    return int(units.group(1)), box, pins


# Find each metal's drawing, pin and label layers in the kit's layer map
def read_map(path):
    metals = collections.defaultdict(dict)
    for line in open(need(path)):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = words[0], set(words[1].split(",")), int(words[2]), int(words[3])
        if name == "NAME" and words[1].endswith("/PIN"):
            metals[words[1].split("/")[0]]["label"] = (layer, datatype)
        elif "NET" in purposes:
            metals[name]["drawing"] = (layer, datatype)
        elif purposes <= {"PIN", "LEFPIN"}:
            metals[name]["pin"] = (layer, datatype)
    return metals


def read_routing_layers(path):
    text = open(need(path)).read()
    return [match.group(1) for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.M)]


parser = argparse.ArgumentParser(description="Compare the pins of a LEF abstract with the DEF and GDS.")
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--taps", type=int, required=True, help="supply taps of each rail")
parser.add_argument("--tap-layer", required=True)
args = parser.parse_args()

try:
    units, die, def_pins = read_def(args.def_file)
    lef = read_lef(args.lef, units)
    metals = read_map(args.layer_map)
    routing = read_routing_layers(args.tech_lef)
except (Unreadable, ValueError, IndexError) as error:
    print(f"handoff lef: cannot check: {error}")
    sys.exit(1)
if not routing:
    print(f"handoff lef: cannot check: no routing layers in {args.tech_lef}")
    sys.exit(1)
print(f"handoff lef: {lef['name']}, {len(lef['pins'])} pins in the LEF, {len(def_pins)} in the DEF, "
      f"routing layers {' '.join(routing)}")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# Hold the outline to the die
origin = (die[0], die[1])
size = (die[2] - die[0], die[3] - die[1])
if lef["size"] != size:
    fail(f"LEF size {lef['size']} against the DEF's die {size}")
if lef.get("origin", (0, 0)) != (0, 0):
    fail(f"LEF origin {lef['origin']}")


def in_die_frame(box):
    return (box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1])


# Compare each pin's shapes and direction with the DEF
for name in sorted(set(def_pins) | set(lef["pins"])):
    if name not in lef["pins"]:
        fail(f"pin {name} of the DEF is missing from the LEF")
        continue
    if name not in def_pins:
        fail(f"pin {name} of the LEF is not in the DEF")
        continue
    lef_pin, def_pin = lef["pins"][name], def_pins[name]
    expected = {(layer, in_die_frame(box)) for layer, box in def_pin["shapes"]}
    for layer, box in sorted(expected - lef_pin["shapes"]):
        fail(f"pin {name}: DEF shape on {layer} at {box} is missing from the LEF")
    for layer, box in sorted(lef_pin["shapes"] - expected):
        fail(f"pin {name}: LEF shape on {layer} at {box} is not in the DEF")
    if lef_pin["direction"] != def_pin["direction"]:
        fail(f"pin {name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
    if lef_pin["use"] != def_pin["use"]:
        fail(f"pin {name}: use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
print(f"handoff lef: pin shapes compared with the DEF, "
      f"{sum(len(pin['shapes']) for pin in lef['pins'].values())} in the LEF")

# Read the GDS pins and labels of the top cell
layout = db.Layout()
layout.read(need(args.gds))
top = layout.cell(lef["name"])
if top is None:
    print(f"handoff lef: cannot check: no cell {lef['name']} in {args.gds}")
    sys.exit(1)
gds_boxes = collections.defaultdict(set)
gds_labels = collections.defaultdict(list)
for layer_name in routing:
    if not {"pin", "label", "drawing"} <= set(metals[layer_name]):
        print(f"handoff lef: cannot check: the layer map lacks a pin, label or drawing layer of {layer_name}")
        sys.exit(1)
    pin_index = layout.find_layer(*metals[layer_name]["pin"])
    label_index = layout.find_layer(*metals[layer_name]["label"])
    if pin_index is not None:
        for shape in top.shapes(pin_index).each():
            if not shape.is_text() and shape.polygon.is_box():
                box = shape.bbox()
                gds_boxes[layer_name].add(in_die_frame((box.left, box.bottom, box.right, box.top)))
    if label_index is not None:
        for shape in top.shapes(label_index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                gds_labels[layer_name].append((shape.text.string, point.x - origin[0], point.y - origin[1]))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Compare each LEF pin shape with the GDS pin shape and label on its layer
labels_by_name = collections.defaultdict(list)
for layer_name, labels in gds_labels.items():
    for text, x, y in labels:
        labels_by_name[(text, layer_name)].append((x, y))
checked = 0
for name, pin in sorted(lef["pins"].items()):
    for layer, box in sorted(pin["shapes"]):
        checked += 1
        if layer not in routing:
            fail(f"pin {name}: LEF shape on {layer}, which is no routing layer")
            continue
        if box not in gds_boxes[layer]:
            fail(f"pin {name}: no GDS pin shape on {layer} at {box}")
        if not any(inside(point, box) for point in labels_by_name[(name, layer)]):
            fail(f"pin {name}: no GDS label {name} on {layer} inside {box}")

# Look for GDS labels that no LEF pin explains
for layer_name, labels in sorted(gds_labels.items()):
    for text, x, y in labels:
        pin = lef["pins"].get(text)
        if pin is None or not any(layer == layer_name and inside((x, y), box) for layer, box in pin["shapes"]):
            fail(f"GDS label {text} on {layer_name} at ({x}, {y}) is on no LEF shape of that pin")
print(f"handoff lef: {checked} LEF pin shapes compared with the GDS, "
      f"{sum(len(labels) for labels in gds_labels.values())} GDS labels")

# Count the supply taps at the die edge
supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
if not any(pin["use"] == "POWER" for pin in supplies.values()) or \
        not any(pin["use"] == "GROUND" for pin in supplies.values()):
    fail("the LEF has no power or no ground pin")
for name, pin in sorted(supplies.items()):
    taps = [(layer, box) for layer, box in pin["shapes"]
            if layer == args.tap_layer and (box[0] == 0 or box[1] == 0 or box[2] == size[0] or box[3] == size[1])]
    print(f"handoff lef: supply {name}, {len(taps)} taps on {args.tap_layer} at the die edge, "
          f"{len(pin['shapes'])} shapes in all")
    if len(taps) != args.taps or len(pin["shapes"]) != args.taps:
        fail(f"supply {name} has {len(taps)} taps on {args.tap_layer} at the die edge and "
             f"{len(pin['shapes'])} shapes, against {args.taps} taps")

# Hold the obstructions to the metal of the GDS, layer by layer
# Each routing layer that holds any shape under the top needs an obstruction,
# and the metal outside the pins must lie inside it.
store = db.DeepShapeStore()
for layer_name in routing:
    number = metals[layer_name]["drawing"][0]
    label = metals[layer_name]["label"]
    indexes = [index for index in layout.layer_indexes()
               if layout.get_info(index).layer == number and
               (layout.get_info(index).layer, layout.get_info(index).datatype) != label]
    if not indexes:
        print(f"handoff lef: {layer_name} holds no shape")
        continue
    extent = db.Box()
    for index in indexes:
        extent += top.bbox(index)
    if extent.empty():
        print(f"handoff lef: {layer_name} holds no shape")
        continue
    obstruction = db.Region([db.Box(*box) for box in lef["obs"].get(layer_name, [])])
    if obstruction.is_empty():
        fail(f"{layer_name} carries metal and has no obstruction")
        continue
    pins = db.Region([db.Box(*box) for pin in lef["pins"].values() for layer, box in pin["shapes"]
                      if layer == layer_name])

    # Compare the shapes themselves only where the obstruction leaves part
    # of their extent open, since that takes minutes on the whole top
    outside = db.Region(extent.moved(-origin[0], -origin[1])) - obstruction - pins
    if not outside.is_empty():
        metal = db.Region(db.RecursiveShapeIterator(layout, top, indexes), store)
        outside = (metal.moved(-origin[0], -origin[1]) - obstruction - pins).flatten()
    if not outside.is_empty():
        fail(f"{layer_name}: {outside.count()} metal shapes outside the obstruction, first at {outside.bbox()}")
    print(f"handoff lef: {layer_name} obstruction of {len(lef['obs'][layer_name])} rectangles covers its metal")
for layer_name in sorted(set(lef["obs"]) - set(routing)):
    print(f"handoff lef: obstruction on {layer_name}, which is no routing layer")

if failures:
    print(f"handoff lef: FAILED, {len(failures)} faults")
    sys.exit(1)
print("handoff lef: passed")
