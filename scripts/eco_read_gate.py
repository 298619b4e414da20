#!/usr/bin/env python3
# RX read hold gate of the functional ECO

import argparse
import copy
import functools
import gzip
import importlib.util
import json
import os
import random
import re
import sys

# Registers that the word rule reads, with the bits that its reference names
REGISTERS = {
    "rst_local": (r"u_rx_fifo\.rst_local", [0]),
    "word_arrived": (r"u_rx_fifo\.word_arrived", [0]),
    "push_valid": (r"u_rx_fifo\.push_valid", [0]),
    "stored_words": (r"u_rx_fifo\.stored_words\[(\d+)\]", list(range(10))),
    "frame_word": (r"u_rx_fifo\.frame_word\[(\d+)\]", list(range(11))),
    "words_ready": (r"u_rx_fifo\.words_ready", [0]),
    "credits_left": (r"u_rx_fifo\.credits_left", [0]),
    "count": (r"u_rx_fifo\.u_queue\.count\[(\d+)\]", list(range(9))),
    "head_valid": (r"u_rx_fifo\.u_queue\.head_valid", [0]),
    "head_bytes": (r"u_rx_fifo\.u_queue\.head_bytes\[(\d+)\]", list(range(5, 16))),
    "valid_seen": (r"u_rx_egress\.g_slice\[0\]\.valid_seen", [0]),
    "ready_seen": (r"u_rx_egress\.ready_seen", [0]),
}

# Word flag and its copy in each macro column
WORDS_READY = "u_rx_fifo.words_ready"
WORDS_READY_COPY = "u_rx_fifo.g_column[{}].words_ready_copy"
COLUMNS = 4

START_WORDS = 12
CELL_PREFIX = "eco_read_hold_"
CELL_SUFFIX = "_ASAP7_75t_L"


def log(text):
    print(f"eco_read_gate: {text}", flush=True)


