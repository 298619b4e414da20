22 Detailed route of the rebuilt level
======================================

This run took run 21's level (the synthesis that repeats, the fixed outline,
the denser grid and the clock tree built through the gates) from its clock
tree database through the global route stage again, with the setup repair
that reaches every violating endpoint (20dbc1e), and then through the
detailed route. The stages before global route were reused unchanged (their
stamps matched the content of their inputs).

Global route
------------

``make global_route`` ran in 2,746 s (45 min 46 s) with 8 threads::

    global route: worst setup slack at SS -16.8 ps, TNS -253.5 ps, 154563 instances
    repair_design: worst setup slack at SS -16.8 ps, TNS -253.5 ps, 154569 instances
    repair_timing: worst setup slack at SS 21.6 ps, TNS 0.0 ps, 154573 instances
    repair_timing hold: worst setup slack at SS 20.9 ps, TNS 0.0 ps, 157040 instances
    global route: worst hold slack at FF -4.2 ps

.. list-table:: Global route stage, run 21 against run 22
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Setup at SS after repair, on the global routes
     - -8.6 ps, TNS -35.6 ps
     - +20.9 ps, TNS 0 (after the hold repair)
   * - Setup repair
     - 5% of endpoints, three passes: 183 Vt swaps
     - every violating endpoint, ten passes: 12 Vt swaps, 7 cells sized
       up, 2 buffers removed and 6 added
   * - Hold at FF
     - -4.3 ps after 2,468 hold buffers
     - -4.2 ps after 1,864 hold buffers (2,422 endpoints found)
   * - Instances, utilization, SLVT
     - 157,042, 58.7%, 1.9%
     - 157,040, 58.7%, 1.8% (2,716 of 153,318 cells)
   * - Overflow
     - none
     - none; 1,489,077 um before repair

The stage's own last report, on placement estimates, reads +11.9 ps at SS.
The entry bar for a detailed route asks for hold met at both corners on the
global routes. The remaining misses were read in a session of their own on
the saved database, on its global routes: the ten worst at FF, -4.2 to
-1.7 ps, all capture in the RX FIFO's column 2 holding registers
(``u_rx_fifo.u_banks.g_column[2].g_half[*].hold_data``), from
``u_rx_fifo.bus_data[1]`` through a placement buffer and an inverter, with
646 ps of setup slack at SS. The hold repair's own log named
``u_tx_fifo.u_banks.g_column[2].read_data[39]/SI`` as its worst endpoint to
the end, and run 21's record took that name from the same log; on the saved
database that pin keeps +18.0 ps behind four hold buffers. The detailed route
was started with these misses, because they are a few picoseconds on paths
with hundreds of picoseconds of setup room, which the timing ECO's delay
cells mend on the routed wires.

Why the gated leaves miss hold at FF
------------------------------------

The capture clock of those holding registers is 311.9 ps at FF against
240.3 ps at the launching register, but 383.7 ps against 408.8 ps at SS. The
gate copy above them (``...g_half[0].u_hold_gate.u_icg_clone1``) hangs on
``net17293``, a net of the gate tree that runs from ``wire17294`` at x = 294
um to sinks from x = 167 to 435 um: 27 sinks, 58 fF of wire, and input
slews of 64 to 242 ps at SS. Its far half is a wire delay of about 80 ps,
the same at SS and FF, so the leaf balancing, which works at SS, leaves the
leaves below it about 70 ps late at FF, where the registers' own tree is
about 40% faster.

Clock slew on this level
------------------------

The same net puts a slow edge on clock pins. Read at TT on the global
routes of the saved database (a session of its own with the TT views), 227
of 30,064 clock pins of registers, gates and macros are over the
specification's 60 ps: the five encapsulator payload gates on ``net17293``
at 197 to 202 ps, the two FIFO read gates at 135 and 148 ps, and register
leaves of up to 40 registers in the TX FIFO and the encapsulator at 120 to
127 ps. On placement estimates with clock wires on M5, run 21's clock tree
database already had 5 pins at about 200 ps and 31 over 120 ps at SS. Review
row T1 judged the tree only at the trial tree's placement; the built tree
was never held to a slew limit at any stage.

The cause is in the tree's order of steps. A session of its own replayed
the clock stage on run 21's placed database and read the gate tree's leaf
nets: right after the tree builder, its four leaves for the gates carried 2
to 10 gates each over 57 to 152 um; after the copies of the small gates,
12 to 27 over 150 to 267 um. The builder clusters the gates
that exist when it runs; the copies of the small gates (12 registers each)
and the leaf balancing's delay cells come after it and hang on the nets
above the original gates, wherever their registers lie, and the tree
builder's wire buffers only cut those nets into a chain along the die.

Two mends were tried:

