#!/usr/bin/env python3
"""Find the polarity ECO's nets by their function"""
import argparse
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()


def fail(message):
    print(f"find nets: {message}")
    sys.exit(1)


# Read the cells' output functions
cells = {}
sequential = set()
with open(args.liberty) as handle:
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    direction = function = None
    for line in handle:
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            cells[cell] = {}
            cell_depth = depth
        elif cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            sequential.add(cell)
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if cell and match:
            pin = match.group(1)
            pin_depth = depth
            direction = function = None
        if pin:
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match:
                direction = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match:
                function = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            cells[cell][pin] = (direction, function)
            pin = None
        if cell and depth <= cell_depth:
            cell = None


# Turn a Liberty function into a Python expression over pin names
def python_function(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\s*'", r" ~\1", text)
    text = re.sub(r"\b1\b", " ONES", text)
    text = re.sub(r"\b0\b", " 0", text)
    text = re.sub(r"(\w|\))\s+(?=[A-Za-z_(~])", r"\1 & ", text.strip())
    return text


# Read the netlist
text = open(args.netlist).read()
text = re.sub(r"//[^\n]*", "", text)
instances = {}
drivers = {}
loads = {}
ports = set()
for statement in text.split(";"):
    statement = statement.strip()
    match = re.match(r"(input|output|inout)\s+(\[[^\]]*\]\s*)?(\S+)", statement)
    if match:
        ports.add(match.group(3))
        continue
    match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
    if match:
        name = f"assign {match.group(1)}"
        instances[name] = ("assign", {"A": match.group(2), "X": match.group(1)})
        drivers[match.group(1)] = (name, "X")
        loads.setdefault(match.group(2), []).append((name, "A"))
        continue
    match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if not match or match.group(1) in ("module", "wire"):
        continue
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body) if net.strip()}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        kind = cells.get(master, {}).get(pin, ("output" if master not in cells else "input", None))[0]
        if kind == "output":
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
print(f"find nets: {len(instances)} instances, {len(drivers)} driven nets")


# Name each register's output net
def register_output(register):
    for name, (master, pins) in instances.items():
        if master in sequential and name.lstrip("\\").split("$")[0] == register:
            return pins.get("Q")
    fail(f"no register {register}")


registers = {}
for name, (master, pins) in instances.items():
    if master in sequential and "Q" in pins:
        registers[name.lstrip("\\").split("$")[0]] = pins["Q"]


# Collect the combinational cone behind some pins
def cone(sinks):
    nets = []
    seen = set()
    inputs = set()
    stack = [instances[name][1][pin] for name, pin in sinks]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            inputs.add(net)
            continue
        name, pin = drivers[net]
        master, pins = instances[name]
        if master in sequential or (master != "assign" and master not in cells):
            inputs.add(net)
            continue
        nets.append(net)
        for other, input_net in pins.items():
            if master == "assign" or cells[master].get(other, ("",))[0] == "input":
                stack.append(input_net)
    return nets, inputs


# Evaluate every net of a cone over random register values
random.seed(args.seed)
width = args.patterns
ones = (1 << width) - 1
values = {"1'b0": 0, "1'b1": ones}
compiled = {}


def evaluate(net):
    if net in values:
        return values[net]
    order = [net]
    result = None
    while order:
        current = order[-1]
        if current in values:
            order.pop()
            continue
        if current not in drivers:
            values[current] = random.getrandbits(width)
            order.pop()
            continue
        name, pin = drivers[current]
        master, pins = instances[name]
        if master in sequential or (master != "assign" and master not in cells):
            values[current] = random.getrandbits(width)
            order.pop()
            continue
        needed = [pins[other] for other in pins if master == "assign" and other == "A"
                  or master != "assign" and cells[master].get(other, ("",))[0] == "input"]
        missing = [other for other in needed if other not in values]
        if missing:
            order.extend(missing)
            continue
        if master == "assign":
            values[current] = values[pins["A"]]
        else:
            key = (master, pin)
            if key not in compiled:
                function = cells[master][pin][1]
                if function is None:
                    fail(f"{master}/{pin} has no function")
                compiled[key] = compile(python_function(function), key[0], "eval")
            scope = {other: values[pins[other]] for other in pins
                     if cells[master].get(other, ("",))[0] == "input"}
            scope["ONES"] = ones
            values[current] = eval(compiled[key], {}, scope) & ones
        order.pop()
    return values[net]


# Read a register as a list of per-pattern integers
# The kit's scan flop resets only to 0, so synthesis keeps a register that
# resets to 1 inverted, and its flop's name says so.
inverted = {name.lstrip("\\").split("$")[0] for name, (master, pins) in instances.items()
            if master in sequential and re.search(r"\$_DFFE?_[PN]P?1", name)}


def register_value(register):
    if register not in registers:
        return None
    value = evaluate(registers[register])
    return ones & ~value if register in inverted else value


def bits(register, count):
    vectors = [register_value(f"{register}[{index}]") for index in range(count)]
    for index, vector in enumerate(vectors):
        if vector is None:
            fail(f"no register {register}[{index}]")
    return vectors


