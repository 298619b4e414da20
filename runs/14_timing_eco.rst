14 Timing ECO on the routed database
====================================

``make timing_eco`` at commit e64d2d6, on the filled route of run 12. The ECO
is two stages. ``eco_repair`` makes the edits and gives the changed nets new
global-route guides, and ``timing_eco`` routes those nets, fills and times
the result on extracted wires.

Extraction
----------

The first attempt showed that the flow had never timed a routed layout on its
wires. ``extract_parasitics`` keeps its result in the database, and the
timer reads it only through ``write_spef`` and ``read_spef``. The final
report, the views, ``check-layout`` and the layout ECO therefore timed the
routed layout with no wire at all. The procedure ``extract_routed`` in
``flow/lib/parasitics.tcl`` now extracts with the platform's via
resistances, writes the SPEF and reads it back at each corner. On run 12's
layout the flow's figures then equal the sign-off's:

.. code-block:: text

   timing ECO routed: setup -30.5 ps (TNS -263.7 ps) at SS, hold -124.1 ps at SS, -119.9 ps at FF, 161460 instances

The SRAM clock lead, which ``check-layout`` gave as 96.7 ps at SS in run 12,
is 129.8 ps at SS on the wires, 20 ps over the window of 100 to 110 ps. The
west RX macros' address path (the setup miss of run 12) loses that lead from
its cycle.

Repairs
-------

Each edit answers a failing item of run 12's sign-off run. Every cell that
was there stays in place, since the cells that stay are locked while the
detailed placer legalizes the new and resized ones.

.. list-table::
   :header-rows: 1

   * - Edit
     - Result in the session
   * - SRAM branch: each delay buffer tried as BUFx2, BUFx3, BUFx4 and
       BUFx6f, nearest to 104 ps kept
     - ``sram_clock_delay1`` and ``sram_clock_delay2`` as BUFx4. The lead is
       102.9 ps at SS and 82.8 ps at FF (it was 129.8 ps at SS).
   * - Clock leaves whose far pins exceed 52 ps at SS: a copy of the leaf
       buffer, fed from the same net, takes the group beyond the widest gap
     - 10 leaves split. The worst was the TX FIFO read clock's leaf to
       ``txr_data``, at 125.6 ps, which spans 122 um.
   * - A buffer at ``core_rst_n``, ``reg_rst_n`` and ``framer_rx_data[105]``
     - 3 buffers. Setup is -19.9 ps at SS after the clock edits.
   * - Setup by Vt swaps and larger cells only
     - 105 cells swapped to SLVT. Setup is -7.7 ps, TNS -43.1 ps, 11 endpoints.
   * - A buffer halfway along each data net whose far pin exceeds 290 ps
       at SS
     - 18 buffers (``rxo_data``, ``txr_data``), worst 386.3 ps before.
   * - Hold: a chain of HB4xp67 in front of each endpoint under 10 ps of
       slack at FF or SS, counted from its slack at each corner and the
       cell's smallest delay (28.5 ps at FF, 50.3 ps at SS), within the
       endpoint's setup slack at SS
     - 7,706 cells on 6,861 endpoints. One endpoint
       (``u_rx_extract.u_word_backlog.slot_data[1][105]``) has no setup
       slack to spare and got none.

The stage ended with 7,737 cells added, 101 resized and 7 moved, 14,803 nets
to route again (each with a guide), 1.0% SLVT and 63.5% of the placeable
area. Timed with the new nets still unrouted, hold was 15.8 ps at SS and
-2.6 ps at FF.

Why the resizer's own hold repair was not used
----------------------------------------------

Three trials of ``repair_timing -hold`` on the routed database failed, each
for a reason in the tool:

- With the routed wires read from the SPEF, a net that the resizer changes
  has no estimate. A hold buffer then took the old wire's delay away with
  it. After 8,700 buffers the worst hold slack had not moved (-82.2 ps) and
  the total had moved by under 2%. That run was stopped.
- With the source set to detailed routing, ``insert_buffer`` stopped on a
  floating point exception until the detailed placer had run in the
  session, and then ``repair_design`` stopped with RSZ-0074 on a net whose
  three pins share one routing cell (``_001527_``).
- With every net estimated on a new global route, the same RSZ-0074 stopped
  the run, and the estimate read like no wire at all (setup +133.3 ps).

The edits above keep every net whose pins do not change, so the routed wires
time them, and take no decision from a net without a wire.

Detailed route
--------------

