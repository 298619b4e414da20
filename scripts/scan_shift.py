#!/usr/bin/env python3
# Scan shift simulation

import argparse
import importlib.util
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sim_common as common
from netlist import Netlist
from sim_common import fail, say

CHAINS = 16
CHAIN_CLOCKS = ["core_clk"] * 15 + ["reg_clk"]
BENCH = "tb/scan_shift_tb.sv"
MODELS = ["tb/models/ICGx2_ASAP7_75t_L.sv", "tb/models/ICG_sizes_ASAP7_75t_L.sv", "tb/models/fakeram_256x64.sv"]
VERILATOR_FLAGS = ["--binary", "--timing", "-j", "2", "--threads", "1", "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD"]


def apply_case(path, netlist, out):
    spec = importlib.util.spec_from_file_location("case", path)
    case = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(case)
    edited = os.path.join(out, "netlist.v")
    with open(edited, "w") as file:
        file.write(case.edit(netlist))
    return edited


# Check that the chains hold every scan flop once, end on their own output and keep to one clock.
# Look for nets with two drivers first, because the two-state simulator would settle them silently.
def check_chains(netlist, out):
    flops = netlist.scan_flops()
    say(f"{len(netlist.instances)} cells, {len(flops)} scan flops")
    faults = 0
    shorts = netlist.multiple_drivers()
    for net, drivers in sorted(shorts.items()):
        names = " ".join([net] + netlist.ports_on.get(net, []))
        print(f"FAIL net {names} has {len(drivers)} drivers: {', '.join(drivers)}", flush=True)
        faults += 1
    if not shorts:
        say("every net has one driver")
    chains = []
    for index in range(CHAINS):
        chain = netlist.trace(index)
        chains.append(chain)
        clocks = ", ".join(chain.clocks) or "no clock"
        line = f"chain {index}: {len(chain.flops)} flops on {clocks}, {chain.inversions} inverting stages, ends at {chain.end}"
        if chain.fault:
            line += f", {chain.fault}"
        good = (not chain.fault and chain.end == f"scan_out[{index}]" and chain.flops
                and chain.clocks == [CHAIN_CLOCKS[index]])
        print(("" if good else "FAIL ") + line, flush=True)
        faults += not good

    counts = {}
    for chain in chains:
        for flop in chain.flops:
            counts[flop.name] = counts.get(flop.name, 0) + 1
    missing = [flop.name for flop in flops if flop.name not in counts]
    repeated = [name for name, count in counts.items() if count > 1]
    if missing:
        print(f"FAIL {len(missing)} scan flops on no chain, first {missing[0]}", flush=True)
        faults += 1
    if repeated:
        print(f"FAIL {len(repeated)} scan flops on more than one chain, first {repeated[0]}", flush=True)
        faults += 1
    if not missing and not repeated:
        say(f"each of the {len(flops)} scan flops is on exactly one chain")

    chain_file = os.path.join(out, "chains.txt")
    with open(chain_file, "w") as file:
        for chain in chains:
            file.write(f"{chain.index} {len(chain.flops)} {chain.inversions}\n")
    return faults, chain_file


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="edit script that spoils a copy of the netlist")
    args = parser.parse_args()
    common.tool = "scan-shift"
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # Read the netlist, spoiled by a bad case if one is given
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    say(f"reading {args.netlist}")
    with open(args.netlist) as file:
        netlist = Netlist(file.read())
    path = args.netlist
    if args.case:
        say(f"applying {args.case}")
        path = apply_case(args.case, netlist, args.out)
        with open(path) as file:
            netlist = Netlist(file.read())

    # Trace the chains
    faults, chain_file = check_chains(netlist, args.out)
    if faults:
        fail(f"{faults} {'fault' if faults == 1 else 'faults'} in the netlist or its chains, so the shift was not simulated")

    # Build the simulator unless one exists for the same inputs
    cell_models = common.cell_models(args.out)
    stubs = common.physical_stubs(netlist.text, [cell_models] + MODELS, args.out)
    sources = [cell_models, stubs] + MODELS + [path, BENCH]
    objects = os.path.join(args.out, "obj")
    simulator = os.path.join(objects, "scan_shift_tb")
    key = common.digest(sources, common.tool_version(["verilator", "--version"]) + " ".join(VERILATOR_FLAGS))
    key_file = os.path.join(objects, "inputs.sha256")
    if os.path.isfile(simulator) and os.path.isfile(key_file) and open(key_file).read() == key:
        say("simulator is up to date")
    else:
        say(f"building the simulator with Verilator, log in {args.out}/verilator.log")
        built = time.time()
        common.run(["verilator", *VERILATOR_FLAGS, "--Mdir", objects, "-o", "scan_shift_tb", *sources],
                   os.path.join(args.out, "verilator.log"))
        with open(key_file, "w") as file:
            file.write(key)
        say(f"simulator built in {time.time() - built:.0f} s")

    # Shift
    say("shifting")
    log = os.path.join(args.out, "simulation.log")
    if not common.simulate([simulator, f"+chains={chain_file}"], log, "scan_shift_tb"):
        fail(f"chains do not shift, log in {log}")
    print(f"PASS scan-shift: {CHAINS} chains shift with their length and inversion ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    common.guarded(main)
