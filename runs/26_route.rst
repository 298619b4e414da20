26 Route and sign-off of the repaired RTL
=========================================

This run took run 25's rebuild of the repaired RTL (1f44515, whose flow
inputs are unchanged since) from its clock_slew database through the global
route, the detailed route, fill and final, and ran the whole sign-off on it.
The stages up to clock_slew were reused by their stamps, since their inputs
hash the same.

Global route
------------

``make global_route`` ran with 14 threads (``FLOW_THREADS=14``) in 5,023 s
(84 min), most of it in the hold repair::

    global route: worst setup slack at SS -30.7 ps, TNS -488.0 ps, 159060 instances
    repair_design: worst setup slack at SS -30.7 ps, TNS -488.0 ps, 159081 instances
    repair_timing: worst setup slack at SS 20.4 ps, TNS 0.0 ps, 159089 instances
    [INFO RSZ-0046] Found 4887 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    repair_timing hold: worst setup slack at SS 20.4 ps, TNS 0.0 ps, 165051 instances
    global route: worst hold slack at FF 9.4 ps
    global_route: worst setup slack at SS 23.1 ps, TNS 0.0 ps
    global_route: utilization 62.4% of the placeable area
    global_route: 5101 of 161329 cells SLVT (3.2%, limit 28%)

The hold repair found 4,887 endpoints under its 15 ps margin (worst
-24.8 ps, TNS -2,199 ps, taken over both corners), and ended after 5,150
iterations in two passes with 5,962 more instances (1.3% more area) and the
worst endpoint 13.1 ps above the limit, under its margin, which RSZ-0064
reports. Its log holds the worst endpoint
``u_gfp_encap.u_payload_packer.g_slot[6].g_byte[29].ring_byte[7]/SI`` at
-2.39 ps for about 4,800 iterations, while the repair worked through the
others; it mended it at about the 4,890th. Run 25 had stopped the same
stage there. Global routing had no overflow (1,534,504 um), and the five
inputs of run 25 were buffered at their ports.

Run 24's global route stage, on the earlier RTL, ended at +20.7 ps of setup
and +10.8 ps of hold at FF with 4,453 hold buffers.

Detailed route
--------------

``make route`` ran alone on the machine with 14 threads and jemalloc
(``ROUTE_THREADS=14``). The stage took 7,254 s (2 h 1 min), of which the
detailed route took 1 h 53 min 3 s. It ended with no violation of the
router's checker and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 23:58:26, elapsed time = 01:53:03, memory = 7340.75 (MB), peak = 47553.30 (MB)
    [INFO ANT-0002] Found 0 net violations.

.. list-table:: Detailed route, run 24 against run 26 (both 14 threads, jemalloc)
   :header-rows: 1

   * - Step
     - Run 24 time, violations after
     - Run 26 time, violations after
   * - Pin access
     - 7 min 4 s
     - about 6 min
   * - Iteration 0
     - 29 min 13 s, 53,419
     - 25 min 49 s, 57,608
   * - Iteration 1
     - 39 min 22 s, 9,740
     - 33 min 19 s, 10,832
   * - Iteration 2
     - 31 min 37 s, 7,565
     - 29 min 30 s, 8,998
   * - Iteration 3
     - 21 min 17 s, 223
     - 15 min 48 s, 352
   * - Iterations 4 and later
     - 4 min 56 s in all, 6, 2, 2, then 0
     - 8 min 28 s in all, 19, 10, 7, 7, then 0
   * - Peak memory
     - 46.7 GB
     - 47.6 GB
   * - Stage
     - 2 h 17 min
     - 2 h 1 min

The peak came in each of the first iterations' batches, and nothing else ran
beside the route. At 47.6 GB the route used about all of the machine's
memory, so a route at 14 threads on this die has no room to spare.

Fill, final and sign-off of the final from the fill
---------------------------------------------------

``make fill`` took 283 s and ``make final`` (from the fill) 524 s. The flow's
own timing read setup -5.1 ps at SS (one endpoint,
``u_gfp_encap.words_left[1]/D``) and hold +4.4 ps at FF. The whole sign-off
run started beside the views and the project checks and was killed by the
machine's memory guard (its own process at 18.8 GB, about 46 GB in all), so
it gave no verdict. Groups then ran alone on that final:

- ``--only timing`` (2,669 s): SIGNOFF FAIL. corners, parasitics, clocks,
  sdc, constrained and exceptions passed; slack failed on setup -5.126 ps at
  SS in func (1 of 61,844 endpoints, from ``u_tx_fifo.u_queue.head_valid``),
  hold +3.9 ps; electrical failed on 13 pins over 320 ps at SS (worst
  ``place5188/A`` 360.3 ps); the port buffers passed.
- ``--only gatesim`` (1,123 s): all gate-level runs passed on the synthesized
  and the final netlist, ``registers`` with seed 2 included.

Vt ECO
------

A new stage, ``vt_eco`` (flow/elgon_gfpm/vt_eco.tcl), swaps the data cells of
paths under 5 ps of setup at SS and the drivers of pins over 300 ps of slew
at SS to their SLVT twins, which keep every pin and wire, and the final now
comes from it (``FINAL_FROM ?= vt_eco``). It took 256 s and swapped 24
cells::

    vt ECO: routed setup -5.1 ps at SS, hold 4.4 ps at FF
    vt ECO: round 1 swapped 13 cells, setup 3.3 ps at SS, hold 4.4 ps at FF
    vt ECO: slew round 1, 19 pins over 300 ps at SS, 11 drivers swapped, setup 3.3 ps at SS, hold 4.4 ps at FF
    vt ECO: slew round 2, 5 pins over 300 ps at SS, 0 drivers swapped, setup 3.3 ps at SS, hold 4.4 ps at FF

The final from it (525 s) reads setup +3.3 ps at SS and hold +4.4 ps at FF
in the flow's own timing. Five pins stay over the aim, one over the limit
(``u_rx_fifo.u_banks.g_column[3].read_data[15]/D``, 324.1 ps), which a Vt
swap cannot mend. The stage's floor error (setup under 0 or hold under 2 ps)
has not been seen to fail on a bad input.

Not run
-------

No whole sign-off run of the final from the Vt ECO; its timing run was
started and stopped at the session's end. The views and the project checks
of this layout, and the functional ECO revision's layout and sign-off, did
not run.
