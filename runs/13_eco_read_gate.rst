13 ECO read gate
================

The first netlist runs of the functional ECO, on the synthesized base netlist
of 4f6acd5 and the patched RTL's netlist (``make eco-synth``). Two trials
decided where the gate goes. Each was checked with a trial equivalence
script that cut both netlists at every register, clock gate and macro and
proved the differing cones in ABC. That script is not kept in the
repository, because the ECO revision's proof is the sign-off's ``equiv``
check in the ECO's own configuration, which has not run yet.

The first trial gated the only net that equals the read enable. The planner
found it inverted, with 8 loads, and two buffered copies behind it.

.. code-block:: text

   eco_read_gate: gate point _093318_ (inverted) driven by _120692_/Y, 8 loads
   eco_read_gate: 3 nets carry the read enable, 1 of them to gate

The trial script could not pair 594 register, clock gate and macro pins by name at
first. Synthesis had split the extractor's ``group_fill`` and ``group_shift``
arrays into bits under other names in the second run, and some names stand
for different bits in the two netlists. Pairs by name are now kept only while
both next states agree under random inputs, and the rest are paired by equal
next states (1,009 pairs broken and 1,108 made, 120 of them under other
names). ABC then disproved the miter.

.. code-block:: text

   eco_equiv: abc: Disproved at least one output of the miter (zero-based number 2589).

SAT sweeping of the same miter (``&fraig -x``) left three of its 8,431
outputs unproved, the next states of ``credits[0]``, ``credits[1]`` and
``credits[2]`` of ``u_rx_fifo``.

The credit count's next state takes the word rule, the OR tree of
``head_valid ? (stored_words != 0) : (stored_words > 1)``, both through the
read enable and on its own. A gate on the read enable alone leaves the second
path ungated, so the credit count would drop a credit for a held read. The
planner now looks for the word rule as well, and gates the nets of either
function that have no other such net in their input cone. That is the word
rule's last OR gate alone, and the read enable follows from it.

.. code-block:: text

   eco_read_gate: gate point _093317_ (word_rule, true) driven by _120691_/Y, 2 loads
   eco_read_gate: 3 nets carry the read enable and 1 its word rule, 1 of them to gate
   eco_equiv: verdict: networks are equivalent
   PASS eco_equiv: 52103 identical cones and 8431 proved equal

.. list-table::
   :header-rows: 1

   * - Figure
     - Gate on the read enable
     - Gate on the word rule
   * - Gate points
     - 1, inverted, 8 loads
     - 1, true, 2 loads
   * - Cells added
     - 8
     - 7
   * - Compared pins not proved
     - 3 (``credits``)
     - 0 of 60,534

The planner finds the same gate point on the base flow's placed netlist
(read from ``place.def``, with scan flops and repair buffers), where 9 nets
carry the read enable after buffering, and on the final database of 1daddf4
(11 nets), where ``eco.tcl`` ran through the global route.

.. code-block:: text

   eco_read_gate: 157800 instances, 158653 driven nets
   eco_read_gate: gate point _093317_ (word_rule, true) driven by _120691_/Y, 2 loads
   eco: took out 455 fillers around the targets
   eco: eco_read_hold_clear0 AND5x1_ASAP7_75t_L at (63.02, 39.96) um, 0.92 um from its target
   eco: put back 426 of 455 fillers
   eco: 7 cells added, 0 moved
   eco: 28 nets to route again

The new cells stand between 37 and 64 um from the west edge, beside the RX
read registers. The detailed route of the ECO has not run.

A trial of the sign-off ``frozen`` check on that global-routed database, with
the ECO configuration's ``[frozen]`` table, first stopped in Yosys on a cell
and a net that the planner had given one name (``eco_read_hold_clear``). With
the nets renamed (``_net``) it passed 11 of 12 items.

.. code-block:: text

   FAIL  frozen       11 of 12 items passed, 427 s
           fail listed: 1 frozen.except names that match no change: ECO_FILLER_*
           note: base_layers: frozen.except allows 36 changes

Its figures were 7 cells added, 0 removed, resized or moved, and 21 nets
rerouted. The one failure is expected before the fill, which puts in the
``ECO_FILLER_*`` cells. The trial equivalence script was run again with the renamed nets and
found the netlists equal.
