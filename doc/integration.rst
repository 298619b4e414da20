Integration notes
=================

Elgon-GFPM is one flat hard block. A line card places six copies of it side
by side, each pressed between its neighbours to the north and south, so the
block has no pins on its south edge. Each copy maps one client packet flow
into its ODUflex container and back, with the client port on the west edge and
the framer port on the east edge. The ports and their cycle behaviour are in
the interface specification.

The block is not signed off. The current level has the outline below but has
not been routed yet, so the layout figures in this guide are those of run
16's layout, the latest routed one, and are marked as such.

Outline and pins
----------------

The outline was fixed at RTL freeze and holds for every later level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Current level
     - Run 16's layout
   * - Die
     - 485.568 x 111.51 um
     - 482.22 x 110.43 um
   * - Core
     - 481.248 x 107.19 um
     - 477.9 x 106.11 um
   * - Signal routing
     - M1 to M7
     - M1 to M7
   * - Supply mesh
     - M8 and M9
     - M8 and M9

The abstract obstructs every layer from M1 to M9 over the whole outline, the
pin shapes included, so you route nothing across the block and reach each
signal pin from outside the die edge.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12

   * - Edge
     - Ports
     - Layer
     - Pins
   * - West
     - ``client_tx_*``, ``client_rx_*``
     - M4
     - 584
   * - North
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``reg_*``,
       ``irq``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - 113
   * - East
     - ``framer_tx_*``, ``framer_rx_*``
     - M4
     - 518
   * - South
     - none
     -
     - 0

Every signal pin is 0.024 um wide and reaches 0.084 um into the die.
``core_clk`` enters at the middle of the north edge (x 242.844 um in run 28's
final database). The position of every pin is listed in the pin order
document, which is generated from that database's views. Take the positions
from the views of the revision that you integrate, never from this guide.

Supplies
--------

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of
vertical M9 straps over the core, 1.6 um wide and running the full height of
the core. The grid of this level has a ``VDD`` and a ``VSS`` strap every
10.8 um across the block (45 of each, run 19 and the views of run 28).
Connect every strap from the chip's grid or bumps. M8 and M9 inside
the block carry only the supplies.

The block takes 3% of the supply as static IR drop on each rail, from its M9
pins down, which is the specification's limit. This share counts each SRAM
macro at 3 mW. If your grid above the block adds drop, the chip's total must be
shared out between the two levels, because their drops add. The sign-off's
static IR check on run 28's final database, with ideal supplies at the M9
pins, measured 1.35% on the worse rail (run 27's final: 1.36% on ``VDD`` and
1.12% on ``VSS``), the worst near the SRAM
clock's channel buffers above the macro row (runs/27, runs/28).

Clocks
------

The two clocks are asynchronous to each other, and every crossing between them
is inside the block. In the ``shift`` mode both run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Domain
   * - ``core_clk``
     - 888.9 ps (1.125 GHz)
     - 10 ns
     - Data path, counters and the core side of the crossings
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - Register port, register block and ``irq``

The latency from each clock pin to the block's registers is given by the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the Liberty views.
The figures below are the rising-edge arcs of the views that ``make views``
wrote from run 28's final database (the final from the slew ECO).

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Clock
     - Corner
     - Shortest path (ps)
     - Longest path (ps)
   * - ``core_clk``
     - SS
     - 208.7
     - 382.0
   * - ``core_clk``
     - TT
     - 164.6
     - 315.7
   * - ``core_clk``
     - FF
     - 138.3
     - 282.2
   * - ``reg_clk``
     - SS
     - 74.5
     - 86.7
   * - ``reg_clk``
     - TT
     - 60.5
     - 71.7
   * - ``reg_clk``
     - FF
     - 53.3
     - 64.6

Balance your tree to these latencies at the block's clock pins. The longest
path is over the specification's target of 300 ps for the insertion delay,
which is an open item below.

Port budgets
------------

Every port is registered at the pin, apart from ``client_rx_tready``, which
reaches the egress output register through one gate level. The block's
constraints leave the delays below to your side of each port. Each delay is
counted from the mean clock arrival at the block's own registers, so it is the
time that your logic has when your registers are clocked together with the
block's. A minimum of 0 means that your data may not change before that
arrival. The Liberty views carry the block's clock latency in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - ``func`` maximum
     - ``shift`` maximum
   * - ``client_*``
     - ``core_clk``
     - 360 ps
     - 2.5 ns
   * - ``framer_*``
     - ``core_clk``
     - 400 ps
     - 2.5 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 222.2 ps
     - 2.5 ns
   * - ``scan_en``
     - ``core_clk``
     - held at 0
     - held at 1, settles in 640 ps (see Scan)
   * - ``core_rst_n``, ``reg_rst_n``
     - ``core_clk``
     - 222.2 ps
     - held at 1
   * - ``reg_*``, ``irq``
     - ``reg_clk``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 1.25 ns
     - 2.5 ns

