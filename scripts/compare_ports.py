#!/usr/bin/env python3
"""Port slacks of the top, compared between two readings."""

import argparse
import re
import sys


def commands(path):
    """Return the SDC commands of a file, continuation lines joined."""
    with open(path) as handle:
        text = re.sub(r"\\\n\s*", " ", handle.read())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def read_slacks(path):
    """Return {port: (direction, setup, hold)}, a slack being None where no path is constrained."""
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "setup", "hold"]:
            sys.exit(f"compare ports: {path} has no header of port slacks")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"compare ports: {path}:{number} is not a line of port slacks: {line.strip()}")
            port, direction, setup, hold = fields
            try:
                slacks[port] = (direction, *(None if value == "-" else float(value) for value in (setup, hold)))
            except ValueError:
                sys.exit(f"compare ports: {path}:{number} holds a slack that is not a number: {line.strip()}")
    if not slacks:
        sys.exit(f"compare ports: {path} lists no port")
    return slacks


def group_name(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def pairs(first, second, skip=()):
    """Yield (port, direction, check, first, second) for every slack of both readings."""
    if set(first) != set(second):
        missing = sorted(set(first) ^ set(second))
        sys.exit(f"compare ports: the readings list different ports, {len(missing)} apart: {' '.join(missing[:5])}")
    unmatched = []
    for port in sorted(first):
        if port in skip:
            continue
        direction = first[port][0]
        for index, check in ((1, "setup"), (2, "hold")):
            one, other = first[port][index], second[port][index]
            if (one is None) != (other is None):
                unmatched.append(f"{port} {check}")
            elif one is not None:
                yield port, direction, check, one, other
    if unmatched:
        sys.exit(f"compare ports: {len(unmatched)} checks are timed in one reading only: {', '.join(unmatched[:5])}")


def arcs(args):
    """Write constraints that time the port arcs alone from a hand-off SDC."""
    lines = []
    drivers = 0
    clocks = re.findall(r"^create_clock -name (\S+)", "\n".join(commands(args.sdc)), re.M)
    for line in commands(args.sdc):
        bounded = re.match(r"set_max_delay (-ignore_clock_latency )?-from \[list ((\[get_ports \{\S+\}\] ?)+)\] \S+$", line)
        if bounded:
            ports = " ".join(re.findall(r"\{(\S+)\}", bounded.group(2)))
            for clock in clocks:
                lines.append(f"set_input_delay 0 -clock {clock} -add_delay [get_ports {{{ports}}}]")
        elif line.startswith("set_driving_cell") and args.keep_drivers:
            lines.append(line)
            drivers += 1
        elif line.startswith("set_driving_cell"):
            ports = re.search(r"(\[get_ports \{[^}]*\}\])$", line)
            if not ports:
                sys.exit(f"compare ports: no port list in: {line}")
            lines.append(f"set_input_transition {args.transition} {ports.group(1)}")
            drivers += 1
        elif line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            if "get_clocks" in line and "get_ports" in line:
                continue
            lines.append(line.replace(" -ignore_clock_latency", ""))
        else:
            lines.append(line)
    if not drivers:
        sys.exit(f"compare ports: {args.sdc} sets no driving cell to take the place of")
    with open(args.output, "w") as handle:
        handle.write(f"# Port arcs of the top, from {args.sdc}\n")
        handle.write(f"# generated-by: scripts/compare_ports.py arcs\n")
        driver = "keeps the board's driver" if args.keep_drivers else f"takes a {args.transition} ns transition"
        handle.write(f"# Every input {driver}. A bound keeps the clock latency, which the\n")
        handle.write("# timing view holds inside its arcs, and the asynchronous inputs are clocked\n")
        handle.write("# by every clock in place of their bound.\n")
        handle.write("\n".join(lines) + "\n")
    print(f"compare ports: wrote {args.output}, inputs " + ("with the board's driver" if args.keep_drivers else f"at {args.transition} ns"))


def resolved(args):
    """Check that the stand-alone constraints time every input as the project's do, and the rest no looser."""
    project = read_slacks(args.project)
    handoff = read_slacks(args.handoff)
    clocks = uncertainties(args.sdc)[2]
    worst = {"input": 0.0, "output": 0.0}
    failed = []
    count = 0
    for port, direction, check, before, after in pairs(project, handoff):
        count += 1
        change = after - before
        if port in clocks:
            direction = "clock"
        if direction == "input" and abs(change) > args.tolerance:
            failed.append(f"{port} {check} {before:.4f} ns, stand-alone {after:.4f} ns")
        elif change > args.tolerance:
            failed.append(f"{port} {check} {before:.4f} ns, stand-alone {after:.4f} ns, looser")
        if direction == "input":
            worst["input"] = max(worst["input"], abs(change))
        elif direction == "output":
            worst["output"] = max(worst["output"], -change)
    print(f"resolved {args.label}: {count} port checks, inputs within {worst['input']:.4f} ns, "
          f"outputs up to {worst['output']:.3f} ns tighter")
    for line in failed[:10]:
        print(f"FAIL  {line}")
    if failed:
        print(f"resolved {args.label}: {len(failed)} port checks differ beyond {args.tolerance} ns")
        sys.exit(1)


def uncertainties(path):
    """Return the least setup and hold uncertainty that the constraints give."""
    found = {"setup": [], "hold": []}
    clocks = []
    for line in commands(path):
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) ", line)
        if match:
            found[match.group(1)].append(float(match.group(2)))
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$", line)
        if match:
            clocks.append(match.group(2))
    if not found["setup"] or not found["hold"] or not clocks:
        sys.exit(f"compare ports: {path} gives no clock with setup and hold uncertainty")
    return min(found["setup"]), min(found["hold"]), clocks


