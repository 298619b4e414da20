#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sim_common as common
from sim_common import fail, say

BENCH = "tb/reset_x_tb.sv"
MODELS = ["tb/models/ICGx2_ASAP7_75t_L.sv", "tb/models/ICG_sizes_ASAP7_75t_L.sv", "tb/models/fakeram_256x64.sv"]
IVERILOG_FLAGS = ["-g2012", "-s", "reset_x_tb"]


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from unknown state and look for unknown control outputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("plusargs", nargs="*", help="bench options such as +reset_ns=40 or +cycles=400")
    args = parser.parse_args()
    common.tool = "x-check"
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    say(f"reading {args.netlist}")
    with open(args.netlist) as file:
        text = file.read()

    # Compile unless the same inputs were compiled before
    cell_models = common.cell_models(args.out)
    stubs = common.physical_stubs(text, [cell_models] + MODELS, args.out)
    sources = [cell_models, stubs] + MODELS + [args.netlist, BENCH]
    program = os.path.join(args.out, "reset_x_tb.vvp")
    key = common.digest(sources, common.tool_version(["iverilog", "-V"]) + " ".join(IVERILOG_FLAGS))
    key_file = os.path.join(args.out, "inputs.sha256")
    if os.path.isfile(program) and os.path.isfile(key_file) and open(key_file).read() == key:
        say("compiled bench is up to date")
    else:
        say(f"compiling with Icarus Verilog, log in {args.out}/iverilog.log")
        compiled = time.time()
        common.run(["iverilog", *IVERILOG_FLAGS, "-o", program, *sources], os.path.join(args.out, "iverilog.log"))
        with open(key_file, "w") as file:
            file.write(key)
        say(f"compiled in {time.time() - compiled:.0f} s")

    # Simulate
    say(f"simulating {' '.join(args.plusargs) or 'with the default reset'}")
    suffix = "".join("_" + re.sub(r"\W+", "_", plusarg).strip("_") for plusarg in args.plusargs)
    log = os.path.join(args.out, f"simulation{suffix}.log")
    if not common.simulate(["vvp", "-n", program, *args.plusargs], log, "reset_x_tb"):
        fail(f"control outputs unknown after reset, or the bench stopped early, log in {log}")
    print(f"PASS x-check: every control output known after reset ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    common.guarded(main)