def fail(text):
    sys.exit(f"FAIL eco_read_gate: {text}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.sequential = False


# Read pin directions, output functions and flop states from Liberty
def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|test_cell)\s*\(([^)]*)\)")
    attribute = re.compile(r'^\s*(direction|function|next_state)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        test_depth = None
        with opener(path, "rt") as file:
            for line in file:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                        test_depth = None
                    elif kind == "test_cell":
                        test_depth = depth
                    elif cell and test_depth is None:
                        if kind in ("pin", "bus"):
                            pin = name
                        elif kind in ("ff", "latch", "statetable"):
                            cell.sequential = True
                            if kind == "ff":
                                cell.state = [part.strip() for part in name.split(",")]
                attribute_match = attribute.match(line)
                if attribute_match and cell and test_depth is None:
                    key, value = attribute_match.group(1), attribute_match.group(2).strip()
                    if key == "direction" and pin:
                        cell.directions[pin] = value
                    elif key == "function" and pin:
                        cell.functions[pin] = value
                    elif key == "next_state":
                        cell.next_state = value
                depth += line.count("{") - line.count("}")
                if test_depth is not None and depth <= test_depth:
                    test_depth = None
    return cells


# Turn a Liberty function into a Python expression over pin names
def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    return compile(text.strip(), function, "eval")


class Netlist:
    def __init__(self):
        self.top = None
        self.buses = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


# Read a flat structural Verilog netlist, as Yosys or OpenROAD write it
def read_netlist(path):
    with open(path) as file:
        tokens = [token for token in TOKEN.findall(file.read()) if not token.startswith(("/*", "//"))]
    netlist = Netlist()
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                high, low = int(index), int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{name}[{index}]"]
        return netlist.bits(name)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.top = name_of(tokens[position + 1])
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = name_of(tokens[position])
                if span:
                    netlist.buses[name] = span
                if token != "wire":
                    netlist.ports[name] = token
                position += 1
                if tokens[position] == ",":
                    position += 1
                    continue
                break
            position += 1
        elif token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            netlist.aliases += list(zip(left, right))
        elif token == "endmodule":
            position += 1
        else:
            master = token
            name = name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits = expression()
                position += 1
                pins[pin] = bits
            position += 2
            netlist.instances[name] = (master, pins)
    return netlist


class Design:
    """Nets, drivers and loads, with the aliases of assign statements merged"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.driver = {}
        self.loads = {}
        # Leave out physical cells (taps, fillers), which have no Liberty and no pins
        for name, (master, pins) in list(netlist.instances.items()):
            if master not in cells and not any(pins.values()):
                del netlist.instances[name]
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"no Liberty for {master} of {name}")
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                width = len(bits)
                for index, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    net = self.find(bit)
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def flops(self, pattern):
        found = {}
        indexed = re.compile(pattern).groups > 0
        for name, (master, pins) in self.netlist.instances.items():
            match = re.fullmatch(pattern + r"(\$.*)?", name)
            if match and self.cells[master].sequential:
                found[int(match.group(1)) if indexed else 0] = name
        if not found:
            fail(f"no register matches {pattern}")
        return [found[key] for key in sorted(found)]

    # The output net of a flop and whether it carries the state inverted
    def flop_output(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output" and pins.get(pin)]
        if len(outputs) != 1 or not cell.state or not cell.next_state:
            fail(f"{name} ({master}) is not a flop with one output")
        pin = outputs[0]
        values = {pin_name: 0 for pin_name in cell.directions}
        values["D"] = -1
        next_value = eval(python_expression(cell.next_state), {}, {"pins": values}) & 1
        state = {cell.state[0]: -next_value, cell.state[1]: ~(-next_value)}
        output = eval(python_expression(cell.functions[pin]), {}, {"pins": state}) & 1
        return self.find(pins[pin][0]), output == 0


# Liberty function of one output pin, compiled once
@functools.lru_cache(maxsize=None)
def compiled(function):
    return python_expression(function)


# Whether a cell is a buffer (False) or an inverter (True), or None for any other cell
def buffer_polarity(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output" and pin in cell.functions]
    if cell.sequential or len(inputs) != 1 or len(outputs) != 1:
        return None
    value = eval(compiled(cell.functions[outputs[0]]), {}, {"pins": {inputs[0]: 0b10}}) & 0b11
    return {0b10: False, 0b01: True}.get(value)


# The net on a flop's data pin, which carries the register's next value
def flop_data(design, name):
    if name not in design.netlist.instances:
        fail(f"no flop named {name}")
    master, pins = design.netlist.instances[name]
    if not design.cells[master].sequential or not pins.get("D"):
        fail(f"{name} ({master}) is not a flop with a D pin")
    return design.find(pins["D"][0])


# Walk back from a net through buffers and inverters, noting the inversion on the way
def trace_back(design, net):
    chain = [(net, False)]
    inverted = False
    while net in design.driver:
        instance, _ = design.driver[net]
        master, pins = design.netlist.instances[instance]
        cell = design.cells[master]
        polarity = buffer_polarity(cell)
        if polarity is None:
            break
        source = [bits for pin, bits in pins.items() if cell.directions.get(pin) == "input"][0]
        net = design.find(source[0])
        inverted ^= polarity
        chain.append((net, inverted))
    return chain


# Map the flops of the reference's registers to register name and bit
def register_flops(design):
    found = {}
    for name, (master, _) in design.netlist.instances.items():
        if not name.startswith(("u_rx_fifo.", "u_rx_egress.")) or not design.cells[master].sequential:
            continue
        for register, (pattern, bits) in REGISTERS.items():
            match = re.fullmatch(pattern, name)
            if match:
                bit = int(match.group(1)) if match.groups() else 0
                if bit in bits:
                    found[name] = (register, bit)
    missing = [f"{register}[{bit}]" for register, (_, bits) in REGISTERS.items()
               for bit in bits if (register, bit) not in found.values()]
    if missing:
        fail(f"no flop for {', '.join(missing)}")
    return found


# Random register states, weighted towards the corners of the read rules
def random_states(count, seed):
    generator = random.Random(seed)
    rows = []
    for _ in range(count):
        row = {name: generator.getrandbits(1) for name in
               ("word_arrived", "push_valid", "words_ready", "credits_left", "head_valid", "valid_seen", "ready_seen")}
        row["rst_local"] = int(generator.random() < 0.125)

        # Draw word counts near 0 and near START_WORDS
        roll = generator.random()
        if roll < 0.25:
            row["stored_words"] = generator.randrange(4)
        elif roll < 0.5:
            row["stored_words"] = generator.randrange(8, 16)
        else:
            row["stored_words"] = generator.getrandbits(10)

        # Draw queue counts of 0 and 1
        roll = generator.random()
        row["count"] = 0 if roll < 0.33 else 1 if roll < 0.67 else generator.getrandbits(9)

        # Draw frame positions, half of them on the head frame's last word
        roll = generator.random()
        row["frame_word"] = 0 if roll < 0.33 else 2047 if roll < 0.45 else generator.getrandbits(11)
        row["head_bytes"] = generator.getrandbits(16)
        if generator.random() < 0.5:
            row["head_bytes"] = (row["frame_word"] << 5) | (row["head_bytes"] & 31)
        rows.append(row)
    return rows


# Next values of the RX FIFO's read registers, written from the RTL with the reset folded in
def reference(row):
    reset = row["rst_local"]
    read_go = (row["credits_left"] | (row["valid_seen"] & row["ready_seen"])) & row["words_ready"]
    read_last = row["head_valid"] & int(row["frame_word"] == row["head_bytes"] >> 5)
    take = read_go & read_last & row["head_valid"]
    count = row["count"]
    head_valid_next = int(not reset and ((count != 0 and not (take and count == 1)) or row["push_valid"] == 1))
    stored_next = (row["stored_words"] + row["word_arrived"] - read_go) % 1024
    words_ready_next = int(not reset and (stored_next != 0 if head_valid_next else stored_next > 1))
    frame_word_next = row["frame_word"]
    if reset:
        frame_word_next = 0
    elif read_go:
        frame_word_next = 0 if read_last else (frame_word_next + 1) % 2048
    stored_words_next = 0 if reset else stored_next
    start_ok_next = int(frame_word_next != 0 or head_valid_next == 1 or stored_words_next >= START_WORDS)
    return {"words_ready": words_ready_next, "start_ok": start_ok_next, "frame_word": frame_word_next,
            "head_valid": head_valid_next, "stored_words": stored_words_next}


# One bit of a field over all states, as one integer with a bit per state
def pack(rows, key, bit=0):
    value = 0
    for index, row in enumerate(rows):
        if (row[key] >> bit) & 1:
            value |= 1 << index
    return value


class Sample:
    def __init__(self, design, count, seed):
        self.rows = random_states(count, seed)
        self.references = [reference(row) for row in self.rows]
        self.mask = (1 << count) - 1
        self.flops = register_flops(design)
        self.registers = {flop: pack(self.rows, register, bit) for flop, (register, bit) in self.flops.items()}

    def expected(self, key, bit=0):
        return pack(self.references, key, bit)

    # A short description of one state, for a FAIL line
    def describe(self, index):
        row = self.rows[index]
        reference_row = self.references[index]
        fields = ", ".join(f"{key} {row[key]}" for key in
                           ("rst_local", "stored_words", "word_arrived", "frame_word", "count", "push_valid", "words_ready", "credits_left"))
        return f"{fields}, next stored_words {reference_row['stored_words']}, next head_valid {reference_row['head_valid']}"


# Evaluate nets over the sampled register states, back through their input cones
def evaluate(design, sample, targets):
    values = {design.find("const0"): 0, design.find("const1"): sample.mask}
    depth = dict.fromkeys(values, 0)
    pending = set()
    cells = set()
    stack = list(targets)
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        if net not in design.driver:
            fail(f"net {net} in the cone of {targets[0]} has no driver")
        instance, pin = design.driver[net]
        master, pins = design.netlist.instances[instance]
        cell = design.cells[master]

        # Stop at registers, which must be the reference's own
        if cell.sequential:
            if instance not in sample.registers:
                fail(f"register {instance} in the cone of {targets[0]} is not in the reference")
            _, inverted = design.flop_output(instance)
            state = sample.registers[instance]
            values[net] = (~state & sample.mask) if inverted else state
            depth[net] = 0
            stack.pop()
            continue

        # Evaluate a gate once all its inputs are known
        inputs = {}
        missing = []
        for input_pin, bits in pins.items():
            if cell.directions.get(input_pin) == "output" or not bits:
                continue
            source = design.find(bits[0])
            if source in values:
                inputs[input_pin] = values[source]
            else:
                missing.append(source)
        if missing:
            if net in pending:
                fail(f"combinational loop through {net}")
            pending.add(net)
            stack += missing
            continue

        # Spread a tie cell's constant over every state
        value = eval(compiled(cell.functions[pin]), {}, {"pins": inputs})
        values[net] = (-value if not inputs else value) & sample.mask
        depth[net] = 1 + max((depth[design.find(bits[0])] for input_pin, bits in pins.items()
                              if cell.directions.get(input_pin) != "output" and bits), default=0)
        cells.add(instance)
        stack.pop()
    return values, depth, cells


# Compare a net with its reference over every state, and stop on the first difference
def compare(sample, label, value, expected):
    differ = (value ^ expected) & sample.mask
    if differ:
        first = (differ & -differ).bit_length() - 1
        got = (value >> first) & 1
        fail(f"{label} differs from the reference in {bin(differ).count('1')} of {len(sample.rows)} states, "
             f"first with {sample.describe(first)} (netlist {got}, reference {1 - got})")


# Find the net that feeds words_ready and its column copies, and check its function
def find_gate_point(design, sample):
    flops = [WORDS_READY] + [WORDS_READY_COPY.format(column) for column in range(COLUMNS)]
    chains = [trace_back(design, flop_data(design, flop)) for flop in flops]
    shared = None
    for net, inverted in chains[0]:
        polarities = [dict(chain).get(net) for chain in chains[1:]]
        if all(polarity is not None for polarity in polarities):
            shared = net
            break
    if shared is None:
        fail(f"the D pins of {', '.join(flops)} share no net behind buffers and inverters")
    polarities = {dict(chain)[shared] for chain in chains}
    if len(polarities) != 1:
        fail(f"{shared} reaches the flag flops through unequal inversions")
    inverted = polarities.pop()

    instance, pin = design.driver[shared]
    master = design.netlist.instances[instance][0]
    loads = design.loads.get(shared, [])
    log(f"gate point {shared} ({'inverted' if inverted else 'true'}) driven by {instance}/{pin} ({master})")
    log(f"gate point loads: {', '.join(f'{load}/{load_pin}' for load, load_pin in loads)}")

    # Check its function over the sampled states
    values, _, cells = evaluate(design, sample, [shared])
    drivers = {design.driver[net][0] for net in values if net in design.driver}
    read = drivers & set(sample.registers)
    log(f"gate point cone: {len(cells)} cells over {len(read)} of the reference's {len(sample.registers)} register bits")
    expected = sample.expected("words_ready")
    if inverted:
        expected = ~expected & sample.mask
    compare(sample, f"gate point {shared}", values[shared], expected)
    log(f"gate point equals words_ready_next in all {len(sample.rows)} random states ({bin(values[shared] ^ (sample.mask if inverted else 0)).count('1')} high)")
    return shared, inverted


# The next-value nets that start_ok_next is built from, checked against the reference
def start_inputs(design, sample):
    groups = [("frame_word", range(11)), ("head_valid", [0]), ("stored_words", range(2, 10))]
    flops = {key: flop for flop, key in sample.flops.items()}
    inputs = {}
    for register, bits in groups:
        for bit in bits:
            inputs[(register, bit)] = flop_data(design, flops[(register, bit)])
    values, depth, _ = evaluate(design, sample, list(inputs.values()))
    for (register, bit), net in inputs.items():
        expected = sample.expected(register, bit)
        if values[net] == (~expected & sample.mask):
            fail(f"the D pin of {register}[{bit}] carries the complement of its next value")
        compare(sample, f"D pin net {net} of {register}[{bit}]", values[net], expected)
    log(f"{len(inputs)} D pin nets of frame_word, head_valid and stored_words[9:2] equal their next values")
    return inputs, depth


# Plan the new cells: start_ok_next from the next-value nets, then one gate on the gate point
def plan_patch(design, point, inverted, inputs, depth):
    cells = []
    nets = []

    def add_cell(kind, master, connections):
        name = f"{CELL_PREFIX}{kind}"
        if master + CELL_SUFFIX not in design.cells:
            fail(f"no Liberty cell {master + CELL_SUFFIX}")
        cells.append({"name": name, "master": master + CELL_SUFFIX, "pins": connections})
        return name

    # Nets take a suffix of their own, because Yosys refuses a cell and a net of one name
    def add_net(kind):
        name = f"{CELL_PREFIX}{kind}_net"
        nets.append(name)
        return name

    # stored_next >= 12 is any of bits 9 to 4, or bits 3 and 2 together
    low_bits = [(START_WORDS >> bit) & 1 for bit in range(4)]
    if low_bits != [0, 0, 1, 1]:
        fail("the cells below are built for START_WORDS of 12")
    keys = [key for key in inputs if key[0] != "stored_words" or key[1] >= 4]
    pair = [inputs[("stored_words", 3)], inputs[("stored_words", 2)]]

    # Put the deepest terms nearest the output
    keys.sort(key=lambda key: depth[inputs[key]])
    terms = [inputs[key] for key in keys]
    late = ", ".join(f"{register}[{bit}] {depth[inputs[(register, bit)]]}" for register, bit in keys[15:])
    log(f"start_ok terms: {len(terms)}, logic depth {depth[terms[0]]} to {depth[terms[-1]]} cells, last three {late}")

    # Any term high: three OR5 of the shallowest 15, then one OR5 of those and the next 2
    groups = []
    for index in range(3):
        out = add_net(f"start_any{index}")
        add_cell(f"start_any{index}", "OR5x1", dict(zip("ABCDE", terms[5 * index:5 * index + 5]), Y=out))
        groups.append(out)
    any_high = add_net("start_any3")
    add_cell("start_any3", "OR5x1", dict(zip("ABCDE", groups + terms[15:17]), Y=any_high))

    # start_ok = bits 3 and 2, or the deepest term, or any other
    if inverted:
        start = add_net("start_hold")
        add_cell("start_hold", "AOI211x1", {"A1": pair[0], "A2": pair[1], "B": terms[17], "C": any_high, "Y": start})
    else:
        start = add_net("start_ok")
        add_cell("start_ok", "AO211x2", {"A1": pair[0], "A2": pair[1], "B": terms[17], "C": any_high, "Y": start})

    # Move the point's driver onto a new net and drive the point through the gate
    instance, pin = design.driver[point]
    raw = add_net("raw0")
    rewires = [{"instance": instance, "pin": pin, "net": raw, "old": point}]
    fanout = len(design.loads.get(point, []))
    size = "x2" if fanout <= 4 else "x4" if fanout <= 12 else "x6"
    if inverted:
        add_cell("gate0", f"OR2{size}", {"A": raw, "B": start, "Y": point})
    else:
        add_cell("gate0", f"AND2{size}", {"A": raw, "B": start, "Y": point})
    log(f"patch: {len(cells)} new cells, {len(nets)} new nets, {len(rewires)} driver pin moved")
    return {"points": [{"net": point, "inverted": inverted}], "cells": cells, "nets": nets, "rewires": rewires}


# The design with the patch applied, in memory
def patched_design(design, patch):
    netlist = copy.copy(design.netlist)
    netlist.instances = dict(design.netlist.instances)
    for rewire in patch["rewires"]:
        master, pins = netlist.instances[rewire["instance"]]
        if design.find(pins[rewire["pin"]][0]) != rewire["old"]:
            fail(f"pin {rewire['pin']} of {rewire['instance']} not on {rewire['old']}")
        pins = dict(pins)
        pins[rewire["pin"]] = [rewire["net"]]
        netlist.instances[rewire["instance"]] = (master, pins)
    for cell in patch["cells"]:
        if cell["name"] in netlist.instances:
            fail(f"instance {cell['name']} exists already")
        if cell["master"] not in design.cells:
            fail(f"no Liberty cell {cell['master']}")
        netlist.instances[cell["name"]] = (cell["master"], {pin: [net] for pin, net in cell["pins"].items()})
    return Design(netlist, design.cells)


# Evaluate the flag flops' D pins in the patched design against the patched rule
def check_patch(design, patch, sample):
    patched = patched_design(design, patch)
    expected = sample.expected("words_ready") & sample.expected("start_ok")
    held = sample.expected("words_ready") & ~sample.expected("start_ok") & sample.mask
    flops = [WORDS_READY] + [WORDS_READY_COPY.format(column) for column in range(COLUMNS)]
    nets = [flop_data(patched, flop) for flop in flops]
    values, _, _ = evaluate(patched, sample, nets)
    for flop, net in zip(flops, nets):
        compare(sample, f"patched D pin of {flop}", values[net], expected)
    log(f"patched D pins of {len(flops)} flag flops equal words_ready_next & start_ok_next in all {len(sample.rows)} "
        f"random states ({bin(expected).count('1')} high, {bin(held).count('1')} held by start_ok)")

# Verilog name of a net: a plain identifier, a declared bus bit or an escaped name
def verilog_name(netlist, net):
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in netlist.buses:
        base = match.group(1)
        plain = re.match(r"^[A-Za-z_][\w$]*$", base)
        return f"{base}[{match.group(2)}]" if plain else f"\\{base} [{match.group(2)}]"
    if re.match(r"^[A-Za-z_][\w$]*$", net):
        return net
    return f"\\{net} "


# Write the netlist with the patch, for the proof
def write_patched(path, netlist, patch, out_path):
    with open(path) as file:
        text = file.read()
    for rewire in patch["rewires"]:
        instance = verilog_name(netlist, rewire["instance"]).strip()
        start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
        if not start:
            fail(f"{instance} not found in {path}")
        end = text.index(");", start.end())
        block = text[start.end():end]
        old = verilog_name(netlist, rewire["old"])
        pattern = r"\." + re.escape(rewire["pin"]) + r"\(\s*" + re.escape(old.strip()) + r"\s*\)"
        changed, count = re.subn(pattern, f".{rewire['pin']}({verilog_name(netlist, rewire['net'])})", block)
        if count != 1:
            fail(f"pin {rewire['pin']} of {instance} not on {rewire['old']}")
        text = text[:start.end()] + changed + text[end:]
    lines = [f"  wire {verilog_name(netlist, net)};" for net in patch["nets"]]
    for cell in patch["cells"]:
        pins = ", ".join(f".{pin}({verilog_name(netlist, net)})" for pin, net in cell["pins"].items())
        lines.append(f"  {cell['master']} {cell['name']} ({pins});")
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    with open(out_path, "w") as file:
        file.write(text)
    log(f"wrote {out_path}")


# Database name of a net or instance. OpenROAD keeps the brackets of an escaped Verilog
# name escaped, and writes them plain in its netlist; a bit of a declared bus stays plain.
def database_name(netlist, name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and match.group(1) in netlist.buses:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


# Write the patch as Tcl lists for the layout script, with database names
def write_tcl(netlist, patch, out_path):
    def quote(text):
        return "{" + database_name(netlist, text) + "}"

    with open(out_path, "w") as file:
        file.write("# Written by scripts/eco_read_gate.py\n")
        file.write("set eco_nets [list " + " ".join(quote(net) for net in patch["nets"]) + "]\n")
        file.write("set eco_cells [list \\\n")
        for cell in patch["cells"]:
            pins = " ".join(f"{pin} {quote(net)}" for pin, net in cell["pins"].items())
            file.write(f"  [list {quote(cell['name'])} {cell['master']} [list {pins}]] \\\n")
        file.write("]\n")
        file.write("set eco_rewires [list \\\n")
        for rewire in patch["rewires"]:
            file.write(f"  [list {quote(rewire['instance'])} {rewire['pin']} {quote(rewire['net'])} {quote(rewire['old'])}] \\\n")
        file.write("]\n")
    log(f"wrote {out_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--json")
    parser.add_argument("--tcl")
    parser.add_argument("--patched")
    parser.add_argument("--case", help="edit script that spoils the planned patch")
    parser.add_argument("--samples", type=int, default=4096, help="random register states to evaluate")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in (args.json, args.tcl, args.patched):
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)

    log(f"reading {len(args.liberty)} Liberty files")
    cells = read_liberty(args.liberty)
    log(f"reading {args.netlist}")
    netlist = read_netlist(args.netlist)
    design = Design(netlist, cells)
    log(f"{len(netlist.instances)} instances, {len(design.driver)} driven nets")

    # Draw the register states
    sample = Sample(design, args.samples, args.seed)
    log(f"{len(sample.rows)} random states (seed {args.seed}) over {len(sample.registers)} register bits")

    # Find and check the gate point and the next-value nets
    point, inverted = find_gate_point(design, sample)
    inputs, depth = start_inputs(design, sample)

    # Plan the cells, spoil them for a bad case, and check the patched flags
    patch = plan_patch(design, point, inverted, inputs, depth)
    if args.case:
        log(f"applying {args.case}")
        spec = importlib.util.spec_from_file_location("case", args.case)
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        patch = case.edit(patch, design)
    check_patch(design, patch, sample)

    if args.json:
        with open(args.json, "w") as file:
            json.dump(patch, file, indent=1)
    if args.tcl:
        write_tcl(netlist, patch, args.tcl)
    if args.patched:
        write_patched(args.netlist, netlist, patch, args.patched)
    log("done")


if __name__ == "__main__":
    main()
