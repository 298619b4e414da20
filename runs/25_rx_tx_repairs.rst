25 RX keep rule, TX payload type and rate, scan enable, clock gate copies
=========================================================================

This run repaired the RTL for four behaviours that failed the specification
and took the repaired RTL through synthesis, placement and the clock stage,
with trials of the scan enable's timing and of the clock gates' copies. No
layout of the repaired RTL is routed yet.

RTL repairs
-----------

Each repair has a bench run written from the specification, which fails on
the RTL before it and passes after it.

- 26c4201, ``rx_extract``. A new frame was kept only with three FIFO word
  credits (``word_at_least[3]``, four for a second new frame), whatever the
  running frame still wrote, so with ``client_rx_tready`` held low 257 of
  258 fitting 64-byte frames were delivered and a 160-byte frame that met
  one free word was dropped instead of cut short. The word flag is now
  picked by the running frame's remaining words. A frame dropped for room
  had also already taken the beat's one byte shifter, so a later frame that
  the rule keeps was dropped. The next beat's lane-frame room is now worked
  out a cycle ahead, and the shifter goes to the beat's last frame when the
  lane frame finds no room.
- c48fa1f, ``gfp_encap``, ``payload_packer``, ``line_packer``. The payload
  header was made from ``payload_type`` when the frame's first word was
  packed, so frames packed before a load, or waiting through a TX_ENABLE
  pause, carried the old type. The packer now leaves a four-byte gap ahead
  of each frame, and the line packer places the type and tHEC there in the
  beat that builds the core header, ahead of the scrambler. The read side's
  skipped slot after a spilled last word is gone, and the line packer has
  12 frame slots instead of 8.
- 37db1fd, bench. ``rx_keep``, ``tx_type`` and ``tx_rate``.

.. list-table:: The bench runs on the RTL before and after the repairs
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``rx_keep``
     - 16 errors: 5 of 7 short frames delivered and RX_OVERFLOW 2; 257 of
       258 64-byte and 33-byte frames; 103 whole and no cut 160-byte frame;
       172 of 174 frames behind 171 96-byte ones
     - pass: 6 of 7 and RX_OVERFLOW 1; 258; 103 whole and one cut after 32
       bytes; 174
   * - ``tx_type``
     - a frame built after the load carries the old type in 15 of 15
       trials, and a frame sent after a pause in 5 of 8
     - pass
   * - ``tx_rate``
     - 64-byte frames one every 3.00 cycles with 2,700 idle frames, 32, 96
       and 128-byte frames every 2, 4 and 5 cycles
     - pass: every 2.25, 1.25, 3.25 and 4.25 cycles, no idle frame where the
       line is the limit

``make function`` at 37db1fd (6 jobs) passed lock, design, bench (15
items, 456 s), coverage (99.9% of lines and 99.8% of branches, 468 s) and
mutants (28 of 30, 20 of 20 in control, 1,234 s). Two mutants survived::

    survivor 7 (all): rtl/rx_extract.sv:812: '6'(j) < live_run_length' stuck at 1, in the logic of u_rx_extract.first_lanes
    survivor 20 (all): rtl/gfp_encap.sv:101: u_gfp_encap.large_word stuck at 0 in '!large_word', in the logic of u_gfp_encap.ring_room

``make bench-selftest`` failed every bench case, as it must. ``.ci/run``
passed on a clean clone of 8e39610 in 34 min on 4 cores.

Synthesis and placement
-----------------------

``make synth`` of the repaired RTL took 268 s and gave 139,545 cells of
18,389.19 um2 (137,607 and 18,098.78 um2 before), so the fixed outline
starts at 48.8% of the placeable area.

The scan enable
---------------

``scan_en`` was first timed in both modes, with no case analysis (0174367).
Repair then strung its net of 29,956 pins into a chain of about 25 buffers,
670 ps from the pin at SS, and placement of the earlier RTL ended at
-95.4 ps with TNS -259.7 ns, every miss at a ``SE`` pin. A tree built at
placement (b2e6aa8: 16 pins a leaf buffer, 8 buffers a level above, the top
buffer at the pin) took that placement to +45.2 ps, TNS 0, and the
repaired RTL's placement to +37.4 ps, TNS 0, 57.2% of the placeable area and
93 SLVT cells, with 1,896, 237, 30, 4 and 1 buffers on its levels.

Once the clocks were propagated (trial B below), setup at the cts stage
read -191.1 ps, TNS -30.0 ns, all on ``scan_en``::

    u_tx_fifo.u_queue.u_shift_gate.u_icg_clone14/SE (ICGx2_ASAP7_75t_L) 1082.8 1220.7 -137.9 (VIOLATED)
    u_reg_block.cfg_type_word[2]/SE (SDFHx1_ASAP7_75t_L)  746.3  986.9 -240.7 (VIOLATED)

The clock gates are clocked about 110 ps ahead of the registers' mean, from
which the 222.2 ps budget counts, and the register chain is held to the
800 ps crossing bound, which counts the input delay. Timed in ``shift``
alone, with a delay on each clock and the other clock's launch cut, it met
by 6.7 ns, but the early sign-off on that database failed::

    FAIL  exceptions   fail paths: 2 of 14 exceptions match no path in any mode
    FAIL  constrained  fail crossings/shift: core_clk to reg_clk: no bound on the paths to u_reg_block.address_q[0]/SE ... reg_clk to core_clk: ... and 30440 more

