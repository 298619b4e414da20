#!/usr/bin/env python3
# Equivalence of the patched base netlist and the ECO netlist

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_read_gate  # noqa: E402


MASK = (1 << 64) - 1


# Random value of an input, the same in both netlists for the same name. Unpaired
# registers read all zeros in one run and all ones in the other.
def input_value(port, unpaired):
    if port == "const0":
        return 0
    if port == "const1":
        return MASK
    inverted = port.startswith("~")
    if port.lstrip("~").startswith("unmatched"):
        value = MASK if unpaired else 0
    else:
        value = random.Random(port.lstrip("~")).getrandbits(64)
    return (~value & MASK) if inverted else value


def log(text):
    print(f"eco_equiv: {text}", flush=True)


def escaped(name):
    return f"\\{name} "


# The logic of a netlist cut at its registers, clock gates and macros. A boundary cell's
# output is an input named state:CELL:PIN that holds the stored value, and each of its
# inputs is an output named next:CELL:PIN.
class Logic:
    def __init__(self, design, logic_cells, shapes):
        self.design = design
        self.shapes = shapes
        self.inputs = {}
        self.outputs = {}
        self.gates = {}
        netlist = design.netlist
        find = design.find
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                if direction == "input":
                    self.inputs[find(bit)] = bit
                else:
                    self.outputs[bit] = find(bit)
        for constant in ("const0", "const1"):
            self.inputs[find(constant)] = constant
        for name, (master, pins) in netlist.instances.items():
            cell = design.cells[master]
            if not cell.sequential and master in logic_cells:
                connections = {pin: find(bits[0]) for pin, bits in pins.items() if bits}
                for pin, function in cell.functions.items():
                    if cell.directions.get(pin) == "output" and pin in connections:
                        inputs = {other: net for other, net in connections.items() if cell.directions.get(other) != "output"}
                        self.gates[connections[pin]] = (master, pin, function, inputs)
                continue
            inverted = design.flop_output(name)[1] if cell.state and cell.next_state else False
            for pin, bits in pins.items():
                width = len(bits)
                for index, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if cell.directions.get(pin) == "output":
                        self.inputs[find(bit)] = ("~" if inverted else "") + f"state:{name}:{pin_bit}"
                    else:
                        self.outputs[f"next:{name}:{pin_bit}"] = find(bit)
        self.hashes = {}

    # Number the cone of a net by its structure alone, names of inner nets left out.
    # Both netlists share one table, so equal numbers mean identical cones.
    def shape(self, key):
        return self.shapes.setdefault(key, len(self.shapes))

    def cone_shape(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            if top in self.inputs:
                self.hashes[top] = self.shape(("input", self.inputs[top]))
                stack.pop()
                continue
            gate = self.gates.get(top)
            if gate is None:
                self.hashes[top] = self.shape(("undriven", top))
                stack.pop()
                continue
            master, pin, function, inputs = gate
            waiting = [source for source in inputs.values() if source not in self.hashes]
            if waiting:
                stack.extend(waiting)
                continue
            self.hashes[top] = self.shape((function, tuple(sorted((name, self.hashes[source]) for name, source in inputs.items()))))
            stack.pop()
        return self.hashes[net]

    def cone(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            gate = self.gates.get(net)
            if gate:
                stack.extend(gate[3].values())
        return seen

    # Write the cones of some outputs as Verilog assigns over the shared port names
    def write(self, module, outputs, input_ports, path):
        nets = self.cone(self.outputs[port] for port in outputs)
        names = {}
        for index, net in enumerate(sorted(nets)):
            names[net] = f"n{index}"
        lines = []
        for net in sorted(nets):
            if net in self.inputs:
                port = self.inputs[net]
                if port in ("const0", "const1"):
                    lines.append(f"  assign {names[net]} = 1'b{port[-1]};")
                elif port.startswith("~"):
                    lines.append(f"  assign {names[net]} = ~{escaped(port[1:])};")
                else:
                    lines.append(f"  assign {names[net]} = {escaped(port)};")
            elif net in self.gates:
                _, _, function, inputs = self.gates[net]
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: names[inputs[match.group(1)]], function)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                lines.append(f"  assign {names[net]} = {expression};")
            else:
                lines.append(f"  assign {names[net]} = 1'b0;")
        with open(path, "w") as file:
            ports = [escaped(port) for port in input_ports + outputs]
            file.write(f"module {module} ({', '.join(ports)});\n")
            for port in input_ports:
                file.write(f"  input {escaped(port)};\n")
            for port in outputs:
                file.write(f"  output {escaped(port)};\n")
            for net in sorted(nets):
                file.write(f"  wire {names[net]};\n")
            file.write("\n".join(lines) + "\n")
            for port in outputs:
                file.write(f"  assign {escaped(port)} = {names[self.outputs[port]]};\n")
            file.write("endmodule\n")

    # Values of some nets for the given input values, 64 random patterns at once
    def simulate(self, nets, value_of_input):
        values = {}
        compiled = {}
        stack = list(nets)
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top in self.inputs:
                values[top] = value_of_input(self.inputs[top])
                stack.pop()
                continue
            gate = self.gates.get(top)
            if gate is None:
                values[top] = 0
                stack.pop()
                continue
            _, _, function, inputs = gate
            waiting = [source for source in inputs.values() if source not in values]
            if waiting:
                stack.extend(waiting)
                continue
            if function not in compiled:
                compiled[function] = eco_read_gate.python_expression(function)
            pins = {name: values[source] for name, source in inputs.items()}
            values[top] = eval(compiled[function], {}, {"pins": pins}) & MASK
            stack.pop()
        return values

    # Registers, clock gates and macros by instance
    def boundary_cells(self):
        return {port.split(":")[1] for port in self.outputs if port.startswith("next:")}

    # Give boundary cells new names, and leave cells in hidden as unnamed
    def relabel(self, names, hidden=()):
        def rename(port):
            parts = port.split(":")
            if len(parts) == 3 and parts[0].lstrip("~") in ("state", "next"):
                if parts[1] in hidden:
                    return "unmatched"
                if parts[1] in names:
                    parts[1] = names[parts[1]]
            return ":".join(parts)

        self.inputs = {net: rename(port) for net, port in self.inputs.items()}
        self.outputs = {rename(port): net for port, net in self.outputs.items()}
        self.hashes = {}

    def input_ports(self, outputs):
        ports = set()
        for net in self.cone(self.outputs[port] for port in outputs):
            port = self.inputs.get(net)
            if port and port not in ("const0", "const1"):
                ports.add(port.lstrip("~"))
        return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--gate", required=True, help="base netlist with the ECO's patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    log(f"reading {len(args.liberty)} Liberty files")
    cells = eco_read_gate.read_liberty(args.liberty)
    logic_libraries = [path for path in args.liberty if not re.search(r"_SEQ_|fakeram", path)]
    logic_cells = set(eco_read_gate.read_liberty(logic_libraries))

    shapes = {}
    logic = {}
    for role, path in (("gold", args.gold), ("gate", args.gate)):
        log(f"reading {role} {path}")
        design = eco_read_gate.Design(eco_read_gate.read_netlist(path), cells)
        logic[role] = Logic(design, logic_cells, shapes)
        log(f"{role}: {len(logic[role].inputs)} inputs and {len(logic[role].outputs)} outputs after cutting at the registers")

    # Pair the registers of the two netlists. Synthesis names some registers of merged arrays
    # differently in each run, even with the same name for different bits, so a pair by name
    # stands only while both next states agree under random inputs. The unpaired registers read
    # all zeros in one run and all ones in the other, and the rest are paired by equal next
    # states, until nothing changes.
    gold_cells = logic["gold"].boundary_cells()
    gate_cells = logic["gate"].boundary_cells()
    pairs = {cell: cell for cell in gate_cells & gold_cells}
    for round_number in range(1, 20):
        signatures = {}
        for role, cells_all, names in (("gold", gold_cells, {}), ("gate", gate_cells, pairs)):
            view = Logic.__new__(Logic)
            view.__dict__.update(logic[role].__dict__)
            paired = set(pairs.values()) if role == "gold" else set(pairs)
            view.relabel(names, cells_all - paired)
            ports = {}
            for port in logic[role].outputs:
                if port.startswith("next:"):
                    ports.setdefault(port.split(":")[1], []).append(port)
            nets = [logic[role].outputs[port] for cell_ports in ports.values() for port in cell_ports]
            runs = [view.simulate(nets, lambda port, unpaired=unpaired: input_value(port, unpaired)) for unpaired in (False, True)]
            signatures[role] = {cell: tuple((port.split(":", 2)[2], run[logic[role].outputs[port]]) for port in sorted(cell_ports) for run in runs)
                                for cell, cell_ports in ports.items()}
        broken = [gate for gate, gold in pairs.items() if signatures["gate"][gate] != signatures["gold"][gold]]
        for gate in broken:
            del pairs[gate]
        candidates = {}
        for role, cells_all, paired in (("gold", gold_cells, set(pairs.values())), ("gate", gate_cells, set(pairs))):
            for cell in cells_all - paired:
                candidates.setdefault(signatures[role][cell], {"gold": [], "gate": []})[role].append(cell)
        found = {cells["gate"][0]: cells["gold"][0] for cells in candidates.values() if len(cells["gold"]) == 1 and len(cells["gate"]) == 1}
        pairs.update(found)
        log(f"pairing round {round_number}: {len(broken)} pairs by name broken, {len(found)} pairs by next state, {len(pairs)} paired")
        if not broken and not found:
            break
    renamed = {gate: gold for gate, gold in pairs.items() if gate != gold}
    logic["gate"].relabel(renamed, gate_cells - set(pairs))
    logic["gold"].relabel({}, gold_cells - set(pairs.values()))
    with open(f"{args.out}/pairs.txt", "w") as file:
        file.write("".join(f"{gate} {gold}\n" for gate, gold in sorted(renamed.items())))
    log(f"{len(renamed)} registers paired under other names, listed in {args.out}/pairs.txt")
    unpaired = sorted(gold_cells - set(pairs.values())) + sorted(gate_cells - set(pairs))
    if unpaired:
        for cell in unpaired:
            log(f"unpaired: {cell} ({'gold' if cell in gold_cells - set(pairs.values()) else 'gate'})")
        print(f"FAIL eco_equiv: {len(unpaired)} registers, clock gates or macros have no partner")
        sys.exit(1)

    # Both sides must hold the same registers, macros and ports
    gold_inputs = {port.lstrip("~") for port in logic["gold"].inputs.values()}
    gate_inputs = {port.lstrip("~") for port in logic["gate"].inputs.values()}
    unmatched = 0
    for kind, gold_set, gate_set in (("input", gold_inputs, gate_inputs), ("output", set(logic["gold"].outputs), set(logic["gate"].outputs))):
        for role, missing in (("gold", sorted(gold_set - gate_set)), ("gate", sorted(gate_set - gold_set))):
            unmatched += len(missing)
            for port in missing:
                log(f"only in {role}: {kind} {port}")
    if unmatched:
        print(f"FAIL eco_equiv: {unmatched} register, clock gate, macro or port pins are not in both netlists")
        sys.exit(1)

    # Outputs whose cones are identical need no proof
    outputs = sorted(logic["gold"].outputs)
    differing = [port for port in outputs
                 if logic["gold"].cone_shape(logic["gold"].outputs[port]) != logic["gate"].cone_shape(logic["gate"].outputs[port])]
    log(f"{len(outputs)} next states, macro and clock gate inputs and outputs: {len(outputs) - len(differing)} with identical cones, {len(differing)} to prove")
    with open(f"{args.out}/proved.txt", "w") as file:
        file.write("\n".join(differing) + "\n")
    if not differing:
        print(f"PASS eco_equiv: all {len(outputs)} cones are identical")
        return
    for port in differing[:40]:
        log(f"to prove: {port}")

    # Prove the rest on a miter of their cones alone
    input_ports = sorted(logic["gold"].input_ports(differing) | logic["gate"].input_ports(differing))
    for role in ("gold", "gate"):
        logic[role].write(role, differing, input_ports, f"{args.out}/{role}.v")
    with open(f"{args.out}/miter.v", "w") as file:
        ports = [escaped(port) for port in input_ports]
        file.write(f"module miter ({', '.join(ports)}, differ);\n")
        for port in input_ports:
            file.write(f"  input {escaped(port)};\n")
        file.write(f"  output [{len(differing) - 1}:0] differ;\n")
        file.write(f"  wire [{len(differing) - 1}:0] gold_out;\n  wire [{len(differing) - 1}:0] gate_out;\n")
        for role in ("gold", "gate"):
            connections = [f".{escaped(port)}({escaped(port)})" for port in input_ports]
            connections += [f".{escaped(port)}({role}_out[{index}])" for index, port in enumerate(differing)]
            file.write(f"  {role} {role}_logic ({', '.join(connections)});\n")
        file.write("  assign differ = gold_out ^ gate_out;\nendmodule\n")
    script = f"""
read_verilog {args.out}/gold.v
read_verilog {args.out}/gate.v
read_verilog {args.out}/miter.v
hierarchy -top miter
flatten
techmap
opt_clean
aigmap
write_aiger -zinit {args.out}/miter.aig
"""
    with open(f"{args.out}/miter.ys", "w") as file:
        file.write(script)
    log(f"building the miter of {len(differing)} outputs over {len(input_ports)} inputs in Yosys")
    with open(f"{args.out}/yosys.log", "w") as yosys_log:
        if subprocess.run(["yosys", "-q", "-s", f"{args.out}/miter.ys"], stdout=yosys_log, stderr=subprocess.STDOUT).returncode:
            print(f"FAIL eco_equiv: Yosys stopped, log in {args.out}/yosys.log")
            sys.exit(1)

    # Each miter output is one compared pin, and each must be constant 0
    log("proving each output of the miter with ABC")
    command = f"read_aiger {args.out}/miter.aig; print_stats; &get -n; &cec -m -v"
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=args.seconds)
    except subprocess.TimeoutExpired:
        print(f"FAIL eco_equiv: undecided, ABC ran past {args.seconds} s")
        sys.exit(1)
    text = result.stdout + result.stderr
    with open(f"{args.out}/abc.log", "w") as abc_log:
        abc_log.write(text)
    for line in text.splitlines():
        if re.search(r"i/o =|equivalent|UNDECIDED|\bSAT\b|\bSATISFIABLE|output", line, re.I):
            log(f"abc: {line.strip()}")
        for match in re.finditer(r"[Oo]utput (\d+)", line):
            index = int(match.group(1))
            if index < len(differing):
                log(f"output {index} is {differing[index]}")
    # The new engine may leave the miter undecided and hand it to the older one, whose verdict is last
    verdicts = re.findall(r"Networks are ([A-Z ]*[A-Za-z]+)", text)
    verdict = verdicts[-1] if verdicts else "not reached"
    log(f"verdict: networks are {verdict}")
    if verdict == "equivalent":
        print(f"PASS eco_equiv: {len(outputs) - len(differing)} identical cones and {len(differing)} proved equal")
        return
    # Name the compared pins that SAT sweeping leaves unproved
    subprocess.run(["yosys-abc", "-c", f"read_aiger {args.out}/miter.aig; &get -n; &fraig -x; &put; write_aiger {args.out}/swept.aig"],
                   capture_output=True, timeout=args.seconds)
    with open(f"{args.out}/swept.aig", "rb") as file:
        lines = file.read().split(b"\n")
    latches, count = int(lines[0].split()[3]), int(lines[0].split()[4])
    for index, literal in enumerate(lines[1 + latches:1 + latches + count]):
        if int(literal) != 0:
            log(f"not proved equal: {differing[index]}")
    if verdict.startswith("NOT"):
        print(f"FAIL eco_equiv: the netlists differ, log in {args.out}/abc.log")
    else:
        print(f"FAIL eco_equiv: undecided, log in {args.out}/abc.log")
    sys.exit(1)


if __name__ == "__main__":
    main()
