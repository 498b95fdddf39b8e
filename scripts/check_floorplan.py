#!/usr/bin/env python3
"""Floorplan check of the partition and the top."""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SRAM = "RM_IHPSG13_"

# Edge of each top port, by name
TOP_EDGES = [
    (r"sample_|flux_|core_rst_n$|core_clk$", "west"),
    (r"event_", "east"),
    (r"apb_|pclk$|presetn$|ramp_start$|test_mode$|scan_en$|scan_in|scan_out|mbist_", "north"),
]

# Macros of the partition: instance pattern, orientation and row
PARTITION_MACROS = [
    (r"u_ramp_accumulator_0\.u_sums_q\.", "MX", "sums_q"),
    (r"lane_1\.u_ramp_accumulator\.u_sums_q\.", "MX", "sums_q"),
    (r"u_ramp_accumulator_0\.u_sums_i\.", "R0", "sums_i"),
    (r"lane_1\.u_ramp_accumulator\.u_sums_i\.", "R0", "sums_i"),
    (r"u_trigger_fit\.u_history\.", "MX", "middle"),
    (r"u_flux_unwrap\.u_state\.", "MX", "middle"),
    (r"u_trigger_fit\.u_template\.", "R0", "template"),
]

failures = []


def check(condition, text):
    print(("  ok    " if condition else "  FAIL  ") + text)
    if not condition:
        failures.append(text)


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match:
                settings[match[1]] = match[2]
    return settings


def read_lef(paths):
    """Size, class and pin boxes of each macro, in microns."""
    masters = {}
    for path in paths:
        name = pin = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"].setdefault(pin, [])
                elif name and words[0] == "LAYER":
                    layer = words[1]
                elif name and pin and words[0] == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    masters[name]["pins"][pin].append((layer, box))
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
    return masters