Every minimum is 0. Each input is budgeted for a ``BUFx2_ASAP7_75t_L``
driver and every port for a load of 4 fF. The resets are asynchronous to both
clocks. Their paths into the reset synchronizers are bounded to 800 ps,
input delay included, and have no removal check. The same 800 ps bound,
without hold, applies to every path between the two clocks inside the block.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each must be held low for at
least 40 ns with both clocks running, and either may be applied alone. Each
goes only to the block's own reset synchronizer, which asserts the domain's
internal reset two clock edges after the input falls and releases it four
edges after the input rises, so you may drive the input from any clock. A
reset of one domain resets only that domain's logic.

No port accepts a transfer while the logic behind it is in reset. The values
that the outputs hold during a reset, and the first cycle in which each port
accepts a transfer after its reset ends, are given in the section on ports in
reset of the interface specification.

Scan
----

The block has sixteen scan chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 14 are on ``core_clk`` and chain 15 is on
``reg_clk``, so no chain mixes clocks. In the final netlist of run 28,
chains 0, 5 and 10 hold 2,015 flops, the other core chains 2,016, and chain
15 holds 97, 30,334 scan flops in all (``scan-shift``, runs/28).

To shift, hold ``scan_en`` at 1 and both resets at 1, and run both clocks in
phase at 100 MHz. ``scan_en`` is also the test enable of the clock gates, so
every scan flop shifts on each rising edge. No mode times ``scan_en``, so
after you change it, wait at least 640 ps at SS before the next edge of
either clock. That is its insertion delay from the pin to the latest clock
gate's test enable, 639.4 ps on placement estimates at the cts stage of run
25 (446.3 ps at FF). It will be measured again on the routed wires. The scan flop has only an
inverted output, so each flop inverts the data that it passes on. A bit put
on ``scan_in[n]`` appears on ``scan_out[n]`` after as many edges as the chain
has flops, inverted when that number is odd.

``make scan-shift`` runs this on a netlist (``NETLIST``, by default the final
netlist of the build folder). ``scripts/scan_shift.py`` traces every chain
through the netlist, checks that each scan flop is on exactly one chain with
one clock, and writes the length and inversion of each chain. It then builds
``tb/scan_shift_tb.sv`` with Verilator, which shifts a pseudo-random pattern
for twice the longest chain and compares every output bit with the input bit
one chain length earlier. Use it to check the netlist that you receive.

Hand-off views
--------------

``make views`` writes the views of the revision in ``BUILD_DIR`` into its
``views`` folder. Each corner's Liberty and SPEF, and each mode's SDC, come from
an OpenROAD session of their own, because with several corners loaded the fast
view takes the slow clock-to-output and hides hold misses at the top.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``elgon_gfpm.gds``
     - The layout, copied from the final stage
   * - ``elgon_gfpm.lef``
     - Abstract with every pin shape and obstructions on M1 to M9
   * - ``elgon_gfpm.v``
     - Gate-level netlist without supply ports, with the fillers and tap
       cells
   * - ``elgon_gfpm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the ``func`` mode at each corner, with ``VDD`` and
       ``VSS`` as supply pins
   * - ``elgon_gfpm_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted parasitics of the routed wires
   * - ``elgon_gfpm.func.sdc``, ``elgon_gfpm.shift.sdc``
     - Constraints of each mode, as read on the routed wires
   * - ``elgon_gfpm.model.sdc``
     - The ``func`` constraints without ``set_driving_cell``, from which the
       timing models are written
   * - ``elgon_gfpm.pins.csv``, ``elgon_gfpm.pins.rst``
     - The pin order: side, layer, position and size of every pin shape

Note the following about the views.

* The timing models are written from constraints without any driving cell,
  because ``write_timing_model`` would count the clock port's driver into
  every arc. One SS session of the same script on the unedited ``func``
  constraints, with their ``BUFx2_ASAP7_75t_L`` on every input, gave run 16's
  model 78.3 ps more latency at ``core_clk`` and 41 to 81 ps more on every
  clock-to-output arc. Model your own drivers at the top.
* Each corner reads the kit's standard-cell Liberty files of its own corner
  tag (SS, TT or FF), five files each for LVT and SLVT, and names them in its
  log. The kit's SRAM macro has one typical view only (0.7 V, 25 C), which
  every corner reads. It serves the TT model as it is, but the SRAM arcs
  inside the SS and FF models are estimates, and so is every figure in this
  guide that rests on them.
* The kit's extraction rules hold one process corner, so the three SPEF files
  hold the same parasitics.
* The SRAM has no layout in the kit, so its cell in the GDS is empty.
* The area in the Liberty views (34,470 um2) is the sum of the cell areas,
  not that of the outline. Take the outline from the LEF.
* The abstract carries no antenna data, so a top's antenna check does not see
  the gates behind the block's pins. Check the nets that cross the block's
  edge in the merged GDS.
