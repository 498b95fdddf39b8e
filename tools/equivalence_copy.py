#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import argparse
import re
import sys


def fail(message):
    print(f"equivalence copy: {message}", file=sys.stderr)
    sys.exit(1)


def module_span(text, name):
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        fail(f"no module {name}")
    end = text.find("endmodule", match.end())
    if end < 0:
        fail(f"module {name} has no end")
    return match, end


def drop_outputs(text, top, ports):
    header, end = module_span(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = set(ports) - set(names)
    if missing:
        fail(f"{top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]

    # Turn each dropped output into a wire of the same width
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)([A-Za-z_]\w*)\s*;", re.M)
    body = text[header.end():end]
    body = declaration.sub(
        lambda found: found.group(1) + "wire" + found.group(2) + found.group(3) + ";"
        if found.group(3) in ports else found.group(0), body)
    for port in ports:
        wires = len(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M))
        if wires != 1:
            fail(f"{port} is declared {wires} times as a wire once its output is dropped")
    return text[:header.start()] + f"module {top}({', '.join(kept)});" + body + text[end:]


def box_widths(path, cell):
    text = open(path).read()
    header, end = module_span(text, cell)
    widths = {}
    for found in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;",
                             text[header.end():end], re.M):
        high, low, name = found.groups()
        widths[name] = abs(int(high) - int(low)) + 1 if high else 1
    return widths


def tie_inputs(text, cell, pins, widths):
    # Find each instance by its opening parenthesis, then walk to the closing one
    start = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    pieces = []
    position = 0
    instances = 0
    for found in start.finditer(text):
        if found.start() < position:
            continue
        depth = 1
        index = found.end()
        while depth:
            if index >= len(text):
                fail(f"instance {found.group(1)} is not closed")
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        body = text[found.end():index]
        for pin in pins:
            zero = f"{widths[pin]}'b" + "0" * widths[pin]
            body, count = re.subn(r"\.\s*" + re.escape(pin) + r"\s*\([^()]*\)", f".{pin}({zero})", body)
            if count != 1:
                fail(f"instance {found.group(1)} has {count} connections of {pin}")
        pieces.append(text[position:found.end()] + body)
        position = index
        instances += 1
    if not instances:
        fail(f"no instance of {cell}")
    pieces.append(text[position:])
    return "".join(pieces), instances


def main():
    parser = argparse.ArgumentParser(description="Netlist copy for the equivalence check")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie-input", action="append", default=[], metavar="CELL.PIN")
    parser.add_argument("--boxes", help="port declarations of the boxes, for the widths of tied pins")
    options = parser.parse_args()

    text = open(options.source).read()
    if options.drop_output:
        text = drop_outputs(text, options.top, options.drop_output)
        print(f"equivalence copy: {options.top} without {' '.join(options.drop_output)}")

    # Tie box pins to 0, grouped by cell
    ties = {}
    for word in options.tie_input:
        cell, _, pin = word.partition(".")
        if not pin:
            fail(f"{word} is not CELL.PIN")
        ties.setdefault(cell, []).append(pin)
    for cell, pins in ties.items():
        if not options.boxes:
            fail("--tie-input needs --boxes")
        widths = box_widths(options.boxes, cell)
        for pin in pins:
            if pin not in widths:
                fail(f"{cell} has no pin {pin}")
        text, instances = tie_inputs(text, cell, pins, widths)
        print(f"equivalence copy: {' '.join(pins)} tied low at {instances} instances of {cell} in {options.copy}")

    with open(options.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