def read_def(path):
    """Die, rows, components, pins and the layers of routed signal nets."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = float(match[2]), float(match[3]), int(match[4]), float(match[6])
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name = match[1].replace("\\", "")
            components[name] = (match[2], float(match[4]) / units, float(match[5]) / units, match[6])
        elif re.search(r"-\s+(\S+)\s+(\S+)", entry):
            found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            components[found[1].replace("\\", "")] = (found[2], None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    for entry in re.split(r"\n\s*-\s+", "\n" + section):
        words = entry.split()
        if not words:
            continue
        name = words[0].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry):
            layer = port[1]
            x0, y0, x1, y1, x, y = (float(value) / units for value in port.groups()[1:])
            shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
        pins[name] = {"use": use[1] if use else "SIGNAL", "shapes": shapes}
    routed = set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", nets[1]):
            routed.add(match[1])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "routed": routed}


def core_of(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 3.78)


def box_of(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(shapes, die, tolerance=0.01):
    edges = set()
    for _, (x0, y0, x1, y1) in shapes:
        if abs(x0 - die[0]) < tolerance:
            edges.add("west")
        if abs(x1 - die[2]) < tolerance:
            edges.add("east")
        if abs(y0 - die[1]) < tolerance:
            edges.add("south")
        if abs(y1 - die[3]) < tolerance:
            edges.add("north")
    return edges


def check_layers(layout, settings, level):
    limit = settings.get("MAX_ROUTING_LAYER", "")
    print(f"{level}: signal layers up to {limit or 'an unknown layer'} (MAX_ROUTING_LAYER)")
    check(limit in LAYERS, f"{level}: MAX_ROUTING_LAYER is a layer of the kit ({limit})")
    if limit not in LAYERS:
        return
    allowed = set(LAYERS[:LAYERS.index(limit) + 1])
    used = {layer for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND") for layer, _ in pin["shapes"]}
    used |= layout["routed"]
    above = sorted(layer for layer in used if layer in LAYERS and layer not in allowed)
    check(not above, f"{level}: signal pins and wires use {', '.join(sorted(used & set(LAYERS))) or 'no layer'}"
          + (f", above the limit: {', '.join(above)}" if above else ""))


def check_scan(layout, level):
    flops = [(name, entry[0]) for name, entry in layout["components"].items() if re.match(r"sg13g2_s?df", entry[0])]
    plain = [(name, master) for name, master in flops if not master.startswith("sg13g2_sdf")]
    example = f", such as {plain[0][0]} ({plain[0][1]})" if plain else ""
    check(flops and not plain, f"{level}: {len(flops)} flops, {len(plain)} of them without scan{example}")


def check_partition(layout, settings, masters):
    print("partition: starting utilization")
    core = core_of(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    added = re.compile(r"^(input|output|place|rebuffer|split|load_slew|fanout|wire|max_length|clkbuf|clkload|"
                       r"hold|delay|TAP|FILLER|PHY|ANTENNA|tie_|cts_|buffer)\d*")
    cells = macros = 0.0
    for name, entry in layout["components"].items():
        master = masters.get(entry[0])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        elif not added.match(name) and not re.search(r"fill|decap|antenna|tap", entry[0]):
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells of the netlist {cells:.0f} um2, "
          f"macros {macros:.0f} um2")
    check(65.0 <= utilization <= 71.0, f"partition: starting utilization {utilization:.1f}% (68% +- 3)")
    if "CORE_UTILIZATION" in settings:
        value = float(settings["CORE_UTILIZATION"])
        check(65.0 <= value <= 71.0, f"partition: CORE_UTILIZATION {value:g}% (68% +- 3)")

    print("partition: pins on the north edge")
    die = layout["die"]
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off = [name for name, pin in signals.items() if pin_edge(pin["shapes"], die) != {"north"}]
    check(signals and not off, f"partition: {len(signals) - len(off)} of {len(signals)} pins on the north edge"
          + (f", off it: {', '.join(off[:5])}" if off else ""))

    print("partition: macros in their orientations and rows")
    rows = {}
    for pattern, orient, row in PARTITION_MACROS:
        found = [(name, entry) for name, entry in layout["components"].items()
                 if re.match(pattern, name) and entry[0].startswith(SRAM)]
        check(len(found) == 1, f"partition: one macro matches {pattern} ({len(found)})")
        for name, entry in found:
            check(entry[3] == ORIENT[orient], f"partition: {name} stands {entry[3]}, planned {ORIENT[orient]}")
            rows.setdefault(row, []).append((name, entry[2]))
    for row, members in rows.items():
        heights = sorted({round(y, 2) for _, y in members})
        check(len(heights) == 1, f"partition: row {row} at y = {', '.join(f'{y:.2f}' for y in heights)} um")
    check_layers(layout, settings, "partition")
    check_scan(layout, "partition")


def check_top(layout, settings, masters):
    die = layout["die"]
    components = layout["components"]
    print(f"top: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    print("top: partitions in their orientations and rows")
    parts = {}
    for index in range(4):
        name = f"u_partition_{index}"
        entry = components.get(name)
        check(entry is not None and entry[0] == "flux_partition", f"top: {name} is an instance of flux_partition")
        if entry is None or entry[0] not in masters or entry[1] is None:
            return
        parts[index] = (entry, box_of(entry, masters))
    for index, planned in ((0, "R0"), (1, "R0"), (2, "MX"), (3, "MX")):
        entry, box = parts[index]
        check(entry[3] == ORIENT[planned], f"top: u_partition_{index} stands {entry[3]}, planned {ORIENT[planned]}"
              f" at ({box[0]:.2f}, {box[1]:.2f})")
    check(parts[0][1][1] == parts[1][1][1] and parts[2][1][1] == parts[3][1][1] and parts[0][1][3] < parts[2][1][1],
          f"top: south row at y = {parts[0][1][1]:.2f} and {parts[1][1][1]:.2f}, "
          f"north row at y = {parts[2][1][1]:.2f} and {parts[3][1][1]:.2f} um")
    check(parts[0][1][0] == parts[2][1][0] and parts[1][1][0] == parts[3][1][0] and parts[0][1][2] < parts[1][1][0],
          f"top: west column at x = {parts[0][1][0]:.2f}, east column at x = {parts[1][1][0]:.2f} um")

    spine = (max(parts[0][1][3], parts[1][1][3]), min(parts[2][1][1], parts[3][1][1]))
    channels = (parts[1][1][0] - parts[0][1][2], parts[3][1][0] - parts[2][1][2])
    print(f"top: spine {spine[1] - spine[0]:.2f} um tall, from y = {spine[0]:.2f} to {spine[1]:.2f}")
    for row, width in zip(("south", "north"), channels):
        check(0.0 < width <= 40.0, f"top: {row} channel {width:.2f} um wide (40 um at most)")

    print("top: clock pins facing the spine")
    clock = [box for layer, box in masters["flux_partition"]["pins"].get("core_clk", [])]
    check(bool(clock), "top: the partition's LEF has a core_clk pin")
    if clock:
        width, height = masters["flux_partition"]["size"]
        x0, y0, x1, y1 = clock[0]
        for index, (entry, box) in parts.items():
            if entry[3] == "FS":
                pin_y = box[1] + height - (y0 + y1) / 2
            else:
                pin_y = box[1] + (y0 + y1) / 2
            facing = min(abs(pin_y - spine[0]), abs(pin_y - spine[1]))
            check(facing < 2.0, f"top: u_partition_{index} clock pin at ({box[0] + (x0 + x1) / 2:.2f}, {pin_y:.2f}),"
                  f" {facing:.2f} um from the spine")
        along = set()
        for index, (entry, box) in parts.items():
            mirrored = entry[3] in ("FN", "S")
            along.add(round(width - (x0 + x1) / 2 if mirrored else (x0 + x1) / 2, 3))
        check(len(along) == 1, "top: every copy has its clock pin at the same point of its edge"
              f" ({', '.join(f'{value:.2f}' for value in sorted(along))} um along it)")

    print("top: memories in the spine")
    memories = {name: entry for name, entry in components.items() if entry[0].startswith(SRAM)}
    check(len(memories) == 2, f"top: {len(memories)} memories ({', '.join(sorted(memories))})")
    for name, entry in memories.items():
        box = box_of(entry, masters)
        planned = "N" if "event_fifo" in name else "FS"
        check(entry[3] == planned and box[1] >= spine[0] and box[3] <= spine[1],
              f"top: {name} stands {entry[3]}, planned {planned}, from y = {box[1]:.2f} to {box[3]:.2f} um")
    fifo = [box_of(entry, masters) for name, entry in memories.items() if "event_fifo" in name]
    others = [box_of(entry, masters) for name, entry in memories.items() if "event_fifo" not in name]
    if fifo and others:
        check(fifo[0][0] > max(box[0] for box in others), "top: the event FIFO is the memory nearest the east edge")

    print("top: pins on their edges")
    channel_mid = (parts[0][1][2] + parts[1][1][0]) / 2
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong, unknown, astray = [], [], []
    for name, pin in signals.items():
        planned = next((edge for pattern, edge in TOP_EDGES if re.match(pattern, name)), None)
        if planned is None:
            unknown.append(name)
            continue
        edges = pin_edge(pin["shapes"], die)
        centre = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in pin["shapes"]]
        if name == "core_clk":
            x, y = centre[0]
            corner = ("west" in edges and y - die[1] < 0.05 * (die[3] - die[1])) or \
                     ("south" in edges and x - die[0] < 0.05 * (die[2] - die[0]))
            check(corner, f"top: core_clk at ({x:.2f}, {y:.2f}), at the southwest corner")
            continue
        if planned not in edges:
            wrong.append(f"{name} ({'/'.join(sorted(edges)) or 'inside'})")
            continue
        x, y = centre[0]
        if name.startswith("sample_") and not spine[0] - 5.0 <= y <= spine[1] + 5.0:
            astray.append(f"{name} at y = {y:.2f}")
        if name.startswith(("flux_", "event_")) and not spine[0] - 150.0 <= y <= spine[1] + 150.0:
            astray.append(f"{name} at y = {y:.2f}")
        if planned == "north" and abs(x - channel_mid) > 150.0:
            astray.append(f"{name} at x = {x:.2f}")
    check(not unknown, f"top: every pin has a planned edge" + (f", not {', '.join(unknown[:5])}" if unknown else ""))
    check(not wrong, f"top: {len(signals) - len(wrong) - len(unknown)} of {len(signals)} pins on their edges"
          + (f", off them: {', '.join(wrong[:5])}" if wrong else ""))
    check(not astray, "top: samples within the spine's span, flux words and events beside it, "
          "north pins within 150 um of the channel" + (f", not {', '.join(astray[:5])}" if astray else ""))

    print("top: supply taps")
    for net in ("VDD", "VSS"):
        taps = layout["pins"].get(net, {"shapes": []})["shapes"]
        placed = sorted(f"{(box[0] + box[2]) / 2:.2f}/{'N' if box[3] >= die[3] - 0.01 else 'S'}" for _, box in taps)
        check(len(taps) == 5 and all(layer == "TopMetal2" for layer, _ in taps),
              f"top: {net} has {len(taps)} taps on TopMetal2 ({', '.join(placed)})")
    check_layers(layout, settings, "top")
    check_scan(layout, "top")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="placed DEF of the top")
    parser.add_argument("--top-config", required=True, help="flow settings of the top")
    parser.add_argument("--partition", required=True, help="placed DEF of the partition")
    parser.add_argument("--partition-config", required=True, help="flow settings of the partition")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    print(f"reading {arguments.partition}")
    check_partition(read_def(arguments.partition), read_settings(arguments.partition_config), masters)
    print(f"reading {arguments.top}")
    check_top(read_def(arguments.top), read_settings(arguments.top_config), masters)

    print(f"{len(failures)} failed" if failures else "all floorplan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
