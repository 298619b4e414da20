24 Clock slew at the tree stage and on the global routes
========================================================

This run rebuilt the level from run 22's placement (the frozen synthesis,
whose stages up to placement were reused unchanged by their stamps) with a
clock tree that meets the clock-pin slew limit before detailed routing, and
took it through the detailed route with jemalloc and 14 threads.

Cause
-----

Run 22's whole sign-off run failed on 165 clock pins over 60 ps at TT (worst
119.5 ps), and its timing ECO's route of the clock and hold edits did not
end (run 23). The slow pins had three causes, read on run 22's databases:

- The copies of the small clock gates were made after the tree builder, so
  they hung on the nets that the builder had made for the original gates,
  which then ran over up to 268 um (``net17293``, 202 ps on the global
  routes).
- Leaves of 40 registers within the builder's 70 um read 50 to 81 ps at TT
  on the routed wires.
- Placement estimates cannot find the second kind. A session of its own on
  run 22's cts database read every clock net at TT with clock wires
  estimated on M5, M3 and M2, and compared them with the routed wires of the
  sign-off's extraction. The long nets moved with the wire layer (``net17293``
  196.8, 321.8 and 441.4 ps against 208.3 ps routed), but the leaves below
  the gates read the same on every layer, 25 to 49 ps, against 50 to 81 ps
  routed. The gearbox's slot 5 leaf, 40 registers within 27 um, read
  25.6 ps estimated and 77.6 ps routed.

Changes
-------

- dfa96d8: the small gates are copied (12 registers a copy) before the tree
  builder, which clusters 30 registers within 50 um instead of 40 within
  70. A slew step before the leaf balancing mends each net with a clock pin
  over 45 ps at TT on estimates with clock wires on M4 (a copy of the
  buffer, a level of ``BUFx8`` buffers, or a larger gate, by the rule of
  the timing ECO, now shared in ``flow/lib/clock.tcl``). The clock stage
  stops on a clock pin over 60 ps at TT. The SRAM lead is aimed at 115 ps,
  the middle of its window.
- The plan's change had its review before this run (design review, rows L1
  to L13). Its answers are in the review's table.
- 9a0d88b: a ``clock_slew`` stage after ``cts`` routes globally, reads every
  clock pin at TT and mends the nets over 54 ps by the same rule. The
  global route stage starts from it, and repairs hold to 15 ps instead of
  10 ps.

Trials
------

Each trial ran in a build folder of its own from run 22's placement, with 8
threads (6 for the second).

.. list-table:: Clock tree at the cts stage, on placement estimates
   :header-rows: 1

   * - Figure
     - Run 22
     - Trial 1 (taken)
     - Trial 2
   * - Clusters, tree-stage aim
     - 40 within 70 um, none
     - 30 within 50 um, 45 ps
     - 30 within 35 um, 36 ps
   * - Slew step
     - none
     - 10 nets given a level (41 buffers), 6 gates enlarged
     - 12 nets given a level (49 buffers), 38 gates enlarged
   * - Leaf balancing
     - 1,510 delay cells
     - 1,524
     - 1,518
   * - Registers at SS
     - 344.3 to 394.1 ps (49.8), mean 356.5
     - 331.4 to 361.3 ps (29.9), mean 344.9
     - 329.8 to 364.7 ps (35.0), mean 344.3
   * - Registers at FF
     - spread 55.6 ps
     - 214.8 to 252.6 ps (37.8), mean 233.6
     - 214.3 to 255.9 ps (41.6), mean 233.2
   * - SRAM lead at SS and FF
     - 102.9 and 80.0 ps
     - 118.3 and 81.1 ps
     - 117.7 and 81.0 ps
   * - Hold buffers
     - 4,059
     - 3,033
     - 2,552
   * - Setup at SS
     - -5.1 ps
     - +3.9 ps
     - -11.1 ps

