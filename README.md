# Elgon-GFPM

Elgon-GFPM is one slice of a packet-optical line card. It maps one Ethernet
packet flow into the payload of an ODUflex container as GFP-F frames (ITU-T
G.7041) and demaps the reverse direction, at one 32-byte beat per cycle each
way (288 Gb/s at 1.125 GHz). It is one flat ASAP7 block with sixteen
`fakeram_256x64` macros: a store-and-forward TX FIFO, the GFP-F encapsulator
and a fixed-latency gearbox toward the ODU framer, and toward the client a
delineator, an extractor and a cut-through RX FIFO. A 32-bit register port on
its own clock holds the enables, the payload type, the counters and the
interrupt.

![Placed layout of run 10: the macro row along the south edge in back-to-back pairs, the logic band above it](runs/place.png)

The block is **not signed off**. Its placed timing meets the plan, the clock
tree and global route are done with no overflow, and the detailed router has
run four iterations down to 194 violations (runs/11). That run stopped at
filler placement before it saved the wires, so no routed database, GDS or
whole sign-off run exists yet. The clock tree's insertion delay is still well
above the plan's, and hold at FF is not met.

## Targets and results

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput, both directions | 288 Gb/s | 288.0 Gb/s | bench run workload, 4f6acd5 | met |
| Bench on the RTL | every run passes | 8 of 8 runs pass (12 items) | sign-off `bench`, 4f6acd5 | met |
| Coverage of lines and branches | 90% | 99.9% of lines, 99.8% of branches | sign-off `coverage`, 4f6acd5 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 96.7% and 95%, 2 survivors argued in `signoff/pending` | sign-off `mutants`, 4f6acd5 | met |
| Core clock at SS, placed, with scan, OCV and uncertainty | WNS better than -44 ps | -33.0 ps, TNS -0.38 ns | runs/07, 6fc3f84 | met |
| Core clock at SS after the clock tree | slack not negative | -40.0 ps (pin at the east end), -26.2 ps (pin at the middle) | runs/09 4f6acd5, runs/10 1a70505 | open |
| Core clock at SS after global route | slack not negative | -40.8 ps (reset inputs), -33.6 ps (TX queue into the encapsulator), -11.7 ps | runs/09, runs/10, runs/11 | open |
| Hold at FF | slack not negative | -62.0 ps and -41.4 ps after the clock tree; -118.0, -116.7 and -122.6 ps at global route | runs/09, runs/10, runs/11 | open |
| Clock insertion delay at SS | under 300 ps | 392 to 620 ps, 330 to 550 ps with the pin at the middle | runs/09, runs/10 | open |
| SRAM clock lead at SS | 100 to 110 ps | 70.2 ps (pin at the east end), 105.3 ps (76.6 ps at FF) with the pin at the middle | runs/09, runs/10 | met in runs/10, not yet routed |
| Global route | no overflow | no overflow, 1,492,307 um with half of M2 left to pin access | runs/11 | met |
| Cell count | about 50,000 (plan) | 134,052 synthesized, 142,460 placed, 161,464 at global route | runs/10 | over the plan, within the size bar |
| Utilization of the placeable area | 48% at start | 57.3% placed, 61.3% at global route | runs/10 | met at start |
| Outline | about 4.5:1, east-west | 482.2 x 110.4 um die (4.4:1) | runs/09, runs/10 | met |
| Pins | client west, framer east, the rest north, none south | as specified | CI floorplan check | met |
| Scan | sixteen chains, one on `reg_clk` | 15 x 1,944 or 1,945 flops on `core_clk`, 99 on `reg_clk` | runs/09, runs/10 | met, chains longer than the plan's 1,000 |
| SLVT share | at most 28% | 1.0% at global route | runs/10 | met |
| Crossings, structure, equivalence, size, macros | every item passes | crossings 9/9, structure 7/7, equiv 6/6, size 2/2, macros 7/7 on the global-routed database | runs/10, 1a70505 | met before detailed routing |
| Netlist against the RTL | every item passes | rtl 4 of 6: 4,025 RTL registers unpaired by name; grid 6 of 7 (late buffers' supply pins, tied at the route stage) | runs/10 | open |
| Constraints, taps, port budgets | no failing item | SIGNOFF PARTIAL, nothing failing (sdc 23/23, constrained 19/19, exceptions 3/3, placement 2/2) | `make early` on runs/10's placement, 1a70505 | met before routing |
| Detailed route, DRC, LVS, IR drop, power | sign-off | router: 51,647 violations after its first iteration, 194 after its fourth; the wires were not saved (fill stopped the stage) | runs/11 | open |
| Functional ECO | signed off like the base | RTL and bench patches in `eco/`; 7 cells gate the RX word rule; the layout script has run through global route on the base's final database, not yet through detailed route | `make eco-hold`, bench run eco_hold, runs/13 | open |

## Building and testing

You need the machine's EDA tools on `PATH`: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, KLayout, GNU make, Python 3, and the sign-off
command **`signoff`**, which is the project's sign-off and judges everything
the flow builds. The ASAP7 platform is read where it lies, under
`$FLOW_HOME/platforms/asap7`.

The test command is:

    make ci

It lints the RTL, runs the model's own tests, checks that the committed bench
data equal what the model writes, runs `signoff run signoff/elgon_gfpm.toml
--only lock,design,bench,coverage,mutants`, runs the four-state reset
simulation in Icarus (and shows it failing on its bad cases), takes the flow
through placement, holds the placed design to the floorplan and scan targets
(and shows that check failing on each bad case in `tests/cases/`), and runs
`signoff --early` on the placed database. It took 41 minutes on this machine
from a clean clone of a868605. Icarus Verilog is needed besides the tools
above.

`make signoff` rebuilds everything from a clean checkout to the GDS: the
clock tree (`make clock_tree`, `cts`), global and detailed routing
(`global_route`, `route`), the fillers (`fill`), the timing ECO on the routed database
(`timing_eco`), the final database, netlist and GDS (`final`) and the hand-off
views (`views`: LEF, Liberty and SPEF at SS and FF, netlist and SDC). It then
runs the whole sign-off in both modes and the project's own checks:
`check-layout` (utilization of the placeable area, SLVT share and the SRAM
clock lead), `scan-shift` (a pattern flushed through all sixteen chains of the
final netlist in Verilator) and `x-check` (no control output unknown after
reset, in Icarus, on the synthesized netlist, because Icarus 13 cannot
elaborate the RTL), each with a selftest that shows it failing on its bad
cases. The port skew and the clock-pin slew at TT are judged by the sign-off
command's `clocks` check, so the project has no script of its own for them.
It takes hours: the detailed route alone ran 3 hours 30 minutes with eight
threads and peaked at 47.8 GB of memory (runs/11), so run it alone on the
machine.

Other targets: `make synth`, `floorplan`, `pdn`, `place` (each stage is reused
when the content of its inputs is unchanged), `lint`, `model-test`,
`function`, `mutants`, `check-floorplan`, `early`. Builds go to `build/`.
`make final FINAL_FROM=fill` takes the final database from the filled route
and skips the timing ECO.

The functional ECO's RTL and bench changes are patches in `eco/`, so that the
base sources stay frozen. `make eco-rtl` copies `rtl/` and `tb/` into the
build folder, applies the patches and lints the patched RTL. `make eco-hold`
runs the patched RX FIFO alone against the hold rule (with
`ECO_HOLD_RTL=rtl` it runs the base FIFO, and must fail). `make eco-synth`
synthesizes the patched copy in `build/elgon_gfpm_eco`. `make eco-layout` applies the ECO to
the base's final database with `flow/elgon_gfpm/eco.tcl`, and `make
eco-signoff` runs the sign-off on `signoff/elgon_gfpm_eco.toml`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `elgon_gfpm.sv` is the top |
| `tb/` | the self-checking bench, the scan shift and reset benches, and the simulation models of the SRAM and the clock gate |
| `model/` | the Python reference model and the generator of the bench's RX cases |
| `tests/cases/` | bench data written by `model/make_cases.py`, and bad inputs for the project's own checks |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | the Tcl flow library and the block's stage scripts |
| `scripts/` | the floorplan, layout, scan shift and reset checks, and the ECO's gate planner |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the functional ECO's RTL and testbench patches and its directed FIFO bench |

## Open items

The list with figures is in `signoff/pending`. The main ones: the clock
tree's insertion delay (330 to 550 ps against 300), whose spread between the
free registers and those behind the clock gates causes most hold misses at
FF; the detailed route, which reached 194 violations after four iterations
but has not yet been saved, and the GDS and whole sign-off run after it; the cell count
against the plan; the sign-off `rtl` check, which cannot pair 4,025
registers of wide data arrays by name; the open rows C1, C2, C4 and C5 of the review of the
changed plan in `doc/design_review.rst`; and everything that a whole sign-off
run judges after detailed routing, with the functional ECO.
