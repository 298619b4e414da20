17 RX read enable registered ahead, with register names kept
==============================================================

``make global_route`` and ``make route`` at commit e19b564, from a new
synthesis, with ``signoff run --only rtl,equiv`` on the placed database. The level of run 16
is not carried over: every stage ran again.

Cause
-----

Run 16 missed setup at SS by 43.8 ps on 26 endpoints, from the RX frame
queue's ``head_valid`` into the west RX macros' ``addr_in``. The path was
SLVT already, and Vt swaps and sizing gained 6 ps. It held 190 ps of logic
for the word rule and the credit term, then one shared address select per
bank drove all eight RX macros across the west half of the row (sign-off
report of run 16)::

    0.5007 ^ u_rx_fifo.head_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    0.6892 ^ _120692_/Y (NAND2x2_ASAP7_75t_SL)
    0.9314 v _120693_/Y (NOR2x2_ASAP7_75t_SL)
    1.2165 ^ u_rx_fifo.u_banks.g_column[0].u_even.u_macro/addr_in[2] (fakeram_256x64)
   -0.0387   slack (VIOLATED)

Fix
---

* The word rule and the credit count's term are registered one cycle ahead
  as ``words_ready`` and ``credits_left``, from the next values of
  ``stored_words``, ``credits`` and the frame queue's new
  ``head_valid_next``. The read enable is one gate behind registers, with the
  same value in every cycle.
* Each RX macro column has its own copy of both flags and forms its own read
  enable, which drives its macros' ``ce``, ``we`` and ``addr`` and its two
  holding-register clock gates.
* The register-name synthesis is merged. Every live RTL register bit is a
  flop of its own name, and equal registers stay apart, so the copies
  survive. The first synthesis of the change kept only column 0's copies,
  which were bits of one vector. Each copy is now a one-bit register.
* The floorplan paired the macros of each bank by their shared chip enable.
  With an enable for each RX column it fell back to name order and paired
  column 0 with column 2. Pairs are now found by column name, and
  ``check-floorplan`` fails a pair that is not one column's even and odd
  macro.
* Placement is now timing-driven (``TIMING_DRIVEN=1`` by default). The
  wirelength-driven placement of the new netlist left the TX frame queue's
  ``head_valid`` on the west side of the die while its pop decision sits by
  the encapsulator, about 236 um east.

