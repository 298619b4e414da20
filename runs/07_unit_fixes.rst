07 Unit fixes placed
====================

``make place`` at commit 6fc3f84, after four RTL changes aimed at run 06's
failing groups: the delineation loop as one AND-OR select over one-hot table
entries (958df1e), the encapsulator's fill, ready and spill decisions copied
per load group and decided a cycle ahead (9d8f1e3), the extractor's
compaction in three stages (4febce2), and the core reset retimed beside the
RX FIFO, egress, gearbox and counters, with the frame queue's select split by
quarter (19445f7). The same run is the first with the scan enable buffered by
placement repair and with the synchronizer flops listed by their source file.

.. code-block:: text

   synth: 40 synchronizer flops
   scan: 29259 flops swapped for scan flops, 36 synchronizer flops kept
   repair_design:      worst setup slack at SS -251.9 ps, TNS -29785.4 ps, 140747 instances
   repair_timing LVT:  worst setup slack at SS -160.9 ps, TNS -9580.6 ps, 140753 instances
   repair_timing SLVT: worst setup slack at SS -34.1 ps, TNS -410.9 ps, 140753 instances
   place: worst setup slack at SS -33.0 ps, TNS -379.4 ps
   place: utilization 57.5% of the placeable area
   place: 466 of 137227 cells SLVT (0.3%, limit 28%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Synthesized cells
     - 121,521
     - 128,480
   * - WNS at SS (ps)
     - -124.0
     - -33.0
   * - TNS at SS (ns)
     - -33.0
     - -0.38
   * - Placed instances
     - 131,297
     - 140,753
   * - Utilization of the placeable area
     - 56.9%
     - 57.5%
   * - Scan flops, chains
     - 26,272, 15 x 1,682 and 107
     - 29,259, 15 x 1,944 and 99

The placed slack is now within the plan's 44 ps. The worst paths start at
``core_in_reset`` and end at the gearbox's ``select_slots`` (-33 ps) and the
delineator's ``s1_ahead_three`` (-20 ps). Synthesis merged the gearbox's own
reset copy with ``core_in_reset``, which holds the same value, so that copy
drives the reset across the die from the register block, through eleven
buffers and 765 ps. The next group is the realign's ``held`` register at
-20 ps.

The sign-off function checks ran on this RTL: ``--only design,bench`` gave
design 14 of 14 and bench 12 of 12 items, with ``bench_throughput_gbps=288``,
and ``--only coverage,mutants`` passed both, with three survivors
(``chain_table.sv:50``, ``rx_extract.sv:769`` and the reset of the
delineator's ``s4_valid``).

The placed figures have no clock tree. Run 08 takes this database on.
