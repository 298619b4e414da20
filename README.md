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

![Routed layout of run 24 on the fixed outline, macro row along the south edge](runs/route24.png)

Neither revision is signed off. The RTL was repaired after the last layout
(run 24): the RX extractor now keeps a frame with one free FIFO word and
passes its byte shifter on when a frame is dropped for room, and the TX line
packer writes each frame's payload header when it builds the frame's core
header, so every frame carries the payload type of that moment and short
frames leave at the line rate. The scan enable is buffered as a tree at
placement. It is timed in no mode, which is listed as a miss, and its
settle time is given to the tester. Three new bench runs (`rx_keep`, `tx_type`,
`tx_rate`) fail on the RTL before these repairs and pass on it now, and the
function checks pass. Run 25 took the current RTL through synthesis
(139,545 cells), placement, the clock stage, whose gate copies are now of at
most 64 registers, and global routing (no overflow, setup +20.4 ps at SS),
and run 26 routed it clean and mended its one setup miss by a Vt ECO stage
(runs/26_route.rst); no whole sign-off run of that layout has run yet, so the
signed figures below are run 24's, on the earlier RTL, whose whole sign-off run gave SIGNOFF FAIL with 24 checks
passed. Every miss is listed in `signoff/pending`. There is no release yet.

## Targets and results

The base revision is the frozen RTL; the ECO revision adds the RX read hold
of the functional ECO. Figures name the run record under `runs/` and the
commit.

