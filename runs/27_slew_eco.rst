27 Slew ECO and whole sign-off of the Vt ECO's final
=====================================================

This run took run 26's layout (the current RTL at 1f44515, every stage up to
``vt_eco`` reused by its stamps) and tried a slew ECO on the Vt ECO's
database, then ran the whole sign-off of the final from the Vt ECO, which
``make signoff`` builds by default.

Slew pins on the Vt ECO's database
----------------------------------

The Vt ECO left one pin over Liberty's 320 ps at SS in the flow's own timing
(``u_rx_fifo.u_banks.g_column[3].read_data[15]/D``, 324.1 ps) and 28 over
280 ps, on 14 nets. A session on ``vt_eco.odb`` with the fill stage's
extraction read the nets:

- ``net5438``: ``place5438`` (BUFx3, SLVT since the Vt ECO) at (151, 45) um
  drives the RX FIFO read register at (42, 9) um alone. The net carries
  39.2 fF of wire, and the slew rises from 152.2 ps at the driver to
  324.1 ps at the register, so the wire's RC sets it, and neither a Vt swap
  nor a larger driver mends it.
- ``_001761_`` and eleven more: AO21x1 read multiplexers of the TX FIFO's
  column 2 and the RX FIFO's columns 1 and 3, above the macro row at
  y = 47 um, each drive one register or buffer under the macros' row at
  y = 5 to 9 um across about 100 um (26.4 to 26.8 fF of wire). Here the
  driver sets most of the slew (``_189841_/Y`` 302.1 ps, 313.9 ps at the far
  pin).
- One clock gate enable net of the encapsulator's slot 6 (4 gate copies,
  282 to 284 ps).

The two paths read in full, through ``net5438`` and ``_001775_``, have
210.7 and 184.7 ps of setup slack at SS.

The global route stage repairs slew to 288 ps at SS (10% under the limit)
on the global routes' estimates. A session on ``global_route.odb`` with
those estimates (the drivers before the Vt ECO) read the same pins at
224.6 ps (``read_data[15]/D`` of RX column 3) and 238.4 to 285.7 ps (eight
others), all under that aim. For the eight of them that run 26's sign-off
listed on the final from the fill, its reading lay 57 to 115 ps above these
estimates, the most on ``net5438`` (339.1 ps). A larger margin at that
stage would buffer many nets that need none and still miss that one, so the
repair belongs after the route, on the extracted wires.

Slew ECO stage
--------------

A new stage, ``slew_eco`` (flow/elgon_gfpm/slew_eco.tcl), puts a BUFx4f
halfway from the driver to the pins over the aim (280 ps at SS), takes the
fillers out, legalizes the buffers alone, gives the changed nets guides by
the incremental global route, and routes them with the router's
incremental mode (flow/lib/incremental_route.tcl). Up to the global route
it ran in 4 min 10 s with 4 threads: 14 buffers, none of the placed cells
moved, 28 nets to route. The legalizer put the buffers of the nets that
cross the macro row 14 to 21 um from their aims, on the first row above the
macros (y = 45.4 um), since no row lies under the macros.

``make slew_eco`` then ran three times, alone on the machine, with jemalloc:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Route
     - End
   * - 1 (before the sign-off run below)
     - the router's own strategy (``eco_detailed_route``): pin access 3 min
       58 s (10.4 GB), then the first iteration over the whole die, whose
       workers are 7 gcells wide, in ripup mode INCR
     - ``DRT-1231`` (``Pin u_rx_extract.u_payload_compactor.held_data[47]/SE
       does not have access point``) at the start of the first iteration,
       on a scan enable leaf net that the ECO did not touch, as run 23's
       incremental route had met on an ``SI`` pin; memory 30.5 GB at 10%
       and 44.9 GB at 20% of the iteration (3 min 5 s in); killed by the
       machine's memory guard at 49.0 GB, 11 min 33 s after the stage began
   * - 2 (after it)
     - the same edits, with the wires of that scan enable leaf net
       (``scan_enable_0_733_out``, 17 pins) taken off beforehand, and the
       route run step by step (``detailed_route -single_step_dr``, then
       ``drt::detailed_route_step_drt``): a first step over the whole die
       in ripup mode INCR with workers of 3 gcells, then the router's DRC
       steps
     - pin access 4 min 42 s (10.4 GB); killed by the memory guard at
       48.9 GB early in the first step, 12 min 49 s after the stage began
   * - 3 (after the project checks)
     - the steps of attempt 2 with workers of 7 gcells, as the router's
       own first iteration, and 6 threads (``SLEW_ECO_THREADS=6``) in place
       of 14
     - 28.3 GB at 10% and 42.5 GB at 20% of the first step (5 min 29 s
       in), 46 GB in use soon after; stopped by hand before the memory
       guard