A reviewer who had no part in the change simulated it in lockstep with the
old read enable and found no difference in 8 runs of 150,000 cycles. Its
findings E1 to E5 are in the design review. The bench passes 12 of 12 runs,
coverage 3 of 3 and mutants 2 of 2 (``make function``), and ``make
eco-hold`` passes on the patched copy and fails on the base.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16's level (runs 10 and 11)
     - This run
   * - Synthesis
     - 134,052 cells, 17,658 um2, 29,309 flops
     - 134,901 cells, 17,761 um2, 29,417 flops
   * - Placement, setup at SS
     - -14.5 ps (run 16's level, wirelength-driven)
     - +17.2 ps, TNS 0 (timing-driven); -72.6 ps wirelength-driven; -203.0 ps
       with the wrong macro pairs
   * - Placed cells, utilization
     - 142,460, 57.3%
     - 140,804, 55.9%
   * - After the clock tree and its repair
     - -40.0 ps, -26.2 ps with the pin at the middle (runs 09 and 10)
     - +9.9 ps, TNS 0; hold -44.8 ps at FF with 13,387 hold buffers
   * - Global route
     - no overflow, -11.7 ps (run 11)
     - no overflow, 1,449,837 um; +0.1 ps after repair on the global
       routes, -24.3 ps on placement estimates (``client_rx_tready``, whose
       input budget the flow counts from its own mean clock arrival); hold
       -136.5 ps at FF; 155,655 cells, 59.8%, SLVT 0.3%
   * - RX read enable into the RX macros' controls
     - -43.8 ps routed (run 16)
     - +108.0 ps at global route, propagated clocks on placement estimates;
       the worst leg is now ``out_credit`` (``u_rx_egress.ready_seen`` to
       column 3's ``addr_in[7]``)
   * - Read flags' next value
     - (no such path)
     - +153.2 ps into the column copies of ``words_ready``
   * - Holding-register clock gates
     - (shared enable)
     - +253.2 ps

The path figures come from a separate OpenSTA session on
``global_route.odb`` with the SDC read after ``clock_tree_built`` is set,
which reports the 80 control pins of the RX macros, the ten flag registers
and the eight clock gates. The copies sit within 4 um of each other near x =
105 um, 7 to 114 um from their columns (``check-floorplan``). The reviewer
asked for a bound on that distance (E1). It is not set, because the column
paths keep 108 ps or more with the copies where they are.

Detailed route
--------------

``make route`` on the global route above, eight threads, beside the other runs
of this record for its first two hours: 11,707 s in all, with a memory peak of
46.4 GB. It ended with no violation and no antenna violation, 1,165,386 um of
wire and 1,644,843 vias.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations after it (run 11)
   * - 0
     - 52.8
     - 48,349 (51,647)
   * - 1
     - 58.1
     - 8,045 (9,318)
   * - 2
     - 39.3
     - 6,365 (7,588)
   * - 3
     - 18.9
     - 236 (194)
   * - 4
     - 2.5
     - 13
   * - 5
     - 0.4
     - 0

A separate OpenROAD session opened ``route.odb`` without the SDC, extracted
the wires as the flow does, read the SDC after them, and timed the func mode
before any timing ECO::

    routed: setup -6.0 ps (TNS -6.0 ps) at SS, hold -129.2 ps at SS, -140.0 ps at FF

The one setup miss is ``u_rx_fifo.u_queue.head_bytes[0]``. The worst path
into the RX macros' controls is the ``out_credit`` leg, with +83.5 ps; it
missed by 43.8 ps in run 16 after the timing ECO. The SRAM branch leads that
macro's writers by about 145 ps here, which the timing ECO sets back::

    496.1 ^ u_rx_egress.ready_seen/CLK (SDFHx1_ASAP7_75t_L)
   1081.7 ^ u_rx_fifo.u_banks.g_column[3].u_odd.u_macro/addr_in[7] (fakeram_256x64)
   1240.2   u_rx_fifo.u_banks.g_column[3].u_odd.u_macro/clk, propagated
     83.5   slack (MET)

Register names
--------------

``signoff run --only rtl,equiv`` on a copy of the configuration that names
``place.odb`` gave equiv 6 of 6 (compared with ``scan_en`` at 0) and rtl 5
of 6 (2,835 s), against 4 of 6 with 4,758 registers different in run 12::

    FAIL  rtl          5 of 6 items passed, 2835 s
            fail registers: 1 of 29908 registers' next states differ from the RTL: u_rx_egress.g_slice[7].out_slice[3]
            note: 11 registers of the RTL have no partner: u_rx_egress.g_slice[7].skid[2][3], u_rx_egress.g_slice[7].skid[1][3], u_rx_egress.g_slice[7].skid[0][3], u_gfp_encap.u_line_packer.lead_unit[30], ...

``tkeep[0]`` is 1 on every beat, so synthesis replaced the egress's three
skid copies of it by the constant, and the output register that they feed
had nothing in the netlist to pair with them. Synthesis now runs its generic
steps with ``-keepdc`` (commit 9387424): 137,187 cells, 18,078 um2 and 29,960
flops, against 134,901, 17,761 um2 and 29,421. On that netlist's floorplan
database the check passes (``build/keepdc``)::

    PASS  equiv        6 of 6 items passed, 85 s
    PASS  rtl          6 of 6 items passed, 880 s

The placement and the global route above are of the netlist before
``-keepdc``. The clean-clone CI run of commit b1b7138 placed the ``-keepdc``
netlist: +6.6 ps at SS, TNS 0, 143,045 cells and 55.8% of the placeable area,
with chains of up to 1,988 flops, and ``check-floorplan`` and its bad cases
passed (77 minutes in all, beside the detailed route). Its synthesis gave
18,070 um2 and a core of 482.3 x 106.9 um, where the same commit's synthesis
in this checkout gave 18,078 um2 and 481.2 x 107.2 um. The two syntheses do
not repeat each other exactly. The folder that the sources are read from is
one difference between them; the cause was not traced. A second check of that netlist, with the three skid registers
listed as moved by synthesis, was stopped to leave memory to the detailed
route.

Functional ECO
--------------

The RTL patch now ANDs ``start_ok_next`` into ``words_ready_next``, and
``make eco-hold`` passes on it with the same release cycles. The planner
(``make eco-plan``) finds the net into the five ``words_ready`` flops by
name, checks it against the read rule in 4,096 random states, and plans 6
cells (four OR5, an AO211 and an AND2) on the synthesized netlist. Its bad
case fails (``make eco-plan-selftest``).

Not yet run
-----------

The clock tree, global and detailed route of the ``-keepdc`` netlist. For
this run's route, the fill, the timing ECO and the sign-off. The hold misses
after the tree are the scan hops of review item C4, as before.
