# One flop of chain 7 with its scan enable tied low


def edit(netlist):
    flop = netlist.trace(7).flops[500]
    return netlist.reconnect({flop: {"SE": "1'b0"}})
