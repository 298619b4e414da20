# start_ok takes stored_words bit 1 for bit 2, which releases a frame at 10 words


def edit(patch, design):
    bit2, _ = design.flop_output(design.flops(r"u_rx_fifo\.stored_words\[(\d+)\]")[2])
    bit1, _ = design.flop_output(design.flops(r"u_rx_fifo\.stored_words\[(\d+)\]")[1])
    for cell in patch["cells"]:
        for pin, net in cell["pins"].items():
            if net == bit2:
                cell["pins"][pin] = bit1
    return patch
