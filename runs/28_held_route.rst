28 Slew ECO routed with the kept nets held, and the SRAM clock lead
===================================================================

This run took run 26's layout (the current RTL at 1f44515, every stage up to
``vt_eco`` reused by its stamps) and ran the slew ECO again, first with the
router's incremental mode in a session of its own, then with every kept net
held as fixed wiring, at 06448b8. It then ran the whole sign-off of the
final from the slew ECO, which ``make signoff`` now builds by default.

The router's incremental mode in a session of its own
-----------------------------------------------------

Run 27's attempts ran the router in the stage's own session, which had also
loaded the Liberty views and two corners' SPEF and started the router at
10.4 GB. A session that read only the database after the slew ECO's
incremental global route (``slew_eco_global_route.odb``, the same 14 buffers
and 28 nets) started it at 4.2 GB, with 14 threads and jemalloc, and took
the first step (workers of 7 gcells, ripup mode INCR) through the whole die:

- Each of the step's four batches rose to 47.8 to 48.2 GB of the machine's
  memory in use and fell to about 10 GB at its end; the step took
  19 min 15 s and reported a peak of 47.7 GB.
- It ended with 2,880 router markers, where the 28 nets' own wires were
  short; the full route of run 26 had ended with none.
- The next step (DRC mode, workers of 7 gcells) worked over the whole die
  again: 2,836 markers were left after two of its batches, and the kernel
  killed the session at 49.0 GB of resident memory in its third.

The markers were not read, since the router writes its report only at the
end. That mode is no longer used.

Slew ECO with the kept nets held
--------------------------------

The stage now runs in three sessions (``flow/elgon_gfpm/slew_eco.tcl``,
``SLEW_ECO_PART``, and ``flow/lib/route_session.tcl``):

1. ``edit`` opens the Vt ECO's database with the fill stage's extraction,
   makes the edits and the incremental global route, and saves
   ``slew_eco_edit.odb``. It then writes a DEF, the guides and the list of
   nets to route: those without wires, and those whose wires on M1, V1 or
   M2 lie over a new cell.
2. The route session reads the DEF, turns every other routed net into
   special wiring of the same boxes, which the router treats as fixed
   shapes, routes the listed nets along their guides, and writes their wires
   as text (``flow/elgon_gfpm/eco_wires.tcl``, as the timing ECO of runs 15
   and 16 did).
3. ``finish`` opens the edited database, reads the text through
   (``eco_wires_check.tcl``), lays the wires, puts the fillers back, saves
   the stage before it extracts, and judges it on the extracted wires.

The stage also mends the SRAM clock lead. The SRAM branch had no delay cell:
its root ``sram_clock_root`` (BUFx24, at (242.8, 106.4) um) is fed by the
clock port's buffer, and the lead was 134.6 ps at SS on run 26's routed
wires, over the specification's window of 100 to 130 ps. A lead over the
window now takes a delay buffer in front of the root, the size nearest the
window's middle on the old wires (BUFx2 to BUFx6f, LVT).

``make slew_eco`` (14 threads, alone) took 916 s:

.. code-block:: text

   slew ECO: 28 pins over 280.0 ps at SS (14 nets)
   slew ECO: SRAM clock leads its 1110 writing registers by 134.6 ps at SS, window 100 to 130 ps
   slew ECO: slew_eco_sram_delay0 (BUFx3_ASAP7_75t_L) in front of the SRAM clock root, SRAM clock leads by 115.7 ps at SS (without the new wires)
   slew ECO: 15 buffers added, 0 cells moved
   eco route: 15 cells added, 0 resized, 0 moved, 0 swapped for a Vt twin in place; 30 nets to route, 15 of them had wires
   slew ECO: 54 nets for the route session, 24 of them over a new cell
   route session: 161784 nets held as special wiring (3188535 boxes), 54 nets to route
   route session: 0 router markers after the route
   slew ECO: put back 492877 of 492939 fillers
   slew ECO: setup 3.3 ps at SS, hold 4.4 ps at FF after the route
   slew ECO: SRAM clock leads its 1110 writing registers by 112.8 ps at SS (78.6 ps at FF) on the routed wires
   slew ECO: 3 pins over 280.0 ps at SS
   slew ECO: 0 pins over 320.0 ps at SS

Pin access took 2 min 1 s, and the route of the 54 nets three iterations
(122, 2 and 6 markers, then none) at a peak of 12.2 GB. The 24 nets over new
cells include five clock leaf nets, which the router laid again with their
non-default rule, and the clock port buffer's net, which now feeds the delay
buffer. Of the delay buffer's trials, BUFx4 read 108.1 ps and BUFx6f
119.8 ps; the log does not print the BUFx2 trial.

Functional ECO layout
---------------------

``make eco-layout`` (``flow/elgon_gfpm/eco.tcl``, at f0ea1e4) now runs in the
same three sessions (``ECO_PART``), with the route session above. On this
run's final from the slew ECO it took 788 s, beside the first part of the
base's sign-off run:

