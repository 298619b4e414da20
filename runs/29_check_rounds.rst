29 Line-end gaps on run 28's final, and check rounds for the held-wire route
============================================================================

This run rebuilt the flow from a clean checkout of the current RTL on a new
machine (``make vt_eco``, every stamp the same as run 26's and run 28's:
route ``159f2192152e9323``, Vt ECO ``eb7f81e9c039c174``), measured the
line-end gaps of run 28's final, and ran the slew ECO with check rounds
after its held-wire route. The slew ECO did not finish in this session, so
there is no new final database, GDS or sign-off run.

Rebuild
-------

``make vt_eco`` from a clean build folder, alone but for CI (14 threads for
the detailed route): synth 193 s, floorplan 14 s, pdn 109 s, place 540 s,
clock_tree 463 s, cts 555 s, clock_slew 273 s, global_route 4,587 s, route
6,109 s (no violation at its end; the make run's peak resident set was
48.6 GB), fill 253 s and vt_eco 210 s: 3 h 42 min in all.

Line-end gaps on run 28's final
-------------------------------

The final of ad3e6e6 (run 28) was built again from that commit: a work tree
of ad3e6e6 took this run's Vt ECO database and stamps and ran ``make final``
(slew ECO 1,374 s beside other work, final 391 s). Its slew ECO printed run
28's figures again (15 buffers, 54 nets routed, SRAM lead 112.8 ps at SS,
no pin over 320 ps).

``check-metal-gaps`` (``scripts/check_metal_gaps.py``, 28 s on the whole
die) failed on that ``final.gds``::

    FAIL check-metal-gaps: M4: 8 line-end gaps under 40 nm among 202437 merged shapes, the smallest 12.0 nm
      M4 gap 12.0 nm along, 24.0 nm across, edges of 22.2 and 22.2 nm, at (365.407, 46.740) um
      M4 gap 18.0 nm along, 0.0 nm across, edges of 24.0 and 24.0 nm, at (458.252, 58.284) um
      M4 gap 24.0 nm along, 0.0 nm across, edges of 24.0 and 24.0 nm, at (374.521, 47.388) um
      M4 gap 24.0 nm along, 24.0 nm across, edges of 17.2 and 17.2 nm, at (353.273, 47.268) um
      M4 gap 24.0 nm along, 24.0 nm across, edges of 17.2 and 17.2 nm, at (362.569, 45.108) um
      M4 gap 24.0 nm along, 24.0 nm across, edges of 17.2 and 17.2 nm, at (376.745, 45.540) um
      M4 gap 33.0 nm along, 0.0 nm across, edges of 24.0 and 24.0 nm, at (374.733, 46.764) um
      M4 gap 36.0 nm along, 24.0 nm across, edges of 7.2 and 7.2 nm, at (351.235, 45.348) um
    FAIL check-metal-gaps: M5: 3 line-end gaps under 40 nm among 41198 merged shapes, the smallest 16.0 nm
      M5 gap 16.0 nm along, 24.0 nm across, edges of 21.0 and 21.0 nm, at (377.220, 46.603) um
      M5 gap 24.0 nm along, 0.0 nm across, edges of 24.0 and 24.0 nm, at (458.844, 34.777) um
      M5 gap 33.0 nm along, 24.0 nm across, edges of 10.5 and 10.5 nm, at (89.028, 49.077) um
    check-metal-gaps: M6: 12258 merged shapes, no line-end gap under 40 nm
    check-metal-gaps: M7: 1004 merged shapes, no line-end gap under 40 nm

"Along" is the gap along the track, "across" the distance between the two
edges across it (0 on one track, 24 nm on the next). The places on one track
are the kit's M4.S.2 and M5.S.2 (40 nm), those on the next track M4.S.3 and
M5.S.3. Every place lies beside the slew ECO's new buffers (x about 89, 351
to 377 and 458 um), and several are places of run 28's routing violations
(for example 458.252, 58.284 and 374.521, 47.376). The sign-off's drc check
had passed this layout; its windows and its deck were not read further, and
the row ``drc_line_end_gaps`` of ``signoff/pending`` states the miss with a
``tool:`` reason. ``check-metal-gaps-selftest`` fails on its three bad cases
(an end-to-end gap of 30 nm, a stepped line end of 10 and 14 nm edges, a
next-track gap of 34 nm whose corners lie 41.6 nm apart) and passes its
clean case.

Check rounds for the held-wire route
------------------------------------

The slew ECO's finishing session (and the functional ECO's) now checks the
router's rules on its laid database, where every net is a regular net, and
sends the nets of the markers back to the route session
(``flow/lib/held_route.tcl``, ``HELD_ROUTE_ROUND``, at most four rounds).

- First attempt: ``drt::check_drc`` in the finishing session over the routed
  nets' area was killed by the kernel at 37 GB while it read the whole
  design with its 1.6 million guides.
- The checker now runs in a session of its own
  (``flow/lib/held_route_check.tcl``) on a copy in which only the routed nets
  and the nets with a shape within 1 um of theirs keep their wires (11,780 of
  161,838 in round 1) and no net has guides. It still rose to about 36 GB at
  8 threads over the area of (40.0, 0.0) to (470.4, 110.3) um, and took
  about five minutes; a run beside CI left 5 GB of the machine free.
- Round 1 (the same route as run 28's, 54 nets) gave 291 markers: 25
  between a routed net and another, the count of run 28's sign-off routing
  check, 8 on one routed net alone, and 258 on held nets alone, nearly all
  end-of-line keep-out and metal spacing on one net. The 25 named 21 nets,
  12 of them held until then; round 2 routed 66 nets.
- Round 2 (66 nets, no router marker in the session) gave 9 markers between
  a routed net and another, at three places (``_001775_`` and ``net8948`` on
  M5 at 361.1, 46.7 um; ``odd_wdata[53]`` and ``wr_data[209]`` of the TX
  FIFO on M4 at 374.0, 46.8 um; ``_063479_`` and ``net8960`` on M2 at 425.9,
  30.9 um), 13 on one routed net alone (``net13739``, ``scan_enable_0_1589_out``,
  ``slew_eco_net_14``) and 305 on held nets alone.

Markers on one net alone come as often on held nets as on routed ones, and
rerouting does not take them away, so a round that acts on them runs out of
rounds. The rounds now act only on markers between a routed net and another
(6218c97) and count the others. The stage was stopped in its third round
when this rule changed, and has not run to its end with it: the new slew
ECO, its final and its sign-off are for the next session. Whether the
sign-off's routing check counts the one-net markers of the laid nets, as it
did not count those of run 27's final, is not known until then.

CI
--

``.ci/run`` on a clean clone passed in 23 min at aea01c5 (6 jobs on 11
cores, beside the global route) and in 30 min at 217c7b6 (4 jobs on 7
cores), and at 6218c97, the last change to the flow, in 24 min (6 jobs on
11 cores, alone).
