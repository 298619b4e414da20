# Test enable of a clock gate on chain 9 tied low


def gate_of(netlist, flop):
    net = netlist.pin_net(flop, "CLK")
    while net in netlist.drivers:
        instance, _ = netlist.drivers[net]
        if instance.cell.startswith("ICG"):
            return instance
        net = netlist.pin_net(instance, "A")
    return None


def edit(netlist):
    for flop in netlist.trace(9).flops[100:]:
        gate = gate_of(netlist, flop)
        if gate:
            return netlist.reconnect({gate: {"SE": "1'b0"}})
    raise ValueError("no gated flop on chain 9")
