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

![Routed layout of run 30's final on the fixed outline, macro row along the south edge](runs/route30.png)

The base revision is signed off (run 30); the functional ECO revision is
not. The current RTL keeps an RX frame with one
free FIFO word and passes the byte shifter on when a frame is dropped for
room, and the TX line packer writes each frame's payload header when it
builds the frame's core header, so every frame carries the payload type of
that moment and short frames leave at the line rate. The scan enable is
buffered as a tree at placement; it is timed in no mode, which is listed as
a miss, and its settle time is given to the tester. Run 26 routed this RTL
clean, a Vt ECO stage mended its one setup miss, and a slew ECO stage
buffered the long nets over the slew aim and delayed the SRAM clock branch
into its window. The slew ECO routes its changed nets with every other net
held as fixed wiring, then checks the router's rules on the laid database
and routes both nets of each marker between a routed net and another again,
in up to four rounds; in run 30 the rounds took such markers from 25 to 0.
On that final, `check-metal-gaps` finds no line-end gap under 40 nm on M4
to M7 over the whole die, and the whole sign-off run (run 30, `make
signoff`, 1 h 19 min) passed 27 checks, setup, hold, clocks, electrical,
DRC, LVS, IR drop and the gate-level runs among them, and found no routing
violation; it failed only on a pending row of the earlier final's
violations that no longer fail, which is removed. A second whole sign-off run
of that final, with the row removed, gave SIGNOFF PASS with 29 checks
passed (run 30). The views
and the project's checks pass, the SRAM clock lead among them (112.8 ps at
SS). The functional ECO revision is laid out on run 28's final only, before
the check rounds, and is not signed off.
Every miss is listed in `signoff/pending`.
There is no release yet.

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
| Netlist against the RTL, equivalence | every item passes | `rtl` and `equiv` pass on the final netlist of the current RTL in run 30's whole sign-off run | not run | runs/30 | met |
| Outline | die at most 54,200 um2, about 4.5:1 | 485.568 x 111.51 um, 54,146 um2 (4.35:1) | the same die | runs/21, 5467391 | met |
| Core clock at SS, placed | slack not negative, +25 ps aimed | +41.9 ps, TNS 0 (current RTL) | not laid out | runs/25 | met |
| Clock tree at SS | spread at most 60 ps, at most 400 ps, port registers within 30 ps of the mean, aim of 300 ps | 346.6 to 381.9 ps (35.3 ps), mean 357.8 ps, port registers 347.9 to 366.7 ps at the cts stage; FF spread 52.5 ps; routed, the sign-off's port skew reads 33.0 ps at SS; aim of 300 ps not reached | frozen | runs/25, runs/27 | met |
| SRAM clock lead | 100 to 130 ps at SS on the routed wires | 112.8 ps at SS and 78.6 ps at FF on the final from the slew ECO by `check-layout`, with one BUFx3 in front of the SRAM clock root (134.6 ps on run 26's route) | frozen | runs/30 | met |
| Core clock at SS after global route | slack not negative, +20 ps aimed | +23.1 ps, TNS 0, after the setup and hold repairs | not laid out | runs/26 | met |
| Hold after global route | slack not negative at FF and SS | +9.4 ps at FF after the hold repair at a 15 ps margin (5,962 more instances) | not laid out | runs/26 | met |
| Core clock, routed, sign-off | setup and hold met in both modes at SS, TT and FF | met in both modes at every corner on the final from the slew ECO: setup +3.3 ps, hold +4.3 ps (sign-off's worst over both modes and all corners) | +3.3 ps at SS and +4.4 ps at FF on the ECO layout's own extraction on run 28's final, not signed off | runs/30 | met for the base |
| Clock pin slew | at most 60 ps at TT | 44.0 ps at worst by the sign-off's clocks check | frozen | runs/30 | met |
| Global route | no overflow | no overflow, 1,534,504 um | not laid out | runs/26 | met |
| Utilization of the placeable area | 48% at start, at most 65% | 57.2% placed, 62.4% at global route (current RTL) | | runs/25, runs/26 | met |
| SLVT share | at most 28% | 3.2% at global route, 2.3% after the Vt ECO | | runs/26 | met |
| Static IR drop | at most 3% per rail | 1.35% on the worse rail (VDD) on the final from the slew ECO | not run | runs/30 | met |
| Detailed route, DRC, LVS | no violation | run 26's route ended with no violation of the router's checker (2 h 1 min at 47.6 GB, 14 threads, jemalloc; 1 h 42 min in run 29); on the final from the slew ECO with its check rounds the sign-off's routing check finds no violation, its drc passes (118 of 588 windows, and at seeds 1 to 4), lvs passes, and `check-metal-gaps` finds no line-end gap under 40 nm on M4 to M7 over the whole die | 37 nets routed with no router marker on run 28's final, before the check rounds; not signed off | runs/26, runs/30 | met for the base |
| Whole sign-off run, both modes | SIGNOFF PASS | SIGNOFF PASS on the final from the slew ECO with its check rounds (run 30, 1 h 13 min): 29 checks pass, setup +3.3 ps, hold +4.3 ps, routing, DRC, LVS, IR drop and gatesim among them; the run before it failed only on the removed row of run 28's routing violations | not run | runs/30 | met for the base |
| Hand-off views | GDS, netlist, Liberty, LEF, SPEF, SDC and pin order | every view written from the final from the slew ECO (15 min) and read back by `views-check` (1,215 port bits) | not built | `make views`, runs/30 | met for the base |
| CI | passes, aim of 20 minutes | passes in 28 min with 6 jobs on 11 of the 15 cores, alone, from a clean clone of 27f5748 with an empty HOME | | `.ci/run`, runs/30 | passes, over the aim |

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
in Icarus (`x-check`) with its bad cases, and the selftest of the line-end
gap check (`check-metal-gaps-selftest`) on its cases in `tests/cases/`. `.ci/run` installs the Debian
packages that CI uses and then runs `make ci`. `CI_JOBS` and
`CI_FUNCTION_JOBS` set the job counts. The function run sets CI's time: its
mutants check took 1,708 s with 3 jobs.

`make signoff` rebuilds everything from a clean checkout and signs it off:
synthesis, floorplan, power grid, placement (`place`), the clock tree
(`clock_tree`, then `cts`, which sets the SRAM lead, stops on a miss of the
tree's limits and orders the chains by clock leaf), the clock-pin check on
the global routes (`clock_slew`), global and detailed routing
(`global_route`, `route`), the fillers (`fill`), the Vt ECO that swaps the
cells of the last setup and slew misses to their SLVT twins without new
wires (`vt_eco`), the slew ECO that buffers the long nets over the slew
aim and delays the SRAM clock branch when its routed lead is over the
window (`slew_eco`), the final database, netlist and GDS (`final`), the whole
sign-off run in both modes, then the hand-off views (`views`, read back by
`views-check`), then the project's own checks: `check-layout`
(utilization, SLVT share and the SRAM clock lead), `check-metal-gaps`
(line-end gaps under 40 nm on M4 to M7 over the whole GDS), `scan-shift` (a pattern
through all sixteen chains of the final netlist in Verilator) and
`x-check`, each with a selftest on its bad cases. The parts run one after
another, since the sign-off run beside the views and the checks ran the
machine out of memory. Each stage is reused when the content of its inputs
is unchanged. On the current RTL the stages up to the Vt ECO took 3 h
42 min (run 29: the detailed route 1 h 42 min with 14 threads, peak
48.6 GB), the slew ECO with its four check rounds 56 min and the final
8 min, the sign-off run 1 h 19 min, the views 15 min and the project checks
14 min (run 30): about 6 h 34 min, over the six hours that the requirements
give it. Run it alone on the machine. The routed and signed figures above
come from `make signoff` with its default, `FINAL_FROM=slew_eco` (run 30).
Every routed figure of the flow
comes from the extracted wires, read back at each corner, and a stage saves
its database before it extracts, because the extractor drops the router's patches.

The other timing ECOs on a routed database are not part of the sign-off
build or of CI. Their scripts stay in `flow/elgon_gfpm/` and run only by name
(`make eco_repair`, `timing_eco`, `incremental_eco`, `closure_eco`) or
through `FINAL_FROM`. The slew ECO and the functional ECO's layout route
their changed nets in a session of their own with every other net held as
fixed wiring (`flow/lib/route_session.tcl`, run 28), since the router's
incremental mode ran out of the machine's memory on this die (runs 27 and
28). The held-wire timing ECO (`timing_eco`, with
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
| `scripts/` | the floorplan, layout, line-end gap, scan shift, reset and views checks, the pin order, the grid estimate and the ECO's gate planner |
| `signoff/` | the locked limits, the sign-off configurations and the open items |
| `doc/` | the specification, the interface, the integration notes with the pin order, and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the functional ECO's RTL and testbench patches and its directed FIFO bench |

## Open items

The list with figures is in `signoff/pending`. The main ones:

- The sign-off's drc check reads 118 of the die's 588 windows of 10 um in
  a run. `check-metal-gaps` measures line-end gaps on M4 to M7 over the
  whole die in `make signoff`'s project checks and stands in for those rules
  (a `tool:` row in `signoff/pending`); the deck's other rules rest on the
  windows that the sign-off's runs drew (run 30: the default draw and seeds
  1 to 4).
- Markers of the router's checker on one net alone, which the slew ECO's
  check rounds count and do not act on (13 on routed nets, 316 on held
  ones, in run 30); the sign-off's routing check finds no violation.
- The functional ECO revision's layout with the check rounds, its sign-off
  and its views: it is routed on run 28's final only, before the rounds.
- The scan enable, which no mode times. Its insertion delay at SS, 639.4 ps
  at run 25's cts stage, is the tester's settle time.
- The gate tree's upper buffer inputs, up to 239.7 ps at TT on estimates
  with the gate copies of 64 registers, not yet read on routed wires.
- The run time of `make signoff`, which must stay under six hours.