def word(vectors, pattern):
    return sum(((vector >> pattern) & 1) << index for index, vector in enumerate(vectors))


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def vector(function):
    return sum(function(pattern) << pattern for pattern in range(width))


# Match the nets of a cone against reference functions
def matches(nets, references):
    found = {}
    for label, reference in references.items():
        for net in nets:
            value = evaluate(net)
            if value == reference:
                found.setdefault(label, []).append((net, "true"))
            elif value == ones & ~reference:
                found.setdefault(label, []).append((net, "inverted"))
    return found


def instance_of(register):
    for name, (master, pins) in instances.items():
        if master in sequential and name.lstrip("\\").split("$")[0] == register:
            return name
    fail(f"no register {register}")


# Bias the access registers towards the register window
# Uniform values would almost never address a named register or find the
# state machine idle.
for index in range(2, 11):
    values[registers[f"u_partition_config.address_q[{index}]"]] = \
        random.getrandbits(width) & random.getrandbits(width) & random.getrandbits(width)
for index in range(3):
    values[registers[f"u_partition_config.state[{index}]"]] = random.getrandbits(width) & random.getrandbits(width)
for name in ["u_partition_config.request_q", "u_partition_config.fields_fresh"]:
    values[registers[name]] = random.getrandbits(width) | random.getrandbits(width)

# Compare of the slope trigger
slot = bits("u_trigger_fit.slot", 5)
u_word = bits("u_trigger_fit.u_word", 32)
history = [bits(f"u_trigger_fit.history_word[{lane}]", 64) for lane in range(2)]
threshold = bits("u_partition_config.trigger_threshold", 16)


def slope_above(pattern):
    lane = 1 if word(slot, pattern) == 6 else 0
    flux = (word(u_word, pattern) >> (16 * lane)) & 0xFFFF
    previous = (word(history[lane], pattern) >> 16) & 0xFFFF
    slope = (flux - previous) & 0xFFFF
    return int(signed16(slope) >= signed16(word(threshold, pattern)))


fire_sinks = [(instance_of(f"u_trigger_fit.lane_fire[{lane}]"), "D") for lane in range(2)]
fire_nets, fire_inputs = cone(fire_sinks)
print(f"find nets: the lane_fire registers' cone holds {len(fire_nets)} nets from {len(fire_inputs)} inputs")
t_word = bits("u_trigger_fit.t_word", 32)
enable = register_value("u_partition_config.trigger_enable")


def qualifier(pattern):
    lane = 1 if word(slot, pattern) == 6 else 0
    trigger = (word(t_word, pattern) >> (16 * lane)) & 0xFFFF
    return int(not trigger >> 15 & 1 and (trigger >> 12 & 7) >= 4)


reference = vector(slope_above)
qualified = enable & vector(qualifier)
decision = qualified & reference
found = matches(fire_nets, {"qualifier": qualified, "decision": decision, "compare": reference})
decisions = [net for net, sense in found.get("decision", []) if sense == "true"]
if not decisions or "qualifier" not in found or "compare" not in found:
    fail("no net of the lane_fire cone carries the trigger decision, its qualifier and the compare")


# Evaluate a cone again with some nets forced
def evaluate_with(nets, forced):
    saved = {net: values.pop(net) for net in nets if net in values}
    kept = {net: values[net] for net in forced if net in values}
    values.update(forced)
    result = {net: evaluate(net) for net in nets}
    for net in nets:
        values.pop(net, None)
    values.update(saved)
    for net in forced:
        values.pop(net, None)
    values.update(kept)
    return result


# Write enable and read path of TRIGGER
address = bits("u_partition_config.address_q", 11)
state = bits("u_partition_config.state", 3)
request = register_value("u_partition_config.request_q")
fresh = register_value("u_partition_config.fields_fresh")
write = register_value("u_partition_config.write_q")
named = vector(lambda pattern: int(word(address, pattern) >> 2 == 0))
at_trigger = vector(lambda pattern: int(word(address, pattern) & 3 == 1))
idle = vector(lambda pattern: int(word(state, pattern) == 0))
accept = idle & request & fresh
trigger_write = accept & named & write & at_trigger
read_select = idle & named & at_trigger & (ones & ~write)
read_flop = instance_of("u_partition_config.cfg_rdata[17]")
config_sinks = [(instance_of("u_partition_config.trigger_enable"), "D"),
                (instance_of("u_partition_config.cfg_rdata[16]"), "D"), (read_flop, "D")]
config_nets, config_inputs = cone(config_sinks)
print(f"find nets: the TRIGGER register's cone holds {len(config_nets)} nets from {len(config_inputs)} inputs")
config = matches(config_nets, {"trigger_write": trigger_write, "read_select": read_select})
for label in ["trigger_write", "read_select"]:
    if not any(sense == "true" for net, sense in config.get(label, [])):
        fail(f"no net of the TRIGGER register's cone carries {label}")

