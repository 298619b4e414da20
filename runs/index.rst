Runs
====

Each row is one run of the flow that decided something. Times are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps of setup uncertainty; up to
run 07 they are placed figures with ideal clocks, and run 08 gives the worst
figure after the clock tree, with hold at the fast corner (FF). Cells count
every placed instance, taps and repair buffers included, and areas are
standard cells, macros aside. Overflow is that of global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `01 first synthesis <01_first_synthesis.rst>`_
     - d040431
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 107,705
     - 14,765
   * - `02 first placement <02_first_placement.rst>`_
     - d040431
     - placement
     - -504.6
     - -524.3
     - not run
     - not run
     - not run
     - 112,330
     - 17,083
   * - `03 placement with timing repair <03_placement_repair.rst>`_
     - 7f5893f
     - placement
     - -285.3
     - -97.4
     - not run
     - not run
     - not run
     - 139,702
     - 19,676
   * - `04 extractor compaction in two stages <04_extract_split.rst>`_
     - bec9611
     - placement
     - -160.0
     - -22.5
     - not run
     - not run
     - not run
     - 140,868
     - 19,864
   * - `05 encapsulator inputs registered <05_encap_registers.rst>`_
     - 70b2650
     - placement
     - -221.8
     - -62.9
     - not run
     - not run
     - not run
     - 142,516
     - 20,163
   * - `06 slew limit of placement repair <06_slew_limit.rst>`_
     - 5aa24dd
     - placement
     - -124.0
     - -33.0
     - not run
     - not run
     - not run
     - 131,297
     - 19,135
   * - `07 unit fixes placed <07_unit_fixes.rst>`_
     - 6fc3f84
     - placement
     - -33.0
     - -0.38
     - not run
     - not run
     - not run
     - 140,753
     - 20,714
   * - `08 first clock tree and routing <08_first_route.rst>`_
     - a868605
     - global route
     - -70.3 (clock tree), -100.4 (global route)
     - -0.38, -0.60
     - -60.4 (clock tree), -127.6 (global route)
     - 0
     - not run
     - 159,832
     - 22,809
   * - `09 payload ring gated by block, routed <09_block_gates.rst>`_
     - 4f6acd5
     - detailed route (see the record)
     - -40.0 (clock tree), -40.8 (global route)
     - -0.67, -0.63
     - -62.0 (clock tree), -118.0 (global route)
     - 0
     - see the record
     - 162,994
     - 22,734
   * - `10 core clock pin at the middle of the north edge <10_clock_pin.rst>`_
     - 1a70505
     - global route
     - -26.2 (clock tree), -33.6 (global route)
     - -0.27, -0.42
     - -41.4 (clock tree), -116.7 (global route)
     - 0
     - not run
     - 161,464
     - 22,622
   * - `11 first detailed route to the end of its iterations <11_first_route.rst>`_
     - d3d3970
     - detailed route, four iterations; stopped in fill, nothing saved
     - -26.2 (clock tree), -11.7 (global route)
     - -0.27, -0.01
     - -41.4 (clock tree), -122.6 (global route)
     - 0
     - 194 (router, after iteration 3)
     - 161,460
     - 22,623
   * - `12 first routed layout and whole sign-off <12_first_signoff.rst>`_
     - 1daddf4
     - detailed route, fill, GDS, views and the whole sign-off run
     - -30.5 (sign-off, SS)
     - -0.25
     - -124.1 (SS), -119.9 (FF)
     - 0
     - 0 (router)
     - 161,460 and 493,611 fillers
     - 22,623
   * - `13 ECO read gate <13_eco_read_gate.rst>`_
     - 55626ed
     - ECO netlist, and layout through global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 134,059 (7 added)
     - n/a
   * - `14 timing ECO on the routed database <14_timing_eco.rst>`_
     - e64d2d6
     - ECO edits and guides; two routes of the changed nets stopped in or after the first iteration
     - -30.5 (routed, before); -7.7 (edits, changed nets unrouted)
     - -0.26, -0.04
     - -124.1 (SS) and -119.9 (FF) before; 15.8 (SS) and -2.6 (FF) with the changed nets unrouted
     - n/a
     - 5,544,221 (router, after iteration 0)
     - 169,197 (7,737 added)
     - not measured
   * - `15 timing ECO routed with the kept nets held <15_eco_route.rst>`_
     - 5c27c3c, 1742987
     - ECO route of 25,023 nets, fill, final, sign-off run (all checks but routing)
     - -104.2
     - -7.83
     - -32.7 (SS), -64.7 (FF)
     - n/a
     - 10 (router); sign-off drc fails (the GDS lost the router's patches)
     - 169,197 and 466,773 fillers
     - not measured
   * - `16 patched final, whole sign-off, second router session, closure ECO <16_closure_eco.rst>`_
     - c20ab8b (final), 7193d03
     - whole sign-off run of the patched final; second router session and final; closure ECO stopped in pin access
     - -43.8 (sign-off, whole run); -38.7 (flow, after the second session)
     - -0.35; -0.37
     - -64.7 (FF, sign-off); -66.4 (FF, flow, after the second session)
     - n/a
     - 1,517 router markers and 140 DRC markers (whole run); 64 DRC markers and 11 shorts after the second session
     - 169,197 and 466,773 fillers
     - 23,309
   * - `17 RX read enable registered ahead, with register names kept <17_rx_read.rst>`_
     - e19b564
     - new synthesis to detailed route
     - +17.2 (placed, timing-driven); +9.9 (clock tree); -24.3 at global route on placement estimates, +0.1 on the global routes; -6.0 routed, before any ECO; RX read into the macros +108.0 and +83.5 routed
     - 0.0; 0.0; -0.53; -0.006
     - -44.8 (FF, clock tree); -136.5 (FF, global route); -140.0 (FF, routed)
     - 0
     - 0 (router, after iteration 5)
     - 140,804 placed; 155,655 at global route
     - 17,761 synthesized
   * - `18 synthesis that repeats <18_synth_repeat.rst>`_
     - f55c511
     - synthesis, and global placement in the CI run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 137,607 synthesized
     - 18,099 synthesized
   * - `19 power grid for the static IR drop <19_power_grid.rst>`_
     - d623bd4
     - power grid alone; static drop estimated on run 16's layout and on the current level's placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `20 timing ECO routed by the router's incremental mode <20_incremental_eco.rst>`_
     - 62fc1d1, c68af62
     - ECO edits on run 17's filled route; three incremental routes of the 16,301 changed nets, each stopped at the 14 GB limit in the router's first iteration
     - -6.0 (routed, before); +7.3 (edits, changed nets unrouted)
     - -0.006; 0.0
     - -129.2 (SS) and -140.0 (FF) before; 7.0 (SS) and -29.5 (FF) with the changed nets unrouted
     - n/a
     - not reached
     - 164,706 (9,051 added)
     - not measured
   * - `21 clock tree built through the gates <21_clock_tree.rst>`_
     - 97bc98b
     - synthesis that repeats, fixed outline and denser grid, to global route
     - +33.1 (placed); -5.1 (clock tree); -8.6 on the global routes after repair
     - 0.0; -0.014; -0.036
     - +3.9 (FF, clock tree, 4,059 buffers); -4.3 (FF, global route, 2,468 more)
     - 0
     - not routed
     - 144,014 placed; 157,042 at global route
     - 18,099 synthesized
   * - `22 detailed route of the rebuilt level <22_route.rst>`_
     - 20dbc1e, 7329868
     - global route again with the wider setup repair, the detailed route (clean, 3 h 45 min, 47.7 GB) and a whole sign-off run of the plain route (SIGNOFF FAIL, 21 checks pass)
     - +20.9 on the global routes after repair; +14.4 routed, setup met at every corner by the sign-off
     - 0.0
     - -4.2 (FF, global route, 1,864 more buffers); -12.3 (FF, routed, 379 endpoints)
     - 0
     - 0 (router's checker)
     - 157,040 at global route
     - not measured
   * - `23 timing ECO routed by the router's incremental mode <23_timing_eco.rst>`_
     - d7ce14d
     - ECO on run 22's filled route (clock slew judged at TT, far groups a level below their buffer, SRAM lead by the branch buffers, 1,839 delay cells); the incremental route of 3,033 nets stopped at 1,346 markers on the FIFOs' holding-register gate nets after 4 h 11 min
     - +14.4 (routed, before); +14.4 (edits, changed nets unrouted)
     - 0.0
     - -12.3 (FF) before; -26.1 (FF) after the clock edits; +4.9 (FF) with the delay cells, changed nets unrouted
     - n/a
     - 1,346 after iteration 3 of the second attempt, not converging
     - 158,937 (1,897 added)
     - not measured
   * - `24 clock slew at the tree stage and on the global routes <24_tree_slew.rst>`_
     - dfa96d8, 9a0d88b
     - clock tree again from run 22's placement (small gates copied before the builder, clusters of 30, a slew step), a clock_slew stage on the global routes, the detailed route with 14 threads and jemalloc (clean, 2 h 17 min, 46.7 GB) and the final from the fill; whole sign-off run SIGNOFF FAIL with 24 checks passed (setup, hold and clock slew met everywhere; one gate-level run fails, electrical open)
     - +20.7 on the global routes after repair; +14.6 routed (sign-off)
     - 0.0
     - +10.8 (FF, global route, 4,453 more buffers); +0.1 (FF, routed, sign-off), met at every corner in both modes
     - 0
     - 0 (router's checker)
     - 158,326 at global route
     - not measured
   * - `25 RX keep rule, TX payload type and rate, scan enable, clock gate copies <25_rx_tx_repairs.rst>`_
     - 37db1fd, 1f44515
     - global route of the repaired RTL, stopped at the session's end in its hold repair; clock stage trials
     - +41.9 (placed); +13.8 (cts); +20.4 on the global routes after repair
     - 0
     - not read: the global route stage's hold repair was stopped near its end (see run 26)
     - 0
     - not run
     - 145,909 placed
     - not read (57.2% of the placeable area)
   * - `26 route of the repaired RTL, Vt ECO <26_route.rst>`_
     - 1f44515, 25b029b
     - global route with hold repair (5,150 iterations), detailed route (clean, 2 h 1 min, 47.6 GB), fill and final; sign-off --only timing and --only gatesim on the final from the fill; a Vt ECO stage (24 SLVT swaps)
     - +23.1 on the global routes; -5.1 routed (sign-off, 1 endpoint); +3.3 after the Vt ECO (flow)
     - -0.005 routed (sign-off); 0.0 after the Vt ECO (flow)
     - +9.4 (FF, global route, 5,962 more instances); +3.9 (FF, routed, sign-off); +4.4 (FF, flow, after the Vt ECO)
     - 0
     - 0 (router's checker)
     - 165,051 at global route
     - not read
   * - `27 slew ECO and whole sign-off of the Vt ECO's final <27_slew_eco.rst>`_
     - 25b029b, 398f6b1
     - whole sign-off run of the final from the Vt ECO (SIGNOFF OPEN, 27 checks passed, one slew pin open); a slew ECO stage whose incremental route ran out of memory twice
     - +3.3 (sign-off, routed)
     - 0.0
     - +3.9 (SS), +7.8 (TT), +4.4 (FF), sign-off, routed
     - n/a
     - 0 (sign-off routing, drc and lvs)
     - not read
     - 23,439.5 (sign-off)
   * - `28 slew ECO with held wires, whole sign-off of its final <28_held_route.rst>`_
     - 06448b8, f0ea1e4
     - slew ECO (14 slew buffers, one SRAM clock delay buffer, 54 nets routed with the rest held, 916 s); whole sign-off run of its final (SIGNOFF FAIL, 27 checks passed, routing failed on 25 spacing violations); views and project checks pass; functional ECO laid out (788 s)
     - +3.3 (sign-off, routed)
     - 0.0
     - +4.3 (sign-off, worst over modes and corners); +4.4 (FF, flow)
     - n/a
     - 25 routing-rule violations (sign-off routing); 0 (drc, lvs)
     - 657,947 (final netlist)
     - 23,441.2 (sign-off)
   * - `29 line-end gaps of run 28's final, check rounds for the held-wire route <29_check_rounds.rst>`_
     - f0ea637, 6218c97
     - rebuild to the Vt ECO (3 h 42 min); run 28's final rebuilt and measured by check-metal-gaps (11 line-end gaps under 40 nm on M4 and M5); slew ECO with check rounds stopped in its third round (round 1: 25 markers between a routed net and another, round 2: 9); no new final
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 line-end gaps on run 28's final (check-metal-gaps); no new final
     - n/a
     - n/a
   * - `30 slew ECO with check rounds to its end, sign-off of its final <30_clean_final.rst>`_
     - 6218c97 (flow)
     - slew ECO with four check rounds (markers between a routed net and another: 25, 9, 1, 0; 3,350 s); final; check-metal-gaps passes over the whole die; whole sign-off run (SIGNOFF FAIL only on the row of run 28's violations, which no longer failed), then with that row removed SIGNOFF PASS (29 checks); views and project checks pass
     - +3.3 (sign-off, routed)
     - 0.0
     - +4.3 (sign-off, worst over modes and corners); +4.4 (FF, flow)
     - n/a
     - 0 (sign-off routing, drc at five draws, lvs; check-metal-gaps)
     - not read
     - 23,441 (sign-off)