- At the tree stage, in a trial outside the repository on run 21's placed
  database: each clock net with a pin over 45 ps at SS was halved into two
  buffered halves, round by round (96 buffers, 59 larger gates). It ended
  the slew, but the leaves then spread from 278 to 600 ps before balancing,
  far past the 400 ps bound, and the trial was stopped. The tree has to be
  built with the copies in place instead, which changes the clock stage and
  needs the plan's review; it is the next run's work.
- In the timing ECO on the routed wires (7329868): each net of the clock
  network with a clock pin over 50 ps at SS keeps the group of sinks beside
  its buffer, and every other group within 30 um gets a copy of the buffer
  at its centre, fed from the buffer's input; a net under a gate gets a
  larger gate. On this run's global-route database the step took 1,543
  pins over 50 ps at SS to 10, on placement estimates, with 119 copies and
  48 larger gates.

Detailed route
--------------

``make route`` ran with 8 threads beside short timing sessions and two
router trials of 6 threads (below), stopped before its first iteration's
end. It ended clean: no violation of the router's checker and no antenna
violation, in 14,905 s for the stage (4 h 8 min), of which the detailed
route took 3 h 45 min. Its memory reached 47.7 GB, over the machine's
47.2 GB, and up to 8.4 GB went to swap from the second iteration on, which
is where this route fell behind run 17's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Memory at its end
     - Violations
     - Run 17
   * - Pin access
     - 18 min 25 s
     - 2.4 GB
     -
     - 18 min 29 s
   * - Iteration 0
     - 58 min 46 s
     - 43.4 GB (peak 44.7 GB)
     - 52,984
     - 52 min 46 s, 48,349
   * - Iteration 1
     - 1 h 15 min 47 s
     - 45.4 GB (peak 47.7 GB)
     - 9,826
     - 58 min 8 s, 8,045
   * - Iteration 2
     - 53 min 52 s
     - 45.1 GB
     - 7,849
     - 39 min 20 s, 6,365
   * - Iteration 3
     - 32 min 37 s
     - 41.3 GB
     - 307
     - 18 min 51 s, 236
   * - Iterations 4 and 5
     - 3 min 54 s
     - 39.0 GB
     - 11, then 0
     -

Router memory
-------------

The router's memory grows with the share of the die that its first
iteration has routed (17 GB at 10%, 43 GB at the end, with 8 threads), and
stays there in the later iterations. Two sessions of their own on run 21's
global-route database, with 6 threads beside this run's route, tested
whether the allocator is the cause:

- ``MALLOC_ARENA_MAX=2``: pin access slowed about fivefold (50,000 of about
  89,000 groups in 50 minutes), so it was stopped there.
- jemalloc preloaded (the Debian package on this machine): pin access took
  15 min 13 s and 1 h 30 min of processor time, against this run's
  2 h 25 min with glibc's allocator, and the session held 2.7 GB before the
  first iteration against 4.6 GB. In the first iteration it grew about
  0.30 GB a minute a thread, against 0.36 with glibc's allocator here, so
  the growth is the router's own data, not the allocator's waste. The trial
  was stopped four minutes into that iteration.

Of the 8,045 violations that run 17's route left after its second
iteration (its report of that iteration, still in the build folder), 3,384
are end-of-line keep-out and 707 end-of-line spacing on M2, 734 metal
spacing on M3 and 838 involve a supply net. They are spread over the whole
die in 40 um bins (258 to 1,479 a bin), not gathered at the macros or in
their channels.

Routed timing and the timing ECO's first part
---------------------------------------------

``make fill`` took 7 min, and ``make final FINAL_FROM=fill`` 12 min 40 s,
which gives the plain route, without a timing ECO, to the sign-off. On the
extracted wires the final stage reads::

    worst setup slack at SS 14.4 ps, TNS 0.0 ps
    worst hold slack at FF -12.3 ps, TNS -1283.2 ps

Routing cost 6.5 ps of setup against the global routes, within the 6 to
19 ps of earlier runs. The SRAM branch leads its writers by 95.8 ps at SS
and 77.7 ps at FF on the routed wires, under the window of 100 to 130 ps:
it fell by 7.1 ps from the tree stage, where earlier runs grew by 5 to
40 ps. The timing ECO could not trim it, because a lead short of the window
needs a faster branch and the tree stage left no delay buffer at its root.