# Find the data term of read data bit 17
# The flop loads where its D does not follow Q. The term is the net nearest
# the flop that gives D, or its inverse, in every loading pattern and does
# not itself depend on Q.
read_q = instances[read_flop][1]["Q"]
read_d = instances[read_flop][1]["D"]
read_nets, read_inputs = cone([(read_flop, "D")])
low = evaluate_with(read_nets, {read_q: 0})
high = evaluate_with(read_nets, {read_q: ones})
loading = ones & ~(low[read_d] ^ high[read_d])
holding = ones & ~loading
if low[read_d] & holding or ~high[read_d] & holding & ones:
    fail("read data bit 17 does not hold its value where it does not load")
term = None
queue = [read_d]
seen = set()
while queue and term is None:
    net = queue.pop(0)
    if net in seen or net not in drivers:
        continue
    seen.add(net)
    if low[net] == high[net] and net != read_d:
        if low[net] & loading == low[read_d] & loading:
            term = (net, "true")
        elif (ones & ~low[net]) & loading == low[read_d] & loading:
            term = (net, "inverted")
    name, pin = drivers[net]
    master, pins = instances[name]
    if master in cells and master not in sequential:
        queue.extend(pins[other] for other in sorted(pins) if cells[master].get(other, ("",))[0] == "input")
if term is None:
    fail("no net carries the data term of read data bit 17")
if read_select & loading != read_select & accept & named:
    fail("the read select does not imply a load of read data bit 17")
if low[read_d] & read_select & accept:
    fail("read data bit 17 is not 0 on a read of TRIGGER")

# Check the patch on the cones with a random polarity
# The decision is flipped where the polarity is set and the qualifier holds,
# which gives enable, four samples, no record and the compare XOR POLARITY.
polarity = random.getrandbits(width)
decision_net = decisions[0]
qualifier_net, qualifier_sense = found["qualifier"][0]
fire_d = [instances[name][1][pin] for name, pin in fire_sinks]
flipped = evaluate(decision_net) ^ (polarity & qualified)
patched = evaluate_with(fire_nets, {decision_net: flipped})
select = [net for net, sense in config["read_select"] if sense == "true"][0]
term_net, term_sense = term
mask = polarity & evaluate(select)
term_value = evaluate(term_net)
term_patched = term_value & ~mask & ones if term_sense == "inverted" else term_value | mask
read_patched = evaluate_with(read_nets, {term_net: term_patched})[read_d]
expected_read = (evaluate(read_d) | (mask & loading)) & ones
if read_patched != expected_read:
    fail("the patched read path does not return the polarity on a read of TRIGGER")
fire_new = qualified & (reference ^ polarity)
for lane, net in enumerate(fire_d):
    wanted = evaluate_with(fire_nets, {decision_net: fire_new})[net]
    if patched[net] != wanted or flipped != fire_new:
        fail(f"the patched decision does not give lane_fire[{lane}] the polarity's decision")
print(f"find nets: the patch checked on {width} random patterns")

# Write the plan for the layout script
# The database names nets and cells without the netlist's escape.
def plain(text):
    return re.sub(r"\\(?=\S)", "", text)


with open(args.output, "w") as handle:
    handle.write("# Nets of the polarity ECO, found by find_nets.py\n")
    handle.write(plain(f"set decision_net {{{decision_net}}}\n"))
    handle.write(plain(f"set decision_loads {{{' '.join(f'{{{name} {pin}}}' for name, pin in loads[decision_net])}}}\n"))
    handle.write(plain(f"set qualifier_net {{{qualifier_net}}}\n"))
    handle.write(plain(f"set compare_net {{{found['compare'][0][0]}}}\n"))
    handle.write(plain(f"set compare_sense {found['compare'][0][1]}\n"))
    handle.write(plain(f"set qualifier_sense {qualifier_sense}\n"))
    handle.write(plain(f"set write_enables {{{' '.join(f'{{{net} {sense}}}' for net, sense in config['trigger_write'])}}}\n"))
    handle.write(plain(f"set write_data {{{registers['u_partition_config.wdata_q[17]']}}}\n"))
    handle.write(plain(f"set read_select {{{select}}}\n"))
    handle.write(plain(f"set read_term {{{term_net}}}\n"))
    handle.write(plain(f"set read_term_sense {term_sense}\n"))
    handle.write(plain(f"set read_term_loads {{{' '.join(f'{{{name} {pin}}}' for name, pin in loads[term_net])}}}\n"))
    handle.write(plain(f"set reset_flop {{{instance_of('u_partition_config.trigger_enable')}}}\n"))
for label, net, sense in [("decision", decision_net, "true"), ("qualifier", qualifier_net, qualifier_sense),
                          ("compare", *found["compare"][0]),
                          ("read select", select, "true"),
                          ("read data term", term_net, term_sense)] \
        + [("write enable", net, sense) for net, sense in config["trigger_write"]]:
    name, pin = drivers[net]
    print(f"find nets: {label}: {net} ({sense}), driven by {name}/{pin} ({instances[name][0]}), "
          f"{len(loads.get(net, []))} loads: " + " ".join(f"{load}/{load_pin}" for load, load_pin in loads.get(net, [])))