Both SDCs hold ``scan_en`` by case analysis again (fe45544), the flow frees
it for hold repair only, and the tree stays. Its insertion delay at SS at
the cts stage of the rebuild below is 639.4 ps from the pin to the latest
test enable (446.3 ps at FF, 231.3 ps to the nearest ``SE`` pin at SS),
which the integration notes give as the tester's settle time. A BUFx4f leaf
that drives the RX queue gate's copies, added after the tree, takes 151.1 ps
of it::

     65.0  125.0 ^ wire15081/Y (BUFx16f_ASAP7_75t_L)
     75.5  332.4 ^ scan_enable_3_0/Y (BUFx16f_ASAP7_75t_L)
    151.1  566.5 ^ scan_enable_0_418/Y (BUFx4f_ASAP7_75t_L)
     72.9  639.4 ^ u_rx_fifo.u_queue.u_shift_gate.u_icg_clone45/SE (ICGx2_ASAP7_75t_L)

The clock stage
---------------

The repaired RTL's clock stage (8 threads, 783 s) left 18 leaves late, up to
414.1 ps, behind the TX FIFO's read gate and the payload ring's gates, each
three or four buffer levels below its gate and fed by gate-tree nets that
the slew step had given a level. The cts stage stopped::

    Error: clock_repair.tcl, 130 clock: the tree misses its limits: latest register 416.3 ps at SS

.. list-table:: Trials from run 25's placement
   :header-rows: 1

   * - Figure
     - Copies of 256
     - A, 128
     - B, 64 (taken)
   * - Gate copies
     - 20
     - 59
     - 137
   * - Leaves after balancing at SS (ps)
     - 365.1 to 414.1
     - 357.6 to 407.6
     - 352.8 to 378.3
   * - Worst buffer input at TT (ps)
     - 159.3
     - 230.0
     - 239.7
   * - cts stage
     - stopped, 416.3 ps
     - not run
     - meets its limits

Trial B's cts stage (7 threads, 450 s) put the registers at 348.4 to
379.9 ps at SS (spread 31.5 ps, mean 363.1 ps), the port registers at 353.0
to 370.9 ps and the FF spread at 49.1 ps, with the SRAM lead at 110.9 ps at
SS and 80.9 ps at FF, 4,276 hold buffers, 61.4% of the placeable area and
3.6% SLVT. A third trial enlarged the drivers of the gate tree's slow nets
to BUFx24, which moved their inputs from 239.7 to 237.8 ps, so it was not
kept. 1f44515 copies the large gates in groups of at most 64 registers.

Rebuild with the taken settings
-------------------------------

.. image:: place25.png
   :alt: Placement of the rebuild, macro row along the south edge

The level was built again from the floorplan at 1f44515, with 10 threads
from the clock stage on (4 in placement).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ``floorplan``, ``pdn``
     - 17 s, 109 s
     - the synthesis above, reused
   * - ``place``
     - 585 s
     - +41.9 ps at SS, TNS 0
   * - ``clock_tree``
     - 391 s
     - 137 gate copies, leaves 346.0 to 379.0 ps after balancing, worst
       buffer input 239.6 ps at TT
   * - ``cts``
     - 494 s
     - registers 346.6 to 381.9 ps at SS (spread 35.3 ps, mean 357.8 ps),
       port registers 347.9 to 366.7 ps, FF spread 52.5 ps, SRAM lead
       119.1 ps at SS and 76.2 ps at FF; setup +13.8 ps at SS, TNS 0, after
       3,580 hold buffers; 61.2% of the placeable area, 3.3% SLVT
   * - ``clock_slew``
     - 238 s
     - 0 of 30,579 clock pins over 54 ps at TT on the global routes, worst
       46.0 ps (57.9 ps in run 24)
   * - ``global_route``
     - stopped at the session's end, after 77 min
     - no overflow, 1,534,504 um (1,492,145 um in run 24); five inputs
       (``client_rx_tready``, ``core_rst_n``, ``framer_rx_valid[1:0]``,
       ``reg_rst_n``) buffered at their ports; setup +20.4 ps at SS after
       repair. The hold repair of 4,887 endpoints had reached its 4,900th
       iteration, with the worst hold slack at +3.9 ps, when the session
       ended. This record first read the log's long run of the same worst
       endpoint (``...g_slot[6].g_byte[29].ring_byte[7]/SI`` at -2.39 ps)
       as a repair that did not converge; run 26 ran the stage again from
       this database, and its repair mended that endpoint at about the
       4,890th iteration and ended after 5,150 iterations in two passes

Next run
--------

Run 26 takes this database through the global route stage again, and
through the detailed route, fill, final and the whole sign-off run.

Not run
-------

Nothing of the repaired RTL is routed. The gate-level runs, equivalence and
every layout check wait for its layout, and so does the gate-level run
``registers`` with seed 2 that failed on run 24's final netlist. The
functional ECO revision was not laid out.
