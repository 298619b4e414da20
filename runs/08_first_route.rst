08 First clock tree and routing
===============================

Run 07's placed database taken through ``make cts``, ``make global_route``
and ``make route`` at commit a868605, with the clock tree, global-route and
route stages as committed there, except that hold repair was left out of the
global-route stage (d8d5a43, see below).

Clock tree
----------

The clock stage builds both register trees with the SRAM clock pins taken off,
then the SRAM branch by script, and tunes the branch's delay chain at SS.

.. code-block:: text

   clock: 1116 registers write the SRAMs
   clock: SRAM branch leads by 164.5 ps at SS before delay
   clock: 3 delay buffers, SRAM branch leads by 113.1 ps
   clock: 4 delay buffers, SRAM branch leads by 95.7 ps
   clock: last delay BUFx6f_ASAP7_75t_L, SRAM branch leads by 98.4 ps
   clock: SRAM branch leads its writing registers by 98.4 ps at SS, 46.7 ps at FF
   latency at SS: 443.90 (SRAM clock pin) to 705.00 (u_gfp_encap.ring[1257]) ps
   clock tree: worst setup slack at SS -87.4 ps, TNS -3028.3 ps, 143083 instances
   repair_timing setup: worst setup slack at SS -70.3 ps, TNS -375.3 ps, 143081 instances
   [INFO RSZ-0046] Found 9510 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 16751 hold buffers.
   clock: worst hold slack at FF -60.4 ps

Three findings decide the next work.

The insertion delay is about twice the plan's 300 ps. The tree builder puts
the 346 clock gates on an upper tree and balances every gated branch and the
free registers to the latest. An earlier trial on run 06's placement with the
builder's default clusters gave a median register latency of 600 ps and a
latest of 760 ps; clusters of 16 gates and 30 registers with larger buffers
(committed before this run) gave 545 and 617 ps there. The encapsulator's
320 gates of 8 registers each are most of the upper tree, so gating the
packer by slot rather than by byte is the RTL change that this calls for.

The SRAM lead misses its window by 1.6 ps. One delay buffer moves it by
about 17 ps, more than the 10 ps window, and only the last cell's size was
tried. The clock stage now tries the other delay cells at each length near
the window. At FF the lead is 46.7 ps, since the clock buffers here are 2.1
times faster at FF rather than the plan's 1.8.

Hold repair left 9,510 endpoints at first and -60 ps at the end. The worst
misses are scan shift paths between neighbouring flops whose branches arrive
up to 100 ps apart (for example a gearbox slot register at 310 ps feeding the
realign's ``port_data`` at 415 ps at FF), and the input registers of the
client and framer ports, which lie late in the tree. Both follow from the
tree's spread rather than from the repair.

Global route
------------

.. code-block:: text

   Total          6556564       2018554           30.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1454395 um
   global route: worst setup slack at SS -100.4 ps, TNS -2230.1 ps, 159832 instances
   repair_timing: worst setup slack at SS -100.4 ps, TNS -598.8 ps, 159832 instances
   global route: worst hold slack at FF -127.6 ps

Global routing has no overflow; M2 is the most used layer at 50%. The worst
setup paths are the two reset inputs into their ``reset_sync`` flops, in the
800 ps bound that the crossings share. The inputs' delay counts from the
registers' mean clock arrival, so about 600 ps of latency stands in that bound
before any wire; it can hold only once the insertion delay is near 300 ps.
The worst register paths are ``txq_bytes`` from the TX FIFO's queue into the
encapsulator, at -38 ps.

A first try repaired hold in this stage as well. Each hold buffer
re-estimates the routes of its nets there, and 200 of 9,000 endpoints took
seven minutes, so that run was stopped and hold is left to the clock tree
stage and to the timing ECO on the routed database.

Detailed route
--------------

``make route`` started from this database with eight threads and was still
running when the session's runs were stopped, in its fourth pass. It took
pin access and track assignment about 15 minutes and about 45 GB of memory,
so a swap file was added to the machine during the run.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 62784.   (pass 0, 30 minutes)
   [INFO DRT-0199]   Number of violations = 11571.   (pass 1)
   [INFO DRT-0199]   Number of violations = 9326.    (pass 2)
       Completing 40% with 7030 violations.          (pass 3)

No routed database, GDS or whole sign-off run came of it, so routing, DRC,
LVS, power, IR drop and the extracted timing have no figure yet. The timing
ECO, final and view stages have not run.