| Target | Specification | Base revision | ECO revision | Run, commit | Status |
|---|---|---|---|---|---|
| Throughput, both directions | 288 Gb/s | 288.0 Gb/s | not measured | bench workload, 37db1fd | met for the base |
| Bench on the RTL | every run passes | 11 of 11 runs (15 items), `rx_keep`, `tx_type` and `tx_rate` among them, each failing on the RTL before its mend | all 12 runs of the ECO's bench, eco_hold among them, pass on the patched current RTL (`signoff --only lock,design,bench` on the ECO configuration at 1d7f302) | sign-off `bench`, 37db1fd; runs/25 | met |
| Coverage of lines and branches | 90% | 99.9% and 99.8% | not run | sign-off `coverage`, 37db1fd | met for the base |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; two survivors listed in `signoff/pending` | not run | sign-off `mutants`, 37db1fd | met for the base |
| Synthesis | repeats exactly | 139,545 cells, 18,389.19 um2 for the current RTL (run 25); the earlier RTL's 137,607 cells repeated in four folders | not run on this level | runs/18, runs/25 | met for the earlier RTL, not yet repeated for the current one |
| Netlist against the RTL, equivalence | every item passes | `rtl` and `equiv` pass on run 21's clock tree database, gate copies included | not run | runs/21 | met before routing |
| Outline | die at most 54,200 um2, about 4.5:1 | 485.568 x 111.51 um, 54,146 um2 (4.35:1) | the same die | runs/21, 5467391 | met |
| Core clock at SS, placed | slack not negative, +25 ps aimed | +33.1 ps, TNS 0 | not laid out | runs/21 | met |
| Clock tree at SS | spread at most 60 ps, at most 400 ps, port registers within 30 ps of the mean, aim of 300 ps | 331.4 to 361.3 ps (29.9 ps), mean 344.9 ps, port registers 333.7 to 355.4 ps; FF spread 37.8 ps; aim of 300 ps not reached | frozen | runs/24, dfa96d8 | met at the tree stage |
| SRAM clock lead | 100 to 130 ps at SS on the routed wires | 112.7 ps at SS and 77.9 ps at FF on run 24's routed wires by `check-layout` (118.3 ps at its tree stage); run 22 had 95.8 ps | frozen | runs/24 | met |
| Core clock at SS after global route | slack not negative, +20 ps aimed | +20.7 ps, TNS 0, after the setup and hold repairs | not laid out | runs/24 | met |
| Hold after global route | slack not negative at FF and SS | +10.8 ps at FF after 4,453 hold buffers at a 15 ps margin (3,033 more at the cts stage) | not laid out | runs/24, 9a0d88b | met |
| Core clock, routed, sign-off | setup and hold met in both modes at SS, TT and FF | met in both modes at every corner on run 24's plain route: setup +14.6 ps at SS, hold +0.1 ps at FF, +9.2 ps at TT and +23.1 ps at SS (run 22: hold -12.3 ps at FF) | not laid out | runs/24 | met |
| Clock pin slew | at most 60 ps at TT | every clock pin within the limit by the sign-off's clocks check on run 24's plain route (worst 55.6 ps at TT on the flow's extraction), against 165 over it in run 22 | frozen | runs/24 | met |
| Global route | no overflow | no overflow, 1,492,145 um | not laid out | runs/24 | met |
| Utilization of the placeable area | 48% at start, at most 65% | 48.0% synthesized, 56.0% placed, 58.2% after the tree, 59.1% at global route | | runs/21, runs/24 | met |
| SLVT share | at most 28% | 2.0% at global route | | runs/24 | met |
| Static IR drop | at most 3% per rail | 1.24% on VDD and 0.85% on VSS, signed on run 22's plain route and passed again on run 24's (estimated 1.43% and 0.98% on run 16's layout) | not run | runs/22, runs/24 | met |
| Detailed route, DRC, LVS | no violation | run 24's route ended with no violation of the router's checker and no antenna violation, in 2 h 17 min for the stage at 46.7 GB (14 threads, jemalloc); the sign-off's routing, drc and lvs checks pass on it | not run | runs/24 | met |
| Whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL on run 24's plain route in about 2 h: 24 checks pass (setup, hold, clock slew, routing, DRC, LVS, IR drop among them); gatesim fails on one run, electrical is open on 4 slew pins and 3 port buffers, and slack and clocks fail only on their removed open items | not run | runs/24 | open |
| Hand-off views | GDS, netlist, Liberty, LEF, SPEF, SDC and pin order | every view written from run 24's final database and read back by `views-check` (1,215 port bits) | not built, since no ECO layout is routed | `make views`, runs/24 | met for the base |
| CI | passes, aim of 20 minutes | passes in 31 min on 7 of the 15 cores beside the last iterations of a route, from a clean clone of dcdd179 with an empty HOME | | `.ci/run` | passes, over the aim |

## Building and testing

You need the machine's EDA tools on `PATH`: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3,
jemalloc (the Debian package `libjemalloc2`, which the detailed routes
preload), and the sign-off command **`signoff`**, which is the project's sign-off and
judges everything the flow builds. The ASAP7 platform is read where it lies,
under `$FLOW_HOME/platforms/asap7`.

The test command is:

    make ci

It runs two strands side by side. One is the function run, `signoff run
signoff/elgon_gfpm.toml --only lock,design,bench,coverage,mutants`. The other
is the flow through global placement (synthesis, floorplan, power grid and
`global_place`, which places for wirelength, stitches the scan chains and
legalizes), on whose database `check-floorplan` holds the design to the
floorplan and scan targets (and shows that it fails on each bad case in
`tests/cases/`) and `signoff run --early` judges the constraints and taps.
Beside them run the lint, the model's own tests, the check that the committed
bench data equal what the model writes, and the four-state reset simulation
in Icarus (`x-check`) with its bad cases. `.ci/run` installs the Debian
packages that CI uses and then runs `make ci`. `CI_JOBS` and
`CI_FUNCTION_JOBS` set the job counts. The function run sets CI's time: its
mutants check took 1,708 s with 3 jobs.

`make signoff` rebuilds everything from a clean checkout and signs it off:
synthesis, floorplan, power grid, placement (`place`), the clock tree
(`clock_tree`, then `cts`, which sets the SRAM lead, stops on a miss of the
tree's limits and orders the chains by clock leaf), the clock-pin check on
the global routes (`clock_slew`), global and detailed routing
(`global_route`, `route`), the fillers (`fill`), the final database, netlist
and GDS from the filled route (`final`), the hand-off views (`views`, read
back by `views-check`), the whole sign-off run in both modes, and the
project's own checks beside it: `check-layout` (utilization, SLVT share and
the SRAM clock lead), `scan-shift` (a pattern through all sixteen chains of
the final netlist in Verilator) and `x-check`, each with a selftest on its
bad cases. Each stage is reused when the content of its inputs is
unchanged. It takes longer than one session today. In run 24 the stages
from the tree to the final database took 3 h 14 min for `global_route` and
`route` together (68 and 137 min, with 14 threads), the detailed route
peaked at 46.7 GB, and run 22's whole sign-off run took 2 h 5 min, so run it
alone on the machine. Every routed figure of the flow comes from the
extracted wires, read back at each corner, and a stage saves its database
before it extracts, because the extractor drops the router's patches.

The timing ECOs on a routed database are not part of the sign-off build or
of CI. Their scripts stay in `flow/elgon_gfpm/` and run only by name
(`make eco_repair`, `timing_eco`, `incremental_eco`, `closure_eco`) or
through `FINAL_FROM`. The held-wire timing ECO (`timing_eco`, with
`check-eco-wires`) last ran at 7193d03 (runs/16), the router's incremental
route (`incremental_eco`) at d7ce14d (runs/23), and the closure ECO at
7193d03 (runs/16).

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `global_place`,
`lint`, `model-test`, `cases`, `bench-selftest`, `function`, `mutants`,
`check-floorplan`, `early` and `ir-estimate` (the grid's static drop by
OpenROAD's solver, run 19). Builds go to `build/`. The functional ECO's RTL and bench
changes are patches in `eco/`: `make eco-rtl`, `eco-hold` (which must fail
with `ECO_HOLD_RTL=rtl`), `eco-synth`, `eco-plan`, `eco-layout` and
`eco-signoff` build, check, lay out and sign off the ECO revision, and `make
views BUILD_DIR=build/elgon_gfpm_eco` writes its views. The integration notes
are `doc/integration.rst`, with the pin order in `doc/pin_order.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `elgon_gfpm.sv` is the top |
| `tb/` | the self-checking bench, the scan shift and reset benches, and the simulation models of the SRAM and the clock gate |
| `model/` | the Python reference model and the generator of the bench's RX cases |
| `tests/cases/` | bench data written by `model/make_cases.py`, and bad inputs for the project's own checks |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | the Tcl flow library and the block's stage scripts |
| `scripts/` | the floorplan, layout, scan shift, reset and views checks, the pin order, the grid estimate and the ECO's gate planner |
| `signoff/` | the locked limits, the sign-off configurations and the open items |
| `doc/` | the specification, the interface, the integration notes with the pin order, and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the functional ECO's RTL and testbench patches and its directed FIFO bench |

## Open items

The list with figures is in `signoff/pending`. The main ones:

- The layout of the current RTL. Every routed and signed figure above is
  run 24's, on the RTL before the RX and TX repairs, so both revisions must
  be laid out and signed off again.
- The scan enable, which no mode times. Its insertion delay at SS, 639.4 ps
  at run 25's cts stage, is the tester's settle time.
- The gate-level run registers with seed 2, which failed on run 24's final
  netlist. Its likely cause, the extractor's three word credits, is mended,
  but no final netlist of the mended RTL exists yet.
- The gate tree's upper buffer inputs, up to 239.7 ps at TT on estimates
  with the gate copies of 64 registers.
- Run 24's 4 data pins over 320 ps at SS and 3 inputs without a port
  buffer. The global route stage now mends both, but no route carries that
  yet.
- The run time of `make signoff`, which must fall under six hours: the
  stages from synthesis to the final database took about 5 h in run 24 and
  the sign-off run 2 h 5 min in run 22.
- The functional ECO's layout on the current level, its sign-off and its
  views.