``timing_eco`` runs the router on ``eco_repair.odb`` in a session of its own,
with 8 threads. Pin access took 20 minutes, as for the whole route. The first
iteration then kept the pace and the memory of run 12's full route, and its
violation count went far past that route's:

.. list-table::
   :header-rows: 1

   * - Share of iteration 0
     - Run 12's full route: minutes, violations, memory
     - Timing ECO: minutes, violations, memory
   * - 10%
     - 4.5, 0, 16.3 GB
     - 4.9, 0, 26.5 GB
   * - 20%
     - 8.7, 0, 26.3 GB
     - 9.3, 0, 43.7 GB
   * - 30%
     - 15.1, 11,568, 33.4 GB
     - 20.7, 2,165,800, 45.0 GB
   * - 50%
     - 25.4, 11,568, 37.0 GB
     - 33.2, 2,165,800, 46.2 GB

The router read 1,632,264 guides, against 1,580,655 for the full route. The
database still held the global route's guide of every net, so the router
was laying every net again over its old wires. With swap at 12 to 16 GB the
run slowed, and it was stopped at half of its first iteration, 65 minutes
in.

A trial then took the guides off the 152,186 nets that keep their wires.
The router read 107,095 guides and assigned tracks to 47,735 vertical and
36,703 horizontal wires, against 751,874 and 568,213 before, so it laid only
the changed nets. It ran with 4 threads beside a sign-off run, and was
stopped when it passed 16 GB early in its first iteration, to keep the
machine's memory for both. ``timing_eco.tcl`` now takes those guides off
before it routes.

``make timing_eco`` then ran that way with 8 threads and the machine to
itself (commit 9c0d843). It routed only the changed nets, but its first
iteration kept the pace and memory of a full route, and it counted the same
number of violations:

.. code-block:: text

   timing ECO: guides taken off 152186 routed nets, 14803 nets to route
   [INFO DRT-0157] Number of guides:     107095
   [INFO DRT-0184] Done with 47735 vertical wires in 17 frboxes and 36703 horizontal wires in 4 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:04:44, memory = 26141.49 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:08:51, memory = 43452.01 (MB).
       Completing 30% with 2166278 violations.
       elapsed time = 00:19:39, memory = 45824.51 (MB).

The first iteration ended after 72 minutes with 5,544,221 violations, against
51,647 for run 12's full route at the same point:

.. list-table::
   :header-rows: 1

   * - Share of iteration 0
     - Minutes
     - Violations
     - Memory
   * - 30%
     - 19.7
     - 2,166,278
     - 45.8 GB
   * - 60%
     - 39.8
     - 3,460,210
     - 44.3 GB
   * - 90%
     - 61.7
     - 4,761,766
     - 42.3 GB
   * - 100%
     - 72.1
     - 5,544,221
     - 41.8 GB

The old guides were not the cause, then. The count grows with the share of
the die done, so the violations lie all over it, not around the 7,737 new
cells alone. After the iteration the router printed 306 lines such as
``Error2: bp.y() >= ep.y()( 18945 46323 ) ( 18945 46323 )``, which name
wire segments of zero length. Since the router laid only the changed nets,
those segments come from the wires that stayed. The run was
stopped before the router wrote its report of violation types, 5 minutes
after the iteration ended, to land this work. The route has not been
repeated.

The ECO's edits therefore stand on no routed layout, and the sign-off
figures of run 12 still hold. A router that reads a routed database in a
new session does not keep its wires clean here. The next attempt holds the
nets that stay as special wiring, in a session that starts from the DEF,
so that the router sees them as fixed shapes, and routes only the changed
nets.

Sign-off beside the trial
-------------------------

``make signoff FINAL_FROM=fill SIGNOFF_JOBS=12`` started again on run 12's
layout (commit 3997f96), to read the keyed rows of ``signoff/pending``. It
was stopped after 47 minutes, to give the machine to the ECO's route. The
checks that had ended passed as in run 12: lock, size, design, structure,
grid, equiv, crossings, bench, coverage, lvs, gatesim, macros and placement. The project's checks ran
beside it. scan-shift, x-check and every selftest passed, but check-layout
read a SPEF that its own selftest was writing, and stopped (STA-1670). Each
bad case now writes a SPEF of its own. Run alone, check-layout gives:

.. code-block:: text

   PASS utilization 61.3% of the placeable area, limit 65%
   PASS SLVT 1523 of 157784 cells (1.0%), limit 28%
   PASS 16 SRAM clock pins and 1116 registers that write them
   FAIL SRAM clock offset 129.8 ps at SS, window 100 to 110 ps
   check: SRAM clock leads its writing registers by 98.9 ps at FF