* A timing model holds only the paths that cross the block's boundary, so the
  setup and hold misses inside the block (open items below) do not show in it.
* The exported SDC files name internal reference pins of the block, because
  the port budgets count from the mean clock arrival at its registers. They
  serve block-level timing with the netlist and a SPEF.

``make views-check`` reads the views back. It compares the pins of the LEF (as
text and as OpenROAD reads it), of each Liberty (as text and as OpenSTA reads
it) and of each SPEF with the netlist's ports by name and direction. It checks
that each Liberty is at its corner's supply voltage and gives both clocks and
both supply pins, and it compares every row of the pin order with a LEF shape
of the same layer and position, and each pin's side with the floorplan.
``make views-check-selftest`` shows it failing on each bad case in
``tests/cases``.

The views of run 28's final database were written by ``make views`` with 8
threads, right after the sign-off run, in 819 s together with their check, and
``make views-check`` passed on them (1,215 port bits); ``make
views-check-selftest`` showed each of its bad cases failing.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Session
     - Time
     - What it wrote from run 28's final database
   * - SS corner
     - 228 s
     - LEF (485.568 x 111.51 um, 1,215 signal pins, 45 M9 straps of each
       supply), netlist (fillers and tap cells included), SS SPEF (161,823
       nets, 302 MB) and SS Liberty
   * - TT corner
     - 203 s
     - TT SPEF and TT Liberty
   * - FF corner
     - 209 s
     - FF SPEF and FF Liberty
   * - ``func`` mode
     - 78 s
     - ``func`` SDC, with 2,426 port delays on their reference pins
   * - ``shift`` mode
     - 75 s
     - ``shift`` SDC, likewise

The pin order (1,215 signal pins and 90 supply straps) is written with the
views. Each Liberty view holds 600 clock-to-output arcs, 596 setup and 594
hold checks, and the shortest and longest clock paths of both clocks, with an
area of 34,470 um2. The upper 16 bits of ``reg_wdata``, which no register
reads, and ``scan_en``, which the ``func`` mode holds at 0, have no arc, and
the two resets have no hold check. The latencies in the clock table above
come from these views.

Revisions
---------

Two revisions ship, the base and the functional ECO, and they share the
outline, the pins, the macros, the clock tree and the scan chains. They
differ in the RX FIFO read. The base forwards an RX frame to the client as soon
as its first word is stored. The ECO revision holds the read of a frame until
its last word is stored or 12 words are buffered, so that your MAC never runs
dry in mid-frame when the container runs near the client rate. This holds for
frames of up to 65,531 bytes while the framer sends 32 bytes in every cycle
except one 16-byte cycle in each row of at least 120 cycles, and your MAC
takes a beat in every cycle. In an empty
FIFO, the first word of a frame then reaches the RX FIFO's output 6 cycles
after the write of the word that releases it. The other ports behave alike in both
revisions. The specification's section on the functional ECO gives the rule in
full.

The ECO revision is built in ``build/elgon_gfpm_eco`` by ``make eco-layout``,
which applies the ECO script to the base's final database and writes
``eco.odb`` and ``eco.gds``. ``make views BUILD_DIR=build/elgon_gfpm_eco``
then writes that revision's views from ``eco.odb``, and ``make views-check
BUILD_DIR=build/elgon_gfpm_eco`` reads them back. The ECO layout has not yet
been routed on the current base, so no views of the ECO revision exist yet.
To try the ECO path of the target, it was run once on a folder that held run
16's base database as ``eco.odb``. It wrote every view from ``eco.odb`` in 25
min 4 s, and ``views-check`` passed on them, which shows the path and not the
ECO.

Open items
----------

The following items are open. The layout figures come from run 30's whole
sign-off run and project checks on the final from the slew ECO on run 26's
route, and ``signoff/pending`` lists every item with its full history.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Item
     - Figure
     - Run
   * - DRC coverage
     - The sign-off's DRC reads 118 of the die's 588 windows in a run and
       passes at five draws; the project's line-end gap check reads M4 to M7
       over the whole die and passes. The routing check finds no violation,
       LVS passes; setup, hold, slew and the SRAM clock lead (112.8 ps at SS)
       are met.
     - runs/30
   * - Clock insertion delay at SS
     - Port registers at 361.4 ps on average and up to 394.4 ps, against the
       specification's 300 ps target; their skew, 33.0 ps, is within its
       limit
     - runs/27
   * - Scan enable
     - Timed in no mode; the settle time above stands for it
     - runs/25
   * - Scan chain length
     - 2,015 or 2,016 flops on each core chain, against the plan's 1,000
     - runs/09, runs/28
   * - Functional ECO
     - Laid out on run 28's base final, before the check rounds of the
       held-wire route (6 cells, 37 nets routed again, setup and hold met on
       its extracted wires); not laid out on run 30's final, not signed off,
       and without views
     - runs/13, runs/28
