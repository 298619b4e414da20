30 Slew ECO with check rounds to its end, and the sign-off of its final
=====================================================================

This run took the Vt ECO database of run 29 (every stamp unchanged: route
``159f2192152e9323``, Vt ECO ``eb7f81e9c039c174``) through the slew ECO with
its check rounds at 6218c97, wrote the final, measured its line-end gaps and
ran the whole sign-off on it. The flow files are those of 6218c97; this run
changed none.

Slew ECO and its check rounds
-----------------------------

``make final`` (alone on the machine, 14 threads for the route sessions and
8 for the check sessions): ``slew_eco`` 3,350 s, ``final`` 509 s, peak
resident set 39.8 GB (a check session). The edit (4 min) added the same
15 buffers as runs 28 and 29 (14 slew buffers and ``slew_eco_sram_delay0``,
a BUFx3 in front of the SRAM clock root) and moved no cell. Each round is a
route session (about 5 min) and a check session over (40.0, 0.0) to
(470.4, 110.3) um (about 5 to 6 min):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router markers in the session
     - Markers between a routed net and another
     - On one routed net alone
     - On held nets alone
   * - 1
     - 54
     - 0
     - 25 (12 end-of-line keep-out, 4 end-of-line spacing, 8 corner
       spacing, 1 metal spacing on M2, M4 and M5)
     - 8
     - 258
   * - 2
     - 66
     - 0
     - 9 at three places (as in run 29)
     - 13
     - 305
   * - 3
     - 69
     - 0
     - 1 (corner spacing on M4 at 363.1, 46.4 um, ``_001775_`` and
       ``net14953``)
     - 13
     - 316
   * - 4
     - 70
     - 0
     - 0
     - 13
     - 316

After round 4 the stage put back 492,877 of the 492,939 fillers that it had
taken out, extracted the wires and printed: setup +3.3 ps at SS and hold
+4.4 ps at FF, SRAM clock lead 112.8 ps at SS (78.6 ps at FF), no pin over
320 ps at SS (three over the 280 ps aim, the worst at
``u_rx_fifo.u_banks.g_column[1].read_data[35]/D``), 2.3% SLVT. The final
stage read setup +3.3 ps at SS and hold +4.4 ps at FF.

The 13 markers on one routed net alone lie on M3 at three places: on
``net13739`` at (99.72, 45.69) um and on ``scan_enable_0_1589_out`` and
``slew_eco_net_14`` at x = 462.86 um (y = 26.48 and 58.30 um). At each, the
final GDS holds one merged M3 shape of that net (a short wire between a V2
and a V3 landing), with no gap in it; these places were read in KLayout,
the other one-net and held-net markers were not.

Line-end gaps
-------------

``make check-metal-gaps`` on the new ``final.gds`` (16 s)::

    check-metal-gaps: M4: 202450 merged shapes, no line-end gap under 40 nm
    check-metal-gaps: M5: 41219 merged shapes, no line-end gap under 40 nm
    check-metal-gaps: M6: 12269 merged shapes, no line-end gap under 40 nm
    check-metal-gaps: M7: 1005 merged shapes, no line-end gap under 40 nm
    PASS check-metal-gaps: no line-end gap under 40 nm on M4 to M7 of build/elgon_gfpm/final.gds

Sign-off
--------

``signoff`` is version 1.6d in this run.

- ``make signoff SIGNOFF_ARGS=--record`` (every stage reused): the sign-off
  run took 4,725 s and gave SIGNOFF FAIL with 27 checks passed. Its
  routing check found no violation (``rules``: 0, ``opens``, ``shorts``:
  0) and failed only on the row of run 28's 25 violations, under which
  nothing failed any more; the row is removed. Setup +3.3 ps (SS), hold
  +4.3 ps (worst over both modes and all corners), electrical (worst slew
  285.2 ps at SS against 320 ps), drc (3 of 3 items, 118 of the die's 588
  windows), lvs (7 of 7), IR drop and gatesim passed.
- ``signoff run signoff/elgon_gfpm.toml --only drc --seed 1 --out
  build/signoff/drc1`` on the new final: PASS, 3 of 3 items (977 s beside
  the whole run).
- The same drc run on run 28's final (ad3e6e6, rebuilt in run 29), from a
  work tree of this commit whose build folder held that final: FAIL,
  ``rule/M4.S.2``, 4 markers, at (374.509, 47.376 to 47.400), (374.533,
  47.376 to 47.400), (374.749, 46.752 to 46.776) and (374.716, 46.752 to
  46.776) um, the places where ``check-metal-gaps`` measured 24.0 and
  33.0 nm in run 29 (551 s). Whether that final's other gaps (M4 at
  458.252, 58.284 um, M5 at 458.844, 34.777 um, and the next-track gaps)
  lay in the drawn windows was not read.
- ``--only drc`` at seeds 2, 3 and 4 on the new final, each with its own
  ``--out``: PASS at each, 3 of 3 items (896, 642 and 807 s, one after another beside the second whole run below); how many distinct windows the five draws cover together was not counted.
- A second whole sign-off run (``signoff run signoff/elgon_gfpm.toml -j 8
  --out build/signoff/full2``) after the routing row was removed: SIGNOFF PASS, 29 checks passed and none failed (not applicable: frozen, antenna, rebuilt, levels, faults); routing passed with 6 of 6 items, and the figures equal the first run's (setup +3.3 ps, hold +4.3 ps, 23,441 um2 of cells); it took 1 h 13 min beside the drc draws and, in its first minutes, the views.

Views and project checks
------------------------

In the same ``make signoff``: the views took 915 s, and ``views-check``
passed (the LEF, the three Liberty views and SPEF files agree with the
netlist's 1,215 ports, and the pin order with the LEF), with its selftest.
The project checks took 817 s and passed: ``check-metal-gaps`` and its
selftest, ``check-layout`` (SRAM clock offset 112.8 ps at SS), ``scan-shift``
(16 chains shift), ``x-check`` and each selftest. ``make signoff`` exited
with an error, from the sign-off run's FAIL on the removed row; its whole
time with every stage reused was 1 h 48 min.

Time of ``make signoff`` from a clean checkout
----------------------------------------------

The stages up to the Vt ECO took 3 h 42 min in run 29; with this run's
slew ECO (56 min), final (8 min), sign-off run (1 h 19 min), views (15 min)
and project checks (14 min), the whole is about 6 h 34 min, over the six
hours of the requirements (row ``signoff_run_time``).

CI
--

``.ci/run`` on a clean clone of 27f5748 (6 jobs on 11 cores, alone, empty
HOME) passed in 28 min (1,712 s).