The router's source (``FlexDR::optimizationFlow``, read, not run) keeps
every worker of a batch until the batch ends, and smaller workers only make
more of them a batch, so the second attempt's smaller workers did not lower
the peak, and the third shows that fewer threads only slow its rise: the
memory follows the share of the die done, 28 to 31 GB at 10% and 42 to
45 GB at 20% with 6 or 14 threads. Run 26's full route of the same die, with no wires in place,
peaked at 47.6 GB; with every wire in place, an incremental route needs
more than the machine's 47 GB. So the stage has no routed database, the final still comes from
the Vt ECO (``FINAL_FROM ?= vt_eco``), and the slew pin stays open. The
stage is kept and runs only by name; its floor error has not run.

A first try of the second attempt's command set ``ROUTE_THREADS=6``, which
the route stage's stamp also hashes, so make began to route the whole die
again; it was stopped at once and the stage's stamp put back, since the
route's database had not been written. The slew ECO and the functional ECO
now take their router threads from ``SLEW_ECO_THREADS`` and
``ECO_LAYOUT_THREADS``.

The same limit binds the functional ECO's layout (``make eco-layout``),
which routes its changed nets in the same incremental mode on the same
die: it has not been run on this level.

Whole sign-off of the final from the Vt ECO
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran the sign-off alone on the final
from the Vt ECO (run 26's route, the default ``FINAL_FROM``) with 8 jobs, in
4,644 s (1 h 17 min)::

    SIGNOFF OPEN elgon_gfpm (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but electrical: lock, size, structure, design, equiv,
bench, lvs, coverage, rtl, gatesim, crossings, grid, placement, drc,
macros, mutants, parasitics, slack, corners, power, exceptions, constrained,
clocks, sdc, ir, routing and goals. Its figures (runs/signoff.csv): setup
+3.337 ps and hold +3.873 ps over both modes and all corners, 124,892 timed
endpoints, 200.4 mW, 23,439.5 um2 of cells, 1,253,890 um of wire. Electrical
failed on one pin in each mode at SS, under its open item:
``u_rx_fifo.u_banks.g_column[3].read_data[15]/D`` at 324.1 ps against
320 ps, the same figure as the flow's own timing. The capacitance checks and
the port buffers passed.

The make run went on to the views, which were stopped so that the slew
ECO could have the machine; after its second attempt the views and the
project checks ran alone, one after the other, on the same final:

- ``make views`` and ``views-check``: every view written in 864 s (SS 214 s,
  TT 237 s, FF 196 s, then the two modes' SDC); ``views-check`` passed on
  1,215 port bits, and its selftest failed every bad case.
- The project checks (``make -k -j 3``, 814 s): ``scan-shift`` passed
  (16 chains shift with their length and inversion, 254 s) and
  ``x-check`` passed, each selftest failing every bad case.
  ``check-layout`` passed utilization (62.4% of the placeable area) and the
  SLVT share (5,125 of 161,329 cells, 3.2%), and failed the SRAM clock
  lead: the SRAMs' clock leads the mean of their 1,110 writing registers by
  134.6 ps at SS (91.1 ps at FF), over the window of 100 to 130 ps. Run
  25's cts stage had put it at 119.1 ps on placement estimates; run 24's
  route read 112.7 ps against 118.3 ps at its tree stage. The sign-off's
  setup and hold pass on every path into the SRAMs.

With run 25's stages up to the clock stage (35 min) and run 26's, ``make
signoff`` of the base takes about 6 h 3 min.

CI (``.ci/run`` on a clean clone with an empty HOME) passed in 1,714 s at
398f6b1 (4 cores, beside the views), and in 1,357 s at d7a7596 and 1,418 s
at 1ca2329 (6 jobs on 11 cores, alone).