.. code-block:: text

   eco: added 6 cells
   eco: 6 cells added, 0 moved
   eco route: 6 cells added, 0 resized, 0 moved, 0 swapped for a Vt twin in place; 27 nets to route, 21 of them had wires
   held route: 37 nets to route, 10 of them over a new cell
   route session: 161807 nets held as special wiring (3190917 boxes), 37 nets to route
   route session: 0 router markers after the route
   held route: put back 492852 of 492881 fillers
   6 cells added or moved, 27 nets routed again
   worst setup slack at SS 3.3 ps, TNS 0.0 ps
   worst hold slack at FF 4.4 ps, TNS 0.0 ps

The six cells of the read hold landed within 1.3 um of their aims. Pin
access took 2 min 53 s and the route four iterations (43, 9, 1, then no
marker) at a peak of 7.6 GB.

Whole sign-off of the final from the slew ECO
---------------------------------------------

``FINAL_FROM`` now defaults to ``slew_eco``. ``make signoff
SIGNOFF_ARGS=--record`` built the final (9 min) and ran the sign-off with
8 jobs. Its first attempt failed electrical only because the open item of
the slew pin named a pin that no longer failed (``nothing fails under the
pending row ... remove the row``); it was stopped after 46 min, the row was
taken out, and the second attempt ran whole in 4,697 s (1 h 18 min)::

    SIGNOFF FAIL elgon_gfpm (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but routing: lock, size, structure, design, equiv,
crossings, bench, lvs, coverage, rtl, gatesim, grid, placement, macros, drc,
power, mutants, parasitics, electrical, ir, slack, corners, exceptions,
clocks, constrained, sdc and goals. Its figures (runs/signoff.csv): setup
+3.337 ps and hold +4.263 ps over both modes and all corners, 124,892 timed
endpoints, 200.4 mW, 23,441.2 um2 of cells, 1,253,690 um of wire, static IR
drop 1.35% on the worse rail.

Routing failed on 25 violations of the router's rules, all within a few um
of the slew ECO's new buffers, each between a net that the route session
laid and a net that it held::

    fail rules/Corner_Spacing/M2: 1 ... scan_enable_0_1589_out and slew_eco_net_14 at 431.942 59.769 um
    fail rules/Corner_Spacing/M4: 5 ... _001775_ and net5108 at 365.407 46.740 um ... and 2 more
    fail rules/Corner_Spacing/M5: 2 ... _029383_ and clknet_leaf_600_core_clk_regs at 377.220 46.603 um ...
    fail rules/Lef58EolKeepOut/M4: 9 ... _001761_ and net8960 at 374.521 47.376 um ... and 6 more
    fail rules/Lef58EolKeepOut/M5: 3 ... net4846 and net5598 at 458.832 34.777 um ...
    fail rules/Lef58SpacingEndOfLine/M4: 3 ... net4985 and slew_eco_net_14 at 458.252 58.284 um
    fail rules/Lef58SpacingEndOfLine/M5: 1 ... net4846 and net5598 at 458.844 34.777 um
    fail rules/Metal_Spacing/M4: 1 ... net4985 and slew_eco_net_14 at 458.252 58.284 um

The router's own checker had reported none: it holds the kept nets as
special wiring and does not judge these rules against it, as run 15's
held-wire route had shown with the violations it left between routed and
held nets. Run 16's second session (``eco_fix.tcl``) routed both nets of
each marker; the slew ECO has no such round yet, and the row
``elgon_gfpm:routing:rules/*`` of ``signoff/pending`` lists the 25.

The same make run went on, alone:

- ``make views`` and ``views-check``: every view written in 819 s (SS 228 s,
  TT 203 s, FF 209 s, then the two modes' SDC in 78 s and 75 s);
  ``views-check`` passed on 1,215 port bits, and its selftest failed every
  bad case. The pins did not move (``doc/pin_order.rst`` written again).
  The Liberty views' ``core_clk`` tree arcs read 208.7 to 382.0 ps at SS
  (189.8 to 384.6 ps on run 27's final), the shortest path now being the
  SRAMs' behind their delay buffer.
- The project checks (750 s): ``scan-shift`` passed (16 chains, 30,334 scan
  flops), ``x-check`` passed, and ``check-layout`` passed utilization
  (62.4%), the SLVT share (3.2%) and the SRAM clock lead (112.8 ps at SS,
  window 100 to 130 ps); each selftest failed every bad case.

The functional ECO revision's whole sign-off run (``make eco-signoff``) and
its views did not run in this session.

With the stages up to the clock stage (35 min, run 25), run 26's global and
detailed routes, fill and Vt ECO, and this run's slew ECO, final, sign-off,
views and checks, ``make signoff`` of the base takes about 6 h 18 min.

CI (``.ci/run`` on a clean clone of f0ea1e4 with an empty HOME, 4 jobs on 5
cores beside the sign-off run) passed in 33 min, and on a clean clone of
ea695de (6 jobs on 11 cores, alone) in 22 min.