def model(args):
    """Judge the timing view against flat timing, port by port."""
    flat = read_slacks(args.flat)
    view = read_slacks(args.model)
    setup_limit, hold_limit, clocks = uncertainties(args.sdc)
    limits = {"setup": setup_limit, "hold": hold_limit}
    groups = {}
    failed = []
    for port, direction, check, reference, reading in pairs(flat, view, skip=clocks):
        optimism = reading - reference
        key = (group_name(port), direction, check)
        if key not in groups or optimism > groups[key][0]:
            groups[key] = (optimism, port, reference, reading)
        if optimism > limits[check]:
            failed.append(f"{port} {check}: flat {reference:.3f} ns, model {reading:.3f} ns, "
                          f"{optimism:.3f} ns optimistic, limit {limits[check]}")
    if not groups:
        sys.exit("compare ports: no port check to compare")
    print(f"model {args.label}: ports against flat timing, optimism = model slack - flat slack")
    print(f"{'ports':18} {'direction':9} {'check':5} {'flat':>8} {'model':>8} {'optimism':>9}  worst port")
    rows = []
    for (name, direction, check), (optimism, port, reference, reading) in sorted(groups.items()):
        print(f"{name:18} {direction:9} {check:5} {reference:8.3f} {reading:8.3f} {optimism:+9.3f}  {port}")
        rows.append((name, direction, check, reference, reading, optimism))
    if args.table:
        with open(args.table, "w") as handle:
            for row in rows:
                handle.write("\t".join(row[:3]) + "\t" + "\t".join(f"{value:.3f}" for value in row[3:]) + "\n")
    worst = {check: max(optimism for (_, _, kind), (optimism, *_) in groups.items() if kind == check)
             for check in ("setup", "hold")}
    summary = (f"model {args.label}: worst optimism setup {worst['setup']:+.3f} ns (limit {setup_limit}), "
               f"hold {worst['hold']:+.3f} ns (limit {hold_limit})")
    if args.report_only:
        print(f"{summary}, not judged")
        return
    for line in failed[:10]:
        print(f"FAIL  {line}")
    if failed:
        print(f"{summary}: {len(failed)} port checks FAILED")
        sys.exit(1)
    print(f"{summary}: passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands_parser = parser.add_subparsers(dest="command", required=True)
    step = commands_parser.add_parser("arcs", help="constraints that time the port arcs alone")
    step.add_argument("sdc")
    step.add_argument("output")
    step.add_argument("--transition", type=float, default=0.1)
    step.add_argument("--keep-drivers", action="store_true")
    step.set_defaults(run=arcs)
    step = commands_parser.add_parser("resolved", help="stand-alone constraints against the project's")
    step.add_argument("project")
    step.add_argument("handoff")
    step.add_argument("--sdc", required=True)
    step.add_argument("--label", default="")
    step.add_argument("--tolerance", type=float, default=0.001)
    step.set_defaults(run=resolved)
    step = commands_parser.add_parser("model", help="timing view against flat timing")
    step.add_argument("flat")
    step.add_argument("model")
    step.add_argument("--sdc", required=True)
    step.add_argument("--label", default="")
    step.add_argument("--table")
    step.add_argument("--report-only", action="store_true")
    step.set_defaults(run=model)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
