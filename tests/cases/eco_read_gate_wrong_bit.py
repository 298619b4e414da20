# start_ok on stored_words bit 1 in place of bit 2


def edit(patch, design):
    words = design.flops(r"u_rx_fifo\.stored_words\[(\d+)\]")
    right = design.find(design.netlist.instances[words[2]][1]["D"][0])
    wrong = design.find(design.netlist.instances[words[1]][1]["D"][0])
    for cell in patch["cells"]:
        for pin, net in cell["pins"].items():
            if net == right:
                print(f"eco_read_gate_wrong_bit: {cell['name']}/{pin} moved from stored_words[2] to [1]")
                cell["pins"][pin] = wrong
                return patch
    raise RuntimeError("no new cell takes stored_words[2]")
