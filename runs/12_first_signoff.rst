12 First routed layout and whole sign-off run
=============================================

``make fill`` and then ``make signoff FINAL_FROM=fill SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` at commit 1daddf4, on the global-routed database of
run 11 (the global route's inputs are unchanged). The timing ECO was left
out, so the final database is the filled route.

Detailed route
--------------

Eight threads, with nothing else heavy on the machine for the first
iterations. The router took 3 hours 33 minutes in all and ended clean at its
seventh iteration, with a memory peak of 46.5 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations after it
   * - pin access
     - 19
     - n/a
   * - 0
     - 58
     - 51,647
   * - 1
     - 62
     - 9,318
   * - 2
     - 43
     - 7,588
   * - 3
     - 22
     - 194
   * - 4
     - 2
     - 14
   * - 5, 6
     - 0.5
     - 1, 1
   * - 7
     - 1
     - 0

.. code-block:: text

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 23:38:23, elapsed time = 03:09:37, memory = 42227.70 (MB), peak = 46492.06 (MB)
   Total wire length = 1204086 um.
   [INFO ANT-0002] Found 0 net violations.
   fill: done in 76 s
   final: done in 293 s

The first four iterations repeat run 11's figures exactly, as the pinned
thread count makes them. Iterations 4 to 7 cleared the last 194 violations in
four minutes. The signal wire is 1,204,086 um, of which 182,129 um on M2,
369,523 um on M3, 368,125 um on M4, 103,583 um on M5, 166,590 um on M6 and
14,134 um on M7.

The routed die is the floorplan's, 482.22 x 110.43 um (53,252 um2, core
50,710 um2). The sign-off gives 22,516 um2 of standard cells, and the
macros take 11,236 um2. 157,784 logic cells (taps, macros and fillers aside)
take 61.3% of the placeable area (``check-layout``), and 493,611 fillers
complete the rows.

.. image:: route.png
   :alt: Routed layout: M2 to M4 wiring over the logic band, the macro row along the south edge

Sign-off
--------

The whole run in both modes (``build/signoff/full``) took 1 hour 50
minutes with 12 jobs. Its lines, in the order they finished:

.. code-block:: text

   PASS  size         2 of 2 items passed, 82 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 112 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  crossings    9 of 9 items passed, 607 s
   PASS  coverage     3 of 3 items passed, 663 s
   PASS  placement    4 of 4 items passed, 1105 s
   PASS  lvs          7 of 7 items passed, 1848 s
   PASS  bench        12 of 12 items passed, 2034 s
   PASS  gatesim      16 of 16 items passed, 2296 s
   PASS  grid         7 of 7 items passed, 2326 s
   PASS  drc          3 of 3 items passed, 2796 s
           note: the deck ran on 118 of the die's 588 windows; --seed draws others
           note: 51830 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  macros       7 of 7 items passed, 2834 s
   PASS  mutants      2 of 2 items passed, 2866 s
   PASS  power        4 of 4 items passed, 3051 s
   FAIL  electrical   10 of 13 items passed, 3130 s
           fail slew/func/SS: 17 pins over; worst rxo_data[67]$_DFF_P_/D 0.3863 ns (at most 0.32), rxo_data[65]$_DFF_P_/D 0.3822 ns (at most 0.32)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: core_rst_n, framer_rx_data[105], reg_rst_n
   PASS  parasitics   3 of 3 items passed, 3134 s
   FAIL  slack        32 of 39 items passed, 3142 s
           fail setup/func/SS: -0.030532 ns (at least 0), u_rx_fifo.head_valid$_SDFF_PP0_/QN to u_rx_fifo.u_banks.g_column[0].u_even.u_macro/addr_in[2]; 30 of 59782 endpoints miss, by 0.2494 ns in all
           fail hold/func/SS: -0.12414 ns (at least 0), u_tx_ingress.beat_data[163]$_DFF_P_/QN to u_rx_fifo.u_banks.g_column[2].g_half[1].hold_data[29]$_DFF_P_/SI; 535 of 59766 endpoints miss, by 12.28 ns in all
           fail hold/func/FF: -0.11991 ns (at least 0), (the same path); 1500 of 59766 endpoints miss, by 35.93 ns in all
   PASS  corners      11 of 11 items passed, 3142 s
   FAIL  rtl          4 of 6 items passed, 3804 s
           fail registers: 4758 of 25964 registers' next states differ from the RTL
           fail macros: 592 of 1200 macro inputs differ from the RTL
           note: 4025 registers of the RTL have no partner
   FAIL  clocks       14 of 16 items passed, 5159 s
           fail slew/func/TT: 119.98 ps (at most 60), txr_data[255]$_DFF_P_/CLK; 15 of 29309 pins over
   PASS  sdc          23 of 23 items passed, 5161 s
   FAIL  ir           0 of 2 items passed, 5303 s
           fail drop/VDD: 4.5381 % (at most 3), 31.8 mV at u_rx_fifo.u_banks.g_column[1].u_odd.u_macro (149.85, 23.328)
           fail drop/VSS: 4.224 % (at most 3), 29.6 mV at u_rx_fifo.u_banks.g_column[1].u_odd.u_macro (149.85, 22.944)

The shift mode's slack and clock items fail on the same paths and pins as
the functional mode's, and hold fails at TT (849 endpoints) between SS and
FF. Paths that touch the SRAMs rest on their typical-only view, so the
setup miss into the macro address is an estimate.

The routing check, whose own detailed check ran strip by strip, ended last:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 6621 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_gbps=288 synth_cells=1.3404e+05 die_area_um2=53252 core_area_um2=50710 cell_area_um2=22516 wire_length_um=1.2041e+06 power_mw=191.03 ...
   SIGNOFF FAIL elgon_gfpm (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 1 hour 50 minutes. Its verdict is FAIL, not OPEN: the keyed
rows of ``signoff/pending`` for these items were written while the run was
going, and no run has read them since. The figures are in
``runs/signoff.csv``, written by this run's ``--record``.

Violations by class
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Cause
   * - Setup at SS
     - -30.5 ps, 30 endpoints, TNS -0.25 ns
     - The RX read address: ``head_valid`` through the word rule and the
       read enable into the read pointer, then five wire buffers along the
       macro row to the west column's address pins. The SRAM clock's lead
       (96.7 ps at SS) is taken from this path.
   * - Hold
     - -124.1 ps at SS, -119.9 ps at FF; 535 (SS), 849 (TT) and 1,500 (FF)
       endpoints
     - Scan hops from registers on the free tree (clock at 0.26 ns at FF)
       into gated leaves (0.43 ns), such as ``u_tx_ingress.beat_data`` into
       the RX banks' holding registers. The timing ECO, which repairs hold
       on the routed database, was not run.
   * - Data slew
     - 17 pins over 320 ps at SS, worst 386 ps
     - The RX egress registers ``rxo_data`` behind long wires.
   * - Clock slew at TT
     - 15 of 29,309 clock pins over 60 ps, worst 120 ps
     - Leaves of the TX gearbox registers ``txr_data``.
   * - Port buffers
     - ``core_rst_n``, ``reg_rst_n`` and ``framer_rx_data[105]``
     - These inputs reach logic with no buffer at the port.
   * - Routing
     - 0 router violations; see the sign-off line above
     - 
   * - Antenna
     - not judged: the kit has no antenna rules
     - 
   * - DRC, LVS
     - pass (DRC on 118 of 588 windows drawn by the check; LVS traces metal
       to the pins, since the kit has no LVS deck)
     - 
   * - IR drop
     - 4.54% on VDD and 4.22% on VSS, against 3%
     - The worst point is under the RX macros, each charged 3 mW, far from
       the M9 pins.
   * - Netlist against the RTL
     - 4,758 register next states and 592 macro inputs differ; 4,025 RTL
       registers have no partner
     - Synthesis renames and merges registers (pending row
       ``rtl_register_names``); ``equiv`` proves the netlist equal to the
       synthesized one.
   * - Crossings, structure, equivalence
     - pass
     - 

Project checks
--------------

The project's own checks ran on the same layout, side by side
(``make -k -j 3 FINAL_FROM=fill check-layout check-layout-selftest scan-shift
scan-shift-selftest x-check x-check-selftest``), while the sign-off run was
still in its routing check. ``make signoff`` then began the same checks one
after another, and was stopped there, since they had all ended. The Makefile
now runs them side by side as above. Every selftest failed on each of its bad
cases as it must (``check-layout``: SLVT 100.0%, SRAM offsets 85.8 and 477.3
ps, utilization 198.2%).

.. code-block:: text

   PASS utilization 61.3% of the placeable area, limit 65%
   PASS SLVT 1523 of 157784 cells (1.0%), limit 28%
   PASS 16 SRAM clock pins and 1116 registers that write them
   FAIL SRAM clock offset 96.7 ps at SS, window 100 to 110 ps
   check: SRAM clock leads its writing registers by 65.9 ps at FF
   PASS scan-shift: 16 chains shift with their length and inversion (310 s)
   PASS x-check: every control output known after reset (28 s)
   PASS x-check-selftest: every bad case failed

Its first run counted the fillers as logic and read 98.7% of the placeable
area and 651,395 cells. ``check-layout`` now counts only logic cells, as the
placement stages do, and gave the figures above. The SRAM clock's lead fell
from 105.3 ps after the clock tree (runs/10) to 96.7 ps routed, 3.3 ps under
the window. The final stage's own report (``final.timing.rpt``) still counts
the fillers in its utilization line.

What was not run
----------------

The timing ECO (``make timing_eco``), which would repair the hold misses on
the routed database. The ECO revision's layout and sign-off (run 13 took the
functional ECO's script through global route on this run's final database).
