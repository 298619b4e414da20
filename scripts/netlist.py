# Gate-level netlist reader

import re
from collections import defaultdict

STATEMENT = re.compile(r"((?:\\\S+\s|[^;\\])*);")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^=\s]+)\s*$", re.S)

SCAN_CELLS = ("SDF",)
BUFFER_CELLS = ("BUF", "HB")
INVERTER_CELLS = ("INV", "CKINV")
CLOCK_GATE_CELLS = ("ICG",)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CONSTANT = re.compile(r"^\d*'[bh][01x]+$")


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.clocks = []
        self.end = "nothing"
        self.fault = ""


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.parse()
        self.index_nets()

    # Read ports, assignments and instances of the one module
    def parse(self):
        body_start = self.text.index(";") + 1
        for match in STATEMENT.finditer(self.text, body_start):
            statement = match.group(1)
            keyword = statement.split(None, 1)[0] if statement.strip() else ""
            if keyword in ("wire", "endmodule", "module", ""):
                continue
            if keyword in ("input", "output", "inout"):
                self.read_port(statement)
                continue
            if keyword == "assign":
                assign = ASSIGN.match(statement)
                if not assign:
                    raise ValueError(f"cannot read: {statement.strip()[:80]}")
                self.alias[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"cannot read: {statement.strip()[:80]}")
            pins = {pin: connection.strip() for pin, connection in CONNECTION.findall(instance.group(3))}
            name = net_name(instance.group(2))
            self.instances[name] = Instance(instance.group(1), name, pins, match.span(1))

    def read_port(self, statement):
        port = PORT.match(statement)
        direction, high, low, names = port.groups()
        for name in names.split(","):
            name = net_name(name)
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def root(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    # Map every net to the pins it reaches and to its drivers
    def index_nets(self):
        self.loads = defaultdict(list)
        self.drivers = {}
        self.all_drivers = defaultdict(list)
        self.ports_on = defaultdict(list)
        for port in self.outputs:
            self.ports_on[self.root(port)].append(port)
        for port in self.inputs:
            self.all_drivers[self.root(port)].append(f"input {port}")
        for net in set(self.alias.values()):
            if CONSTANT.match(self.root(net)):
                self.all_drivers[self.root(net)].append(f"constant {self.root(net)}")
        for instance in self.instances.values():
            for pin, connection in instance.pins.items():
                if not connection or connection.startswith("{"):
                    continue
                net = self.root(net_name(connection))
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                    self.all_drivers[net].append(f"{instance.cell} {instance.name}.{pin}")
                else:
                    self.loads[net].append((instance, pin))

    def multiple_drivers(self):
        return {net: drivers for net, drivers in self.all_drivers.items() if len(drivers) > 1}

    def pin_net(self, instance, pin):
        connection = instance.pins.get(pin, "")
        return self.root(net_name(connection)) if connection else ""

    # Find the scan inputs and scan outputs that a net reaches through buffers and inverters
    def successors(self, net):
        flops = []
        ports = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            ports.extend((port, inversions) for port in self.ports_on.get(net, []) if port.startswith("scan_out["))
            for instance, pin in self.loads.get(net, []):
                if pin == "SI" and instance.cell.startswith(SCAN_CELLS):
                    flops.append((instance, inversions))
                elif pin == "A" and instance.cell.startswith(BUFFER_CELLS):
                    pending.append((self.pin_net(instance, "Y"), inversions))
                elif pin == "A" and instance.cell.startswith(INVERTER_CELLS):
                    pending.append((self.pin_net(instance, "Y"), inversions + 1))
        return flops, ports

    # Follow a clock pin back through buffers and clock gates to its port
    def clock_port(self, net, depth=0):
        if net in self.inputs:
            return net
        if net not in self.drivers or depth > 200:
            return "no clock"
        instance, pin = self.drivers[net]
        if instance.cell.startswith(CLOCK_GATE_CELLS):
            return self.clock_port(self.pin_net(instance, "CLK"), depth + 1)
        if instance.cell.startswith(BUFFER_CELLS + INVERTER_CELLS):
            return self.clock_port(self.pin_net(instance, "A"), depth + 1)
        return f"{instance.cell} {instance.name}"

    # Trace one chain from scan_in to scan_out by SI and QN
    def trace(self, index):
        chain = Chain(index)
        net = self.root(f"scan_in[{index}]")
        visited = set()
        clocks = {}
        while True:
            flops, ports = self.successors(net)
            if len(flops) > 1:
                chain.fault = f"branches to {len(flops)} scan inputs after {len(chain.flops)} flops"
                break
            if ports and flops:
                chain.fault = f"reaches {ports[0][0]} after {len(chain.flops)} flops and goes on"
                break
            if not flops:
                if len(ports) == 1:
                    chain.end = ports[0][0]
                    chain.inversions += ports[0][1]
                elif ports:
                    chain.end = " ".join(port for port, _ in ports)
                break
            flop, inversions = flops[0]
            if flop.name in visited:
                chain.fault = f"loops back after {len(chain.flops)} flops"
                break
            visited.add(flop.name)
            chain.flops.append(flop)
            chain.inversions += inversions + 1
            clock = self.pin_net(flop, "CLK")
            if clock not in clocks:
                clocks[clock] = self.clock_port(clock)
            if clocks[clock] not in chain.clocks:
                chain.clocks.append(clocks[clock])
            net = self.pin_net(flop, "QN")
        return chain

    def scan_flops(self):
        return [instance for instance in self.instances.values() if instance.cell.startswith(SCAN_CELLS)]

    # Rewrite pin connections of some instances, for the bad cases of the tests
    def reconnect(self, changes):
        edits = []
        for instance, pins in changes.items():
            start, end = instance.span
            statement = self.text[start:end]
            for pin, net in pins.items():
                if net.startswith("\\"):
                    net += " "
                pattern = re.compile(r"\." + pin + r"\s*\(((?:\\\S+\s|[^()\\])*)\)")
                if pattern.search(statement):
                    statement = pattern.sub(lambda _: f".{pin}({net})", statement, count=1)
                else:
                    statement = statement.rstrip()[:-1] + f",\n    .{pin}({net}))"
            edits.append((start, end, statement))
        text = self.text
        for start, end, statement in sorted(edits, reverse=True):
            text = text[:start] + statement + text[end:]
        return text
