#!/usr/bin/env python3
# RX read hold gate of the functional ECO

import argparse
import gzip
import importlib.util
import json
import os
import re
import sys

# Registers of the RX FIFO that the read enable and the hold rule read
CREDITS = r"u_rx_fifo\.credits\[(\d+)\]"
STORED_WORDS = r"u_rx_fifo\.stored_words\[(\d+)\]"
HEAD_VALID = r"u_rx_fifo\.head_valid"
FRAME_WORD = r"u_rx_fifo\.frame_word\[(\d+)\]"
EGRESS_VALID = r"u_rx_egress\.g_slice\[0\]\.valid_seen"
EGRESS_READY = r"u_rx_egress\.ready_seen"

START_WORDS = 12
CELL_PREFIX = "eco_read_hold_"
CELL_SUFFIX = "_ASAP7_75t_L"


def log(text):
    print(f"eco_read_gate: {text}", flush=True)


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
                sys.exit(f"FAIL eco_read_gate: no Liberty for {master} of {name}")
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
            sys.exit(f"FAIL eco_read_gate: no register matches {pattern}")
        return [found[key] for key in sorted(found)]

    # The output net of a flop and whether it carries the state inverted
    def flop_output(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output" and pins.get(pin)]
        if len(outputs) != 1 or not cell.state or not cell.next_state:
            sys.exit(f"FAIL eco_read_gate: {name} ({master}) is not a flop with one output")
        pin = outputs[0]
        values = {pin_name: 0 for pin_name in cell.directions}
        values["D"] = -1
        next_value = eval(python_expression(cell.next_state), {}, {"pins": values}) & 1
        state = {cell.state[0]: -next_value, cell.state[1]: ~(-next_value)}
        output = eval(python_expression(cell.functions[pin]), {}, {"pins": state}) & 1
        return self.find(pins[pin][0]), output == 0


# Exhaustive truth tables over a few register states
class Tables:
    def __init__(self, count):
        self.count = count
        self.mask = (1 << (1 << count)) - 1
        self.variables = []
        for index in range(count):
            block = (1 << (1 << index)) - 1
            pattern = 0
            period = 1 << (index + 1)
            for start in range(1 << index, 1 << count, period):
                pattern |= block << start
            self.variables.append(pattern)


# Evaluate every combinational net whose inputs are all known, starting from the given nets
def propagate(design, known):
    tables = dict(known)
    queue = list(known)
    while queue:
        net = queue.pop()
        for instance, _ in design.loads.get(net, []):
            master, pins = design.netlist.instances[instance]
            cell = design.cells[master]
            if cell.sequential:
                continue
            inputs = {}
            ready = True
            for pin, bits in pins.items():
                if cell.directions.get(pin) != "output":
                    value = tables.get(design.find(bits[0]))
                    if value is None:
                        ready = False
                        break
                    inputs[pin] = value
            if not ready:
                continue
            for pin, function in cell.functions.items():
                if pin not in pins or cell.directions.get(pin) != "output":
                    continue
                output = design.find(pins[pin][0])
                if output in tables:
                    continue
                tables[output] = eval(python_expression(function), {}, {"pins": inputs})
                queue.append(output)
    return tables


# Find the nets that carry the read enable, in either polarity, and the ones to gate
def find_read_points(design):
    names = {
        "credits": design.flops(CREDITS),
        "stored_words": design.flops(STORED_WORDS),
        "head_valid": design.flops(HEAD_VALID),
        "valid_seen": design.flops(EGRESS_VALID),
        "ready_seen": design.flops(EGRESS_READY),
    }
    order = [flop for group in names.values() for flop in group]
    log(f"read enable support: {len(order)} registers ({', '.join(f'{key} {len(value)}' for key, value in names.items())})")
    if len(names["credits"]) != 3 or len(names["stored_words"]) != 10:
        sys.exit("FAIL eco_read_gate: the credit or word count has an unexpected width")
    tables = Tables(len(order))
    state = dict(zip(order, tables.variables))
    mask = tables.mask

    # Reference read enable of the base revision
    credits = [state[flop] for flop in names["credits"]]
    words = [state[flop] for flop in names["stored_words"]]
    head_valid = state[names["head_valid"][0]]
    credit_ok = credits[0] | credits[1] | credits[2] | (state[names["valid_seen"][0]] & state[names["ready_seen"][0]])
    words_nonzero = 0
    for word in words:
        words_nonzero |= word
    words_above_one = 0
    for word in words[1:]:
        words_above_one |= word
    word_rule = ((head_valid & words_nonzero) | (~head_valid & words_above_one)) & mask
    read_go = credit_ok & word_rule & mask

    known = {}
    for flop in order:
        net, inverted = design.flop_output(flop)
        known[net] = (~state[flop] & mask) if inverted else state[flop]
    known[design.find("const0")] = 0
    known[design.find("const1")] = mask
    values = propagate(design, known)
    log(f"{len(values) - len(known)} nets evaluated over those registers")

    # The read enable is credit_ok & word_rule. Synthesis may use word_rule on its own in
    # the logic behind the read enable (the credit count), so a net of either function is
    # gated; read_go & start_ok then equals credit_ok & (word_rule & start_ok) wherever it is used.
    matches = {}
    for net, value in values.items():
        value &= mask
        for kind, reference in (("read_go", read_go), ("word_rule", word_rule)):
            if value == reference:
                matches[net] = (kind, False)
            elif value == (~reference & mask):
                matches[net] = (kind, True)
    if not matches:
        sys.exit("FAIL eco_read_gate: no net carries the read enable, so it cannot be gated at one point")

    # Gate only the nets with no other match in their input cones
    def cone_has_match(net):
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            instance, _ = design.driver.get(top, (None, None))
            if instance is None:
                continue
            master, pins = design.netlist.instances[instance]
            cell = design.cells[master]
            if cell.sequential:
                continue
            for pin, bits in pins.items():
                source = design.find(bits[0]) if bits else None
                if source is None or cell.directions.get(pin) == "output" or source in seen:
                    continue
                if source in matches:
                    return True
                seen.add(source)
                stack.append(source)
        return False

    points = [(net, inverted) for net, (kind, inverted) in sorted(matches.items()) if not cone_has_match(net)]
    for net, inverted in points:
        instance, pin = design.driver[net]
        log(f"gate point {net} ({matches[net][0]}, {'inverted' if inverted else 'true'}) driven by {instance}/{pin}, {len(design.loads.get(net, []))} loads")
    counts = {kind: sum(1 for value in matches.values() if value[0] == kind) for kind in ("read_go", "word_rule")}
    log(f"{counts['read_go']} nets carry the read enable and {counts['word_rule']} its word rule, {len(points)} of them to gate")
    return points


# Plan the new cells: start_ok from the inverted register states, then one gate a point
def plan_patch(design, points):
    cells = []
    nets = []

    def add_cell(kind, master, connections):
        name = f"{CELL_PREFIX}{kind}"
        cells.append({"name": name, "master": master + CELL_SUFFIX, "pins": connections})
        return name

    # Nets take a suffix of their own, because Yosys refuses a cell and a net of one name
    def add_net(kind):
        name = f"{CELL_PREFIX}{kind}_net"
        nets.append(name)
        return name

    # Take each register's state as zero-high, adding an inverter where a flop has a true output
    def zero_high(flop, label):
        net, inverted = design.flop_output(flop)
        if inverted:
            return net
        out = add_net(f"{label}_n")
        add_cell(f"{label}_inv", "INVx1", {"A": net, "Y": out})
        return out

    frame_word = design.flops(FRAME_WORD)
    words = design.flops(STORED_WORDS)
    head_valid = design.flops(HEAD_VALID)[0]
    if len(frame_word) != 11:
        sys.exit("FAIL eco_read_gate: frame_word has an unexpected width")

    # stored_words >= 12 is any of bits 9 to 4, or bits 3 and 2 together
    low_bits = [(START_WORDS >> bit) & 1 for bit in range(4)]
    if low_bits != [0, 0, 1, 1]:
        sys.exit("FAIL eco_read_gate: the cells below are built for START_WORDS of 12")
    clear_inputs = [zero_high(flop, f"frame_word{index}") for index, flop in enumerate(frame_word)]
    clear_inputs.append(zero_high(head_valid, "head_valid"))
    clear_inputs += [zero_high(words[index], f"stored_words{index}") for index in range(4, 10)]
    pair = [zero_high(words[index], f"stored_words{index}") for index in (3, 2)]

    # All zero: frame_word, head_valid and stored_words bits 9 to 4
    groups = [clear_inputs[0:5], clear_inputs[5:10], clear_inputs[10:14], clear_inputs[14:18]]
    group_nets = []
    for index, group in enumerate(groups):
        out = add_net(f"clear{index}")
        pins = dict(zip("ABCDE", group))
        pins["Y"] = out
        add_cell(f"clear{index}", f"AND{len(group)}x1", pins)
        group_nets.append(out)
    clear = add_net("clear")
    add_cell("clear", "AND4x1", {"A": group_nets[0], "B": group_nets[1], "C": group_nets[2], "D": group_nets[3], "Y": clear})

    # start_ok = !(clear & !(bit 3 & bit 2))
    start_ok = add_net("start_ok")
    add_cell("start_ok", "OAI21x1", {"A1": pair[0], "A2": pair[1], "B": clear, "Y": start_ok})
    start_hold = None
    if any(inverted for _, inverted in points):
        start_hold = add_net("start_hold")
        add_cell("start_hold", "OA21x2", {"A1": pair[0], "A2": pair[1], "B": clear, "Y": start_hold})

    # Move each point's driver onto a new net and drive the point through the gate
    rewires = []
    for index, (net, inverted) in enumerate(points):
        instance, pin = design.driver[net]
        raw = add_net(f"raw{index}")
        rewires.append({"instance": instance, "pin": pin, "net": raw, "old": net})
        fanout = len(design.loads.get(net, []))
        size = "x2" if fanout <= 4 else "x4" if fanout <= 12 else "x6"
        if inverted:
            add_cell(f"gate{index}", f"OR2{size}", {"A": raw, "B": start_hold, "Y": net})
        else:
            add_cell(f"gate{index}", f"AND2{size}", {"A": raw, "B": start_ok, "Y": net})
    log(f"patch: {len(cells)} new cells, {len(nets)} new nets, {len(rewires)} driver pins moved")
    return {"points": [{"net": net, "inverted": inverted} for net, inverted in points],
            "cells": cells, "nets": nets, "rewires": rewires}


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
            sys.exit(f"FAIL eco_read_gate: {instance} not found in {path}")
        end = text.index(");", start.end())
        block = text[start.end():end]
        old = verilog_name(netlist, rewire["old"])
        pattern = r"\." + re.escape(rewire["pin"]) + r"\(\s*" + re.escape(old.strip()) + r"\s*\)"
        changed, count = re.subn(pattern, f".{rewire['pin']}({verilog_name(netlist, rewire['net'])})", block)
        if count != 1:
            sys.exit(f"FAIL eco_read_gate: pin {rewire['pin']} of {instance} not on {rewire['old']}")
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

    points = find_read_points(design)
    patch = plan_patch(design, points)
    if args.case:
        log(f"applying {args.case}")
        spec = importlib.util.spec_from_file_location("case", args.case)
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        patch = case.edit(patch, design)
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
