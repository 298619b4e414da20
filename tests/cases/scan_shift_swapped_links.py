# Chains 2 and 5 crossed at their hundredth flop


def edit(netlist):
    first = netlist.trace(2).flops[100]
    second = netlist.trace(5).flops[100]
    return netlist.reconnect({
        first: {"SI": second.pins["SI"]},
        second: {"SI": first.pins["SI"]},
    })
