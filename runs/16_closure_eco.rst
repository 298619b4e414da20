16 Patched final, routed-wire check and the closure ECO
======================================================

Commands, in order:

1. ``make final`` from the timing ECO's database with the router's patches
   laid back (commit c20ab8b of run 15), then ``make signoff
   SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on it (953300e and after).
2. ``make timing_eco`` with the router's second session
   (``flow/elgon_gfpm/eco_fix.tcl``), which checks every laid wire and routes
   again the nets that the checker marks.
3. ``make closure_eco`` and ``make final``, then ``signoff run
   signoff/elgon_gfpm.toml --only ...`` on the closure ECO's layout.

Whole sign-off run of the patched final
---------------------------------------

``make final`` rebuilt the final database and GDS from run 15's timing ECO
with the router's 273,444 patches laid back (the same timing: setup
-104.2 ps and hold -64.7 ps at FF in the flow's report). ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` then ran whole, in both modes, from
02:57 to 06:41 (13,195 s; the ``routing`` check was the last to end). The
verdict:

.. code-block:: text

   SIGNOFF FAIL elgon_gfpm (not signed off): 21 passed; failed: routing, drc, lvs;
   open: rtl, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, design, structure, equiv, placement,
coverage, bench 12/12, gatesim 16/16, mutants, grid 7/7, crossings 9/9,
macros 7/7, power 4/4, electrical 13/13, parasitics, corners, exceptions
3/3, constrained 19/19, sdc 23/23 and goals. The misses, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 15's GDS (patches lost)
     - This run (patches laid back)
   * - Setup, SS
     - -43.8 ps, 26 endpoints
     - -43.8 ps, 26 endpoints (``head_valid`` to the west RX macros' ``addr_in``)
   * - Hold, SS / TT / FF
     - -13.8 / -44.5 / -64.7 ps
     - the same: 9, 51 and 106 endpoints, ``u_tx_fifo.bus_data`` into ``hold_data``
   * - Clock slew at TT
     - 3 pins over 60 ps, 61.5 ps
     - the same
   * - IR drop
     - 4.55% VDD, 4.23% VSS
     - the same
   * - DRC (rules judged)
     - V1.M2.EN.2 37,899, M3.S.6 3,008, M2.S.6 870, V1.S.3 23, M4.S.2 6, M2.S.2 1; 35 wires missing from the GDS
     - M4.S.2 120, M2.S.6 12, M5.S.2 8 (140 in all); no wire missing from the GDS
   * - LVS
     - one short, the same 35 wires
     - 4 shorts (``_055792_`` to ``_055793_`` to ``net3452``, ``net4079`` to ``net4478``, ``net4129`` to ``net4459``, ``_073426_`` to ``net16653``)
   * - Routing (the router's checker on the database)
     - no verdict (still running after three hours)
     - 1,517 markers, 5 shorts, no open: EOL keep-out 834 (612 on M4), corner spacing 437, end-of-line spacing 194, metal spacing 47, shorts 5
   * - rtl
     - 4 of 6 (register names)
     - the same

The router's patches cured V1.M2.EN.2, M3.S.6 and the missing wires. What is
left lies where the timing ECO's router laid wires beside kept wires whose
patches it had not seen (its session read the held nets from a database that
the extractor had stripped of them); a quarter of the markers name only
nets that kept their wires, and those have not been traced. The sign-off's figures: die 482.22 x 110.43 um (53,252 um2), core
477.9 x 106.11 um, standard cells 23,309 um2 and macros 11,236 um2 (68.3% of
the core), 1,223,717 um of signal wire and 1,783,391 vias, 192.6 mW.

The project's checks beside it: scan-shift passes on 16 chains, x-check
passes, check-eco-wires passes on 627 nets, and each selftest's bad cases
fail. check-layout passes utilization (63.5%) and SLVT (1.0%) and fails the
SRAM lead (111.8 ps at SS against 100 to 110 ps).

The flow's port budgets
-----------------------

Run 15 left the flow's own -104.2 ps at ``client_rx_tdata[69]``, which the
sign-off does not report. The SDC's port budgets count from a pin at the mean
clock arrival (``at_mean_arrival``), which it picks as it is read. Every
stage read the SDC before any parasitics, so the pin it picked was one that
the extracted wires put at 587 ps, where the registers are clocked at about
425 ps. Two timing sessions on the same final database and SPEF
(``/tmp`` scripts, not committed) show it:

.. code-block:: text

   SDC before SPEF:             setup -104.2 ps (TNS -7834.4) at SS, hold -32.7 SS -64.7 FF
   SDC after SPEF:              setup  -43.8 ps (TNS  -350.3) at SS, hold -13.8 SS -64.7 FF

With the SDC read after the SPEF, the flow's figures equal the sign-off's
(-43.8 ps at the RX macros' address, -13.8 ps and -64.7 ps hold), the client
RX data registers meet setup, and the reset inputs meet their 800 ps bound
by 51.2 ps, where the flow had read -48.7 ps. The sign-off's own reference
pin is ``u_gfp_encap.u_line_packer.from_payload[22]/CLK`` at 486 ps.
Reading the SDC a second time in one session stops OpenSTA with signal 11
(``sta::Sta::delaysInvalidFromFanin``), so ``final.tcl`` and
``closure_eco.tcl`` now read the stage's SPEF first and the SDC after it.
``eco_repair.tcl`` and ``timing_eco.tcl`` still read the SDC first; changing
them would change the timing ECO's edits and its routed inputs.

The router's second session
---------------------------

The timing ECO now ends with a second router session,
``flow/elgon_gfpm/eco_fix.tcl``. ``timing_eco.tcl`` writes its database as a
DEF once every wire is laid, the kept nets' patches included. The session
runs the router's checker (``drt::check_drc``) over the whole die, takes
each routed signal net that a marker names, holds every other net as
special wiring, gives the named nets guides made from their own wires
(``flow/elgon_gfpm/eco_guides.tcl``: each shape grown by one gcell on its
layer and the one above, each cell grown by three gcells on M1 to M3), and
routes them. Their wires come back as text and are read through
(``eco_wires_check.tcl``) before they are laid. Both the markers and the
route are reused when their inputs are the same to the byte.

The checker first ran on the whole die on the global router's gcells of
0.57 um. It had passed 29 GB when it was stopped, and a strip of 60 um
alone passed 20 GB. On gcells of 13 um / 7 a strip of 60 um peaked at
9.0 GB, and the eight strips took 24 minutes with 4 threads beside the
sign-off run. The first trial also stopped on net names: the checker writes
them with the DEF's escapes (``entries\[1\]\[271\]``), as the database holds
them, and the session had taken the escapes out.

.. code-block:: text

   eco fix: 2296 markers on the laid wires, 1615 routed signal nets named, 0 markers name none
   eco fix: 165374 nets held as special wiring, 1615 nets to route

The markers: 1,378 EOL keep-out, 482 corner spacing, 241 end-of-line
spacing, 167 metal spacing, 23 minimum width and 5 shorts, 1,082 of them on
M4 and 829 on M2. 1,530 lie between a net that the first session routed and
one it held, 186 between two nets it routed, and 580 between two held nets.

Pin access took 38.8 minutes and the route 1 h 55 min, with 4 threads beside
the sign-off run, at a peak of 18.8 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations after it
     - 5,663
     - 2,481
     - 2,424
     - 641
     - 285
     - 159
     - 103
     - 77
     - 72
     - 70
     - 63

62 of the last 63 lie between a routed net and a held one (29 metal
spacing, 21 shorts, 12 EOL keep-out, 1 end-of-line spacing; 33 on M2 and 23
on M3). A second round of the same session, which the closure ECO runs as
its first step, routes both nets of each.

The stage then timed its wires (the flow's report, with the SDC read before
the SPEF): setup -104.8 ps at SS, hold -35.1 ps at SS and -66.4 ps at FF,
against -104.2, -32.7 and -64.7 ps before. ``make final`` read the SDC after
the SPEF: setup -38.7 ps (TNS -374.7 ps) at SS and hold -66.4 ps at FF.
``runs/route16.png`` is its layout.

Sign-off of the second session's layout
---------------------------------------

``signoff run signoff/elgon_gfpm.toml --only drc,lvs,routing,slack,clocks
-j 8 --out build/signoff/fix16`` on the final database from the timing ECO
with its second session:

.. code-block:: text

   FAIL  lvs          6 of 8 items passed, 1872 s
           fail shorts: 11 shorts: _027630_ to net4398, net4537 to u_rx_fifo.u_queue.entries[0][1651],
                _080525_ to _098960_, _102944_ to u_rx_delineator.part5_presync[163], ... and 6 more
   FAIL  drc          3 of 7 items passed, 2026 s
           fail rule/M2.S.6: 2 ...   fail rule/M4.S.2: 58 ...   fail rule/M5.S.2: 4 ...

(Both also fail on the two ``gds/wires`` pending rows, which nothing fails
under any more; the rows are removed.) DRC fell from 140 markers to 64, and
the shorts rose from 4 to 11. Each short lies between a net that the session
routed and a net it held, which its router may not move; its own last report
counted 21 shorts among its 63 violations.

The same run's ``routing`` check and a run of ``slack`` and ``clocks``
(``--out build/signoff/fix16t``) had not ended when this record was written;
the router's checker runs strip by strip, about six minutes a strip. The
flow's own timing of this layout, with the SDC read after the SPEF (which
gave the sign-off's figures on the layout before), is setup -38.7 ps (TNS
-374.7 ps) at SS and hold -66.4 ps at FF (``final.timing.rpt``).
The timing run had written these reports by then (the worst slack of each
report, before the check's verdict): func mode setup -38.7 ps at SS (from
``head_valid``, as before) and +217.0 ps at FF, hold -15.1 ps at SS and
-66.4 ps at FF; shift mode hold -15.1 ps at SS and -46.0 ps at TT (on the
layout before: setup -43.8 ps, hold -13.8, -44.5 and -64.7 ps). They equal
the flow's figures with the SDC read after the SPEF.
``make check-layout`` on it: utilization 63.5% and SLVT 1.0% pass; the SRAM
lead is 117.3 ps at SS against 100 to 110 ps (111.8 ps before the second
session, whose reroutes include clock nets).

The closure ECO
---------------

``make closure_eco`` (``flow/elgon_gfpm/closure_eco.tcl``) opens the timing
ECO's database, reads its SPEF and then the SDC, and repairs what remains:

1. Setup by Vt swaps and larger cells. The resizer stopped OpenROAD on the
   first swap (signal 11 in ``grt::GlobalRouter::addDirtyNet``, from
   ``dbInst::swapMaster``) until the stage put the global router in its
   incremental mode first, as ``eco_repair`` does. It then swapped 44 cells'
   Vt and resized 2: -38.7 ps to -32.5 ps at SS (estimated). The worst path,
   ``head_valid`` to the west RX macros' address, is SLVT already.
2. Hold by chains of delay cells, counted from the routed wires as in
   ``eco_repair``, with a 10 ps margin: 1,471 cells in front of 1,379
   endpoints, 10 of them held short by setup, for an estimate of 14.8 ps at
   SS and -1.0 ps at FF before their nets are routed.
3. The 2,843 nets whose pins changed lose their wires and take guides from
   them. The router's second session checks the rest: 785 markers on 474
   nets, every one beside a net that the timing ECO's second session routed
   (498 EOL keep-out, 117 corner spacing, 83 end-of-line spacing, 68 metal
   spacing, 19 shorts), so the router does not judge its wires against the
   held nets' special wiring by those rules.

The session was stopped during pin access (70,000 of 87,719 groups), to
leave the machine to the sign-off run above. The closure ECO has no routed
figure yet, and ``make final`` still takes the timing ECO's database.
Its hold section repeats the 50 lines of ``eco_repair.tcl``'s (the
``duplicates`` tool lists the pair), and its router call repeats
``timing_eco.tcl``'s. A shared file would change ``eco_repair``'s inputs
and rebuild the timing ECO, so the two wait for its next run.

The wire texts
--------------

``lay_wires`` hands each line to the wire encoder as it comes, and a
malformed file had stopped OpenROAD in a trial (run 15). Each text is now
read through first (``flow/elgon_gfpm/eco_wires_check.tcl``): operations and
their fields, a point only inside a path, a via, patch or pin only after a
point, a branch only from a point its net has laid, an end to every net, and
layers and vias of the technology. It passes on the router's 25,023 nets
(19 s) and the 141,966 kept nets (61 s). ``make check-eco-wires-selftest``
has four new bad cases, and each fails with the text check's line:

.. code-block:: text

   FAIL eco wires: the text check stopped the copy: ... line 4 branches from point 999999, which the net has not laid
   FAIL eco wires: the text check stopped the copy: ... line 200 opens a net before the last one's end
   FAIL eco wires: the text check stopped the copy: ... line 2 has a point outside a path: point 3 241533 104988 -
   FAIL eco wires: the text check stopped the copy: ... line 2 names layer M10, which the technology lacks: path M10 ROUTED CTS_NDR_0

The plain check still passes (627 nets, 20,594 shapes and vias, 67,890
lines).