Trial 1's tree was taken. Its clock_tree stage ran in 909 s and its cts
stage in 867 s. The slew step's first round found 159 of 30,048 clock pins
over 45 ps at TT, worst 172.0 ps (the gate tree's leaf nets), and its second
round none (worst 44.2 ps). After the balancing, no clock pin was over
60 ps on estimates; 19 buffer inputs were, up to 159.2 ps at the SRAM
branch's two FIFO buffers and 140.2 ps at the gate tree's leaf buffers,
which the sign-off does not limit. The databases of trial 1's two stages
were put in the build folder, and make wrote their stamps from the same
files without running them again.

The first version of the step also judged buffer inputs against the aim. It
gave levels below 32 nets of the builder's trunk, and its second round stacked
levels below the first, since a level leaves the long wire at its buffers'
inputs (design review, row L4). It was stopped, and the step now judges
clock pins only.

Global-route adjustments of 0.6 on M2 and 0.4 on M3, against 0.5 on M2
alone, moved 24% of the M2 demand and 11% of the M3 demand to M4 to M7 for
2% more wire (1,521,601 against 1,491,607 um) and read -75.7 ps of setup at
SS on the global routes against -11.5 ps. They were not taken.

The clock-slew mend inside the global route stage failed twice: the global
router's incremental mode crashed in ``detailed_placement`` on the new nets
(signal 11 in ``grt::GlobalRouter::addDirtyNet``), and after a second full
global route ``repair_design`` stopped with EST-0104 (inconsistent
parasitics state). The mend therefore has a stage of its own.

Clock slew and global route
---------------------------

``make global_route`` ran the two stages from trial 1's cts database with
14 threads (``FLOW_THREADS=14``). The clock_slew stage took 478 s::

    global route: worst setup slack at SS -11.5 ps, TNS -88.6 ps, 153864 instances
    clock slew: 13 of 30048 clock pins over 54 ps at TT on the global routes, worst 57.9 ps
    clock slew: 2 clock nets split by copies, 1 given a level, 5 new buffers, 0 gates enlarged

The global route stage took 4,108 s (68 min), most of it in the hold repair
of 4,818 endpoints to the new 15 ps margin::

    global route: worst setup slack at SS -41.7 ps, TNS -580.0 ps, 153869 instances
    repair_timing: worst setup slack at SS 20.3 ps, TNS 0.0 ps, 153873 instances
    [INFO RSZ-0032] Inserted 4453 hold buffers.
    repair_timing hold: worst setup slack at SS 20.7 ps, TNS 0.0 ps, 158326 instances
    global route: worst hold slack at FF 10.8 ps

A session of its own read the saved database's global routes with the TT
views: no clock pin was over 60 ps (worst 54.4 ps), against 227 on run 22's
global routes (worst 201.8 ps). Of the 3,047 buffer inputs of the tree, 36
were over 60 ps, up to 179.9 ps at ``sram_clock_fifo1/A`` (the SRAM branch's
root net, 220 um long) and 174.9 ps at the inputs of the level below the
gate tree's net ``net17292``.

.. list-table:: Global route stage, run 22 against run 24
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - Setup at SS before repair, on the global routes
     - -16.8 ps, TNS -253.5 ps
     - -41.7 ps, TNS -580.0 ps
   * - Setup at SS after the repairs
     - +20.9 ps
     - +20.7 ps
   * - Hold at FF after the repairs
     - -4.2 ps, 1,864 hold buffers at a 10 ps margin
     - +10.8 ps, 4,453 hold buffers at a 15 ps margin
   * - Hold buffers at the cts stage
     - 4,059
     - 3,033
   * - Clock pins over 60 ps at TT, global routes
     - 227, worst 201.8 ps
     - none, worst 54.4 ps
   * - Instances, utilization, SLVT
     - 157,040, 58.7%, 1.8%
     - 158,326, 59.1%, 2.0%
   * - Overflow, wire
     - none, 1,489,077 um
     - none, 1,492,145 um

The level thus met the entry bar for a detailed route: no overflow, hold met
at FF on the global routes, and +20.7 ps of setup at SS.

Detailed route
--------------

``make route`` ran alone on the machine with 14 threads and jemalloc
preloaded with a background thread (469c9f2). The stage took 8,214 s
(2 h 17 min), of which the detailed route took 2 h 6 min 33 s. It ended
with no violation of the router's checker and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 26:27:16, elapsed time = 02:06:33, memory = 6789.70 (MB), peak = 46651.19 (MB)
    [INFO ANT-0002] Found 0 net violations.

.. list-table:: Detailed route, run 22 (8 threads, glibc) against run 24 (14 threads, jemalloc)
   :header-rows: 1

   * - Step
     - Run 22 time, violations after
     - Run 24 time, violations after
   * - Pin access
     - 18 min 25 s
     - 7 min 4 s
   * - Iteration 0
     - 58 min 46 s, 52,984
     - 29 min 13 s, 53,419
   * - Iteration 1
     - 1 h 15 min 47 s, 9,826
     - 39 min 22 s, 9,740
   * - Iteration 2
     - 53 min 52 s, 7,849
     - 31 min 37 s, 7,565
   * - Iteration 3
     - 32 min 37 s, 307
     - 21 min 17 s, 223
   * - Iterations 4 and later
     - 3 min 54 s and after, 11 then 0
     - 4 min 56 s in all, 6, 2, 2, then 0
   * - Peak memory
     - 47.7 GB, up to 8.4 GB in swap
     - 46.7 GB, no swap
   * - Stage
     - 4 h 8 min
     - 2 h 17 min

The memory rose to 35 to 46 GB within each batch of workers and fell to 5
to 8 GB at its end, as the allocator trial of run 23 foretold. At the peak
about 1 GB of the machine's memory stayed free, so nothing else may run
beside a route at 14 threads. The first iteration's violations are as many
as run 22's, two thirds of them on M2 (17,184 end-of-line keep-outs), so
the time came from the threads and the allocator, not from fewer markers.

Fill and final
--------------

``make fill`` took 431 s and ``make final FINAL_FROM=fill`` 707 s. On the
final database's extraction, read back at each corner, the flow's own
timing in the func mode reads::

    worst setup slack at SS 14.6 ps, TNS 0.0 ps
    worst hold slack at FF 0.1 ps, TNS 0.0 ps

A session of its own read the final database with the final extraction and
the TT views (the extraction that gave the sign-off's own slews in run 23):
no clock pin of the 30,048 is over 60 ps at TT, worst 55.6 ps, against 165
over the limit and 119.5 ps on run 22's routed wires. 34 of the 3,047
buffer inputs of the tree are over 60 ps, up to 172.6 ps at the level below
the gate tree's net ``net17292`` and 171.7 ps at ``sram_clock_fifo1/A``.

The worst hold endpoints at FF are the RX frame queue's entries
(``u_rx_fifo.u_queue.entries[246][2]/D`` at +0.11 ps, then +0.43, +0.73 and
+1.02 ps), behind the queue's shift gate. Routing thus took 10.7 ps of the
hold margin that the global route stage left (+10.8 ps at FF), against
8.1 ps in run 22.

Stage times
-----------

.. list-table:: Stages of the base revision, this run's or the last run of each
   :header-rows: 1

   * - Stage
     - Time
     - Threads, source
   * - synth, floorplan, pdn
     - about 9 min
     - CI clone of 83da2c0 (352, 21 and 142 s)
   * - place
     - about 29 min
     - run 21 (4 threads)
   * - clock_tree
     - 909 s
     - 8, run 24
   * - cts
     - 867 s
     - 8, run 24
   * - clock_slew
     - 478 s
     - 14, run 24
   * - global_route
     - 4,108 s
     - 14, run 24
   * - route
     - 8,214 s
     - 14 and jemalloc, run 24
   * - fill
     - 431 s
     - run 24
   * - final
     - 707 s
     - run 24
   * - whole sign-off run
     - 2 h 5 min
     - run 22 (8 jobs)

The stages take about 5 h, and with the sign-off run the base revision
alone needs about 7 h, over the six hours that one session allows.

Project checks
--------------

The project's checks ran beside the sign-off run. ``scan-shift`` stopped on
the final netlist with ``no simulation model for ICGx3_ASAP7_75t_L``: the
slew step had enlarged six gates, and the check modelled only the ``ICGx2``
of the synthesis. Its selftest failed for the same reason. With models of
the larger gates (51151f6), ``make scan-shift`` passes on the same netlist::

    PASS scan-shift: 16 chains shift with their length and inversion (534 s)

``x-check`` and its selftest pass with the models added.

Mends for the next rebuild
--------------------------

56e5593 gives the global route stage a buffer at each input port that
meets logic directly and a slew repair to 10% under the limit. Run alone on
this run's clock_slew database, the port step buffered ``core_rst_n``,
``reg_rst_n``, ``framer_rx_valid[0]`` and ``[1]`` and ``scan_en``. Neither
mend has been through a global route, and this run's databases do not
carry them.

Sign-off
--------

``make signoff FINAL_FROM=fill SIGNOFF_ARGS=--record`` ran from 16:59 to
about 19:00 (the routing check ended last, at 7,218 s), beside the views and
the project checks::

    SIGNOFF FAIL elgon_gfpm (not signed off): 24 passed; failed: gatesim, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing``, ``ir`` (static, 2 of 2 items) and ``placement`` pass as well.
The record check wrote this run's 14 figures to ``runs/signoff.csv``.

- ``slack``: setup and hold met in both modes at SS, TT and FF. Setup is
  +14.6 ps at SS in the func mode (+518.5 ps in the shift mode). The worst
  hold slack is +0.1 ps at FF, +9.2 ps at TT and +23.1 ps at SS. The check
  failed on one item only, the open item for hold that this run no longer
  needs (``nothing fails under the pending row elgon_gfpm:slack:hold/*:
  remove the row``); the row is removed.
- ``electrical``: 4 pins over 320 ps at SS (``place4912/A`` at 360.6 ps),
  and ``core_rst_n``, ``framer_rx_valid[1]`` and ``reg_rst_n`` with no port
  buffer. Both stay open, and 56e5593 mends them in the flow.
- ``gatesim``: 15 of 16 items pass. The run registers with seed 2 fails on
  the final netlist::

      BENCH FAIL [registers] cycle 3254, 2892.806 ns: RX frame 25 of 165 bytes was not delivered, although the backlog had room (judged in line beat 638 at cycle 3203, client bytes from line byte 20447, backlog 1 words held, 4 free after the drain, 2 written in the beat; ...)

  It passes on the synthesized netlist and on the RTL. The random start
  state of the unreset registers differs between the netlists and moves the
  traffic (98 frames delivered against 99), and the bench judges only the
  backlog. ``rx_extract`` keeps a new frame only with at least three FIFO
  word credits, where the specification asks for one free word, so this is
  likely the first run that separates the two rules (open item
  ``backlog_free_words``). It is listed as a miss and not yet traced.
- ``clocks``: every clock pin within the 60 ps limit at TT, and the port
  registers within their match. The check failed on one item only, the
  open item for clock slew that this run no longer needs (``nothing fails
  under the pending row elgon_gfpm:clocks:slew/*``); the row is removed.
- ``equiv``, ``rtl``, ``bench``, ``coverage``, ``mutants``, ``crossings``,
  ``lvs``, ``drc``, ``grid``, ``power``, ``macros``, ``parasitics``,
  ``corners``, ``sdc``, ``constrained`` and ``exceptions`` pass.

The project checks beside it: ``check-layout`` passes (utilization 59.1%,
SLVT 2.0%, and the SRAM lead at 112.7 ps at SS and 77.9 ps at FF on the
routed wires, within the window of 100 to 130 ps), as do ``x-check`` and
the selftests of both. ``views-check`` passes on the views written from
the final database. ``scan-shift`` and its selftest failed for want of the
larger gates' models, as above, and pass with them.

What is open
------------

- The gate-level failure of the run registers with seed 2.
- The port buffers and the 4 slew pins, mended in the flow but not routed.
- The SRAM lead has not been read on this run's routed wires, and the
  clock-pin slew only by the flow's extraction.
- The flow's hold at FF is +0.1 ps; TT hold, which run 22 missed by 2.6 ps,
  is not repaired by the flow and waits for the sign-off.
