# Chain 3 cut after its tenth flop


def edit(netlist):
    flop = netlist.trace(3).flops[10]
    return netlist.reconnect({flop: {"SI": ""}})
