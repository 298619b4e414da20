15 Timing ECO routed with the kept nets held
============================================

``make timing_eco`` at commits 5c27c3c and 1742987, on ``eco_repair.odb``
of run 14 (the same edits on run 12's filled route: the SRAM branch, 10
clock leaves, 3 port buffers, 105 Vt swaps, 18 slew buffers and 7,706 hold
cells), then ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` at
commit 6c80c51 and after.

How the route is made
---------------------

Run 14 showed that the router, given the routed database, reads the old
wires back as initial routing and then counts millions of violations over
the whole die. The stage now routes in a session of its own
(``flow/elgon_gfpm/eco_route.tcl``):

1. ``timing_eco.tcl`` opens ``eco_repair.odb`` and compares each cell with
   the fill stage's database. 7,845 cells are new, moved or of another
   master.
2. The nets to route are the 14,803 that ``eco_repair`` stripped, and the
   10,220 routed nets whose wires on M1, V1 or M2 lie over one of those
   cells, where they could block its pins. These keep their global-route
   guides. The other 141,966 routed nets lose theirs.
3. It writes the DEF and the guides and starts the router's session. That
   session reads the DEF and turns each of the 141,966 nets into special
   wiring, one STRIPE box for each wire shape and via (2,471,721 boxes), so
   that the router treats them as fixed shapes. It routes the 25,023 others
   and saves its own database.
4. The routed wires come back as text (``flow/elgon_gfpm/eco_wires.tcl``),
   one wire operation a line. Branches are joined by their junction ids, and
   patches keep the offsets that the wire stores. ``timing_eco.tcl`` lays
   them into its own database, so that nothing else of ``eco_repair.odb``
   passes through a DEF. Antennas, fill, extraction and timing follow.
5. The route is reused when the DEF, the guides, the list of nets and the
   session's scripts are the same to the byte (``wires.key``).

``make check-eco-wires`` checks the text copy. It writes a sample of routed
nets (every 40th, and each net with a non-default rule), lays them back and
compares each shape and via. On ``eco_repair.odb`` it passed with 3,893 nets
and 77,802 shapes. Both of its bad cases failed:

.. code-block:: text

   FAIL eco wires: after the copy 1 shapes are missing and 0 are new, of 77802     (a branch left out)
   FAIL eco wires: after the copy 49 shapes are missing and 26 are new, of 77802   (a point moved by one track)

``make signoff`` now runs it, with its selftest, on ``timing_eco.odb``, whose
routed nets carry the router's patches.

Detailed route
--------------

Pin access took 14.5 minutes. The 25,023 nets then routed in 1 h 40 min with
8 threads, at a peak of 44.9 GB, against 3 h 33 min for run 12's full route.
Iteration 0 left 30,507 violations, where the full route left 51,647.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
   * - 0
     - 30,507
     - 30.7
   * - 1
     - 5,714
     - 29.8
   * - 2
     - 4,505
     - 15.8
   * - 3
     - 280
     - 8.8
   * - 4
     - 42
     - 1.8
   * - 5 and 6
     - 35
     - 0.8
   * - 7 to 10
     - 10
     - 12.5

The router's last report holds 10 violations on M2 and M3 in four places:

.. code-block:: text

   Viol/Layer          M2     M3
   EOL                  1      0
   Metal Spacing        0      1
   Short                2      0
   eolKeepOut           6      0

Each one lies between a routed net and a held one (``net3452``,
``net8386``, ``net4427``) or VSS, whose shapes the router may not move. The
two shorts are between ``_055792_`` and ``_055793_`` and the held
``net3452``, at (414.67, 102.13) um. The next round adds the held nets that
the report names to the nets to route.

The stage's first run stopped at once: the router no longer takes
``-bottom_routing_layer`` (DRT-0509), and the session now sets the flow's
layers with ``set_routing_layers``. The second run routed to the same 10 violations and then
stopped while writing the wires: Tcl cannot call the wire decoder's
``getRect``. The copy now reads a patch's offsets from the wire's data
words, and the router's session saves its database before it writes the
wires. A later edit of a script that a running session was still reading
stopped the second run after the wires were written, so the stage learned
to reuse them, and the route was not run a third time.

Timing on the routed wires
--------------------------

The stage laid the 25,023 nets, found no antenna violation, placed 466,773
fillers and timed the result on its extracted wires:

.. code-block:: text

   timing ECO routed: setup -104.2 ps (TNS -7834.4 ps) at SS, hold -32.7 ps at SS, -64.7 ps at FF, 635970 instances

Against run 12 (setup -30.5 ps, hold -124.1 ps at SS and -119.9 ps at FF),
hold is 59 ps better at SS and 55 ps better at FF, and setup is 74 ps worse.
The estimates of ``eco_repair``, with the changed nets unrouted, had been
-7.7 ps, +15.8 ps and -2.6 ps.

The worst setup paths end at the client RX data registers, from the input
``client_rx_tready`` (-104.2 ps at ``client_rx_tdata[69]``). Read in a
separate timing session on the stage's SPEF:

.. code-block:: text

   587.0  587.0   clock network delay (propagated)
   360.0  947.0 ^ input external delay
    67.6 1182.5 ^ fanout1213/Y (BUFx2_ASAP7_75t_SL)     14 loads, 126.7 ps slew
    61.4 1246.0 ^ fanout1212/Y (BUFx2_ASAP7_75t_SL)     11 loads
    73.2 1322.7 ^ fanout1211/Y (BUFx2_ASAP7_75t_SL)     16 loads, 131.7 ps slew
               1363.5   data arrival time
   425.3 1314.2   clock network delay (propagated)      capture at client_rx_tdata[69]
               -104.2   slack (VIOLATED)

The port budgets count from the mean clock arrival at the registers, here
587 ps, while these registers are clocked at 425 ps. The same endpoint read
-7.3 ps in ``eco_repair``'s estimate. The reset inputs now miss their 800 ps
bound by up to 48.7 ps (``reg_rst_n`` arrives at 823.7 ps after its input
delay, and the new port buffer adds 35.1 ps), where ``eco_repair`` read
+43.7 ps. Both moves follow the mean clock arrival, which the split leaves
and the rerouted nets changed. This has not been traced further.

The worst hold paths are scan and data hops into the TX banks' holding
registers (-64.7 ps at FF at
``u_tx_fifo.u_banks.g_column[0].g_half[1].hold_data[13]``, launched at
258.6 ps and captured at 414.2 ps, through five hold buffers of the clock
tree stage).

Patches lost to the extractor
-----------------------------

The extractor reorders each wire of the database that it reads into
branches, and drops the router's patches (the small rectangles that the
router adds for minimum area and via enclosure) as it does so. One net of
the fill stage, before and after:

.. code-block:: text

   fill  _000000_: pathM2 ... pathM2 {P294273 106965} R-23,-9,0,9
   final _000000_: pathM1 {P294273 106965} op9 VVIA12 VVIA23 {P294273 106767} ... VVIA12 op9

Counted over the first 40,001 routed nets of each database, ``route.odb``
and ``fill.odb`` hold 51,566 patches, and ``eco_repair.odb``,
``timing_eco.odb`` and ``final.odb`` none. ``eco_repair`` extracts at its
start and saves at its end, and ``timing_eco`` extracted before it saved,
so this run's final database and GDS carry no patch. (Run 12's final
database was written before any extraction, and its GDS passed DRC.)

``timing_eco`` now lays the wires of the 141,966 kept nets again from the
fill stage's database, with 210,047 patches, and saves before it extracts;
the routed nets keep the 63,397 patches of their text. Its timing is
unchanged (setup -104.2 ps, hold -32.7 ps at SS and -64.7 ps at FF). The
router's session still saw the kept nets without their patches, so a new
route may lie closer to a patch than the rules allow; the next round writes
the DEF after the kept wires are laid again. That stage ran after the
sign-off run below had started, and the final database of this run was not
built again.

Sign-off run
------------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran whole on this
run's final database (before the patch fix above), from 22:07, with the
project's checks and the views beside it. Every check had reported by 00:59
but ``routing``, which was still routing its sample tiles at 01:09, three
hours in, when this record was written to land the work. That run has no
verdict line, and ``runs/signoff.csv`` was not renewed.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - lock, size, design, structure, equiv, coverage, grid, bench (12/12),
       gatesim (16/16), mutants, crossings, placement, macros, power,
       parasitics, corners
   * - N/A
     - antenna (no rules in the kit), frozen, rebuilt
   * - OPEN (every miss under a row of ``signoff/pending``)
     - slack: setup -43.8 ps at SS, 26 endpoints, the RX read address into
       the west macros as in run 12; hold -13.8 ps at SS, -44.5 ps at TT and
       -64.7 ps at FF, 9, 51 and 106 endpoints (run 12: -124.1, -123.4 and
       -119.9 ps, up to 1,500). ir: 4.55% on VDD and 4.23% on VSS.
       rtl: 4 of 6, as in run 12.
   * - FAIL
     - electrical: every slew and port-buffer item passes, and the check
       fails only because the two pending rows for them had to be removed
       (they are now). drc 2 of 9 and lvs 5 of 7, listed below.
   * - OPEN, continued
     - clocks 14 of 16: 3 of 29,309 clock pins over 60 ps at TT, worst
       61.5 ps at ``txr_data[45]`` (run 12: 15 pins, worst 120 ps).
       exceptions 3/3, constrained 19/19 and sdc 23/23 pass.
   * - not reported
     - routing (still running)

The drc and lvs misses, with the tool's lines:

.. code-block:: text

   fail gds/wires: 35 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 9.225 um, ...
   fail rule/V1.M2.EN.2: 37899 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rule/M3.S.6: 3008 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   fail rule/M2.S.6: 870 of 'Min. corner-to-corner spacing between two M2 : 20nm'
   fail rule/V1.S.3: 23 of 'Min. corner-to-corner spacing between two V1 instances'
   fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/M2.S.2: 1 of 'Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm'
   fail shorts: 1 shorts: _055792_ to net3452

The enclosure and corner rules are what the lost patches give (run 12's GDS,
with its patches, passed drc). The 35 missing wires are where the GDS writer
joined short-edged path ends of the reordered wires. The short is one of the
router's 10 violations. The drc and lvs pending rows were written while the
run was going, after those two checks had ended, so they count from the
next run. The flow's own timing of the same wires (setup -104.2 ps at
``client_rx_tdata``) differs from the sign-off's (-43.8 ps); the sign-off
reads the client data paths with the margin that the flow misses, which has
not been traced.

The project's checks beside it: check-layout passes utilization (63.5%) and
SLVT (1.0%) and fails the SRAM clock lead (111.8 ps at SS, 89.6 ps at FF,
window 100 to 110 ps at SS); scan-shift passes on all 16 chains; x-check
passes; check-eco-wires passes on 4,259 nets of ``timing_eco.odb`` (this run
took its sample there, where the extractor had left no patch; it now samples
the router's own database); every selftest's bad cases fail.

Layout
------

``runs/route15.png`` is the final layout of this run (M2 to M5). The die is
still the floorplan's 482.2 x 110.4 um. The final database has 635,970
instances, 466,773 of them fillers.