``make eco_repair`` (9 min, 4 threads) ran on the fill stage's extraction.
Its clock step found 1,067 clock pins over 50 ps at SS and split 48 nets
with 92 buffer copies and enlarged 39 gates. As review row K4 predicted, the
copies moved arrivals: hold fell from +11.0 to -55.0 ps at SS and from
-12.3 to -61.7 ps at FF before any hold cell, and the stage then put
3,980 delay cells before 3,091 endpoints (128 held short by setup)::

    timing ECO clock and port edits: setup 14.4 ps (TNS 0.0 ps) at SS, hold -55.0 ps at SS, -61.7 ps at FF, 157134 instances
    timing ECO hold cells (new nets without wire): setup 14.4 ps (TNS 0.0 ps) at SS, hold 22.0 ps at SS, -17.2 ps at FF, 161123 instances
    eco route: 4084 cells added, 16 resized, 23 moved; 6511 nets to route, 2427 of them had wires

An ECO of 6,511 nets is a route of its own, which this session had no time
or memory for beside the sign-off run, so the incremental route of the ECO
did not run. The clock step needs K1's fix before it is worth routing.

Sign-off of the plain route
---------------------------

``signoff run signoff/elgon_gfpm.toml -j 10`` ran on the final from the fill
(no timing ECO) from 03:13 to 05:18 (2 h 5 min)::

    SIGNOFF FAIL elgon_gfpm (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, electrical, record; open: clocks

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, grid, equiv, bench, placement,
       coverage, rtl, gatesim, crossings, macros, power, mutants,
       parasitics, corners, exceptions, constrained, sdc, goals
     - pass
   * - slack
     - setup met in both modes at every corner; hold -12.3 ps at FF (379 of
       60,883 endpoints, 1.283 ns in all) and -2.6 ps at TT (5 endpoints),
       met at SS; worst from ``u_gfp_encap.u_line_packer.beat_data[174]``
       into ``u_tx_gearbox.g_slot[3].odd_half[46]``
   * - clocks
     - open: 165 of 29,960 clock pins over 60 ps at TT, worst 119.5 ps at
       ``u_gfp_encap.read_data[167]/CLK``
   * - electrical
     - 4 data pins over 320 ps at SS (the TX FIFO's column 2 read data,
       up to 346.4 ps); ``core_rst_n`` and ``reg_rst_n`` without a port
       buffer
   * - ir
     - 1.24% on VDD and 0.85% on VSS (limit 3%); fails only because the
       open item for it had nothing left under it
   * - routing, drc, lvs
     - clean (drc on 118 of 588 windows); each fails only on its emptied
       open items
   * - record
     - the recorded figures are still run 16's (setup, hold, cell area,
       synthesized cells)

The grid of run 19 meets the IR limit where run 16's old grid read 4.55%
and 4.23%; its estimate on run 16's layout was 1.43% and 0.98%. The open
items for setup, IR drop, routing, DRC and LVS are removed, and hold and
the two electrical misses are listed.

The functional ECO's layout was tried again beside the sign-off run
(``make eco-layout FINAL_FROM=fill``, 4 threads). It added its 6 cells and
gave its 27 nets new guides, and the router's incremental route then took
39 minutes for pin access and grew from 9.1 to 16.1 GB in the first three
minutes of its first iteration, where the memory guard stopped it at
3.9 GB free. A route of 27 nets thus needs about the memory of a full
route, as the timing ECO's route of 16,301 nets did in run 20.

Project checks on the plain route
---------------------------------

Beside the sign-off run, ``make -k -j 3 FINAL_FROM=fill`` ran the project's
checks on the final from the fill:

- ``check-layout``: utilization 58.7% of the placeable area (limit 65%) and
  SLVT 1.8% (limit 28%) pass; the SRAM clock offset, 95.8 ps at SS against
  the check's window of 100 to 110 ps, fails. Its selftest's bad cases all
  failed, as they must.
- ``scan-shift``: all 16 chains shift with their length and inversion in
  the final netlist (440 s), and each of its bad cases failed, as it must.
- ``x-check``: every control output is known after reset (335 s), and
  both bad cases failed, as they must.

Next run
--------

The level needs the clock stage again before any timing ECO is worth
routing:

1. Copy the small gates before the tree builder runs, so that it sees every
   gate as a sink.
2. Replace the builder's wide gate-level leaves: group the gates' clock
   pins within 30 um and by load (K5), give each group a driver of its own,
   and feed the drivers over a trunk with segments under about 90 um (K1),
   built by the tree builder on those nets or by hand.
3. Stop the clock stage on any pin of the tree over the aim, buffer inputs
   included, with clock wires estimated on M4 with a detour factor (K3),
   and report the FF spread beside SS (K2).
4. Aim the SRAM lead at the middle of its window at the tree stage, since
   the routed lead fell here and grew in earlier runs.

Then global route, route (about 4 hours on this machine) and the timing ECO,
whose clock step should then find little to do (K4).

What was not run
----------------

The incremental ECO route, the closure ECO and the views of this level did
not run. The functional ECO's layout was stopped twice by the memory guard beside
the sign-off run, the second time in its route (above).  The tree-stage slew repair of K1 is not written yet.
