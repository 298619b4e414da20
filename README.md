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

![Placed layout: the macro row along the south edge in back-to-back pairs, the logic band above it](runs/place.png)

The block is **not signed off**. Its placed timing meets the plan, and the
first clock tree and global route are done, but the clock tree's insertion
delay is twice the plan's, hold at FF is not met, and no whole sign-off run
has finished.

## Targets and results

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput, both directions | 288 Gb/s | 288.0 Gb/s | bench run workload, 958df1e | met |
| Bench on the RTL | every run passes | 8 of 8 runs pass (12 items) | sign-off `bench`, 958df1e | met |
| Coverage of lines and branches | 90% | passes | sign-off `coverage`, 958df1e | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | 96.7% and 95%, 2 survivors argued in `signoff/pending` | sign-off `mutants` on the bench of this commit | met |
| Core clock at SS, placed, with scan, OCV and uncertainty | WNS better than -44 ps | -33.0 ps, TNS -0.38 ns | runs/07, 6fc3f84 | met |
| Core clock at SS after the clock tree | slack not negative | -70.3 ps, TNS -0.38 ns | runs/08, a868605 | open |
| Hold at FF | slack not negative | -60.4 ps after the clock tree | runs/08, a868605 | open |
| Clock insertion delay at SS | under 300 ps | 444 to 705 ps | runs/08, a868605 | open |
| SRAM clock lead at SS | 100 to 110 ps | 98.4 ps (46.7 ps at FF) | runs/08, a868605 | open, search widened in 6674b59 |
| Global route | no overflow | no overflow, 1,454,395 um | runs/08, d8d5a43 | met |
| Cell count | about 50,000 (plan) | 128,480 synthesized, 140,753 placed | runs/07 | over the plan, within the size bar |
| Utilization of the placeable area | 48% at start | 48% at floorplan, 57.5% placed, 63.3% after hold repair | runs/07, runs/08 | met at start |
| Outline | about 4.5:1, east-west | 462.0 x 106.1 um die (4.4:1) | runs/06 | met |
| Pins | client west, framer east, the rest north, none south | as specified | CI floorplan check | met |
| Scan | sixteen chains, one on `reg_clk` | 15 x 1,944 flops on `core_clk`, 99 on `reg_clk` | runs/07 | met, chains longer than the plan's 1,000 |
| SLVT share | at most 28% | 0.7% after the clock tree | runs/08 | met |
| Crossings and structure | every crossing listed | 9 of 9 and 7 of 7 items on the placed database | sign-off `crossings,structure`, d8d5a43 | met before routing |
| Constraints, taps, port budgets | no failing item | SIGNOFF PARTIAL, nothing failing | `make early` in CI, a868605 | met before routing |
| Detailed route, DRC, LVS, IR drop, power | sign-off | routing stopped in pass 3 with 7,030 violations | runs/08 | open |
| Functional ECO | signed off like the base | not started | | open |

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
(`global_route`, `route`), the timing ECO on the routed database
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
It takes hours; detailed routing alone runs over an hour and needs about
45 GB of memory with eight threads.

Other targets: `make synth`, `floorplan`, `pdn`, `place` (each stage is reused
when the content of its inputs is unchanged), `lint`, `model-test`,
`function`, `mutants`, `check-floorplan`, `early`. Builds go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `elgon_gfpm.sv` is the top |
| `tb/` | the self-checking bench, the scan shift and reset benches, and the simulation models of the SRAM and the clock gate |
| `model/` | the Python reference model and the generator of the bench's RX cases |
| `tests/cases/` | bench data written by `model/make_cases.py`, and bad inputs for the project's own checks |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | the Tcl flow library and the block's stage scripts |
| `scripts/` | the floorplan, layout, scan shift and reset checks |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

The list with figures is in `signoff/pending`. The main ones: the clock
tree's insertion delay (444 to 705 ps against 300), which also breaks the
800 ps bound on the reset inputs and causes most hold misses at FF; the SRAM
clock lead (98.4 ps against 100 to 110); the cell count against the plan;
the open rows C1 to C6 of the review of the changed plan in
`doc/design_review.rst`; and everything that a whole sign-off run judges
after detailed routing, with the functional ECO.
