========================
Elgon-GFPM design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only the faults
they could show with a failing case. The plan was then fixed. Rows S1 to S5
were found later in the same way, and their fixes are part of the
specification. Rows C1 to C6 come from the review of the changed plan: the
clock tree as built, the retimed core reset, the longer delineator pipeline
and the longer scan chains. The fixes of C3 and C6 are made, and the others are not
yet. Rows E1 to E5 come from the
review of the RX read enable change that followed run 16. Later reviews of
the rebuilt clock tree (rows T), the denser power grid (rows P), the
clock-pin slew repair (rows K) and the tree-stage slew step (rows L) each
have a section of their own below. A bench run named in the table is a run
of the top-level testbench, and a run record is the record of a placed or
routed run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A FIFO write waits behind a read of its bank, and the reader then
       pauses once (client ``tready`` low, or a 16-byte framer request). The
       next two words need the bank that is being read, and a third word has
       nowhere to go.
     - High
     - A bank that is not read in a cycle takes a write, from the holding
       register or from the input, so the held word and the new word can be
       written together. The reader reads only words already in the macros.
     - Bench run fifo_pauses, and the holding-register assertion in every
       bench run
   * - R2
     - Back-to-back 64-byte TX frames arrive one every 2 cycles and leave one
       every 2.25. The 64-entry queue is full at 128 words while the word
       credit still shows 384 free, so frames finish with no queue entry. A
       frame of more than 512 words deadlocks the FIFO.
     - High
     - The ingress keeps a second credit for free queue entries. A frame that
       reaches 512 words without ``tlast`` is discarded up to its ``tlast``
       with ``tready`` high, its write pointer returns, and it counts as a TX
       overflow.
     - Bench run tx_mix
   * - R3
     - Interrupt events cross as toggles. Two RX overflows 2 ns apart flip the
       toggle twice within one ``reg_clk`` period, and no interrupt is
       raised. A reset of one domain alone makes a toggle look like a new
       event.
     - High
     - Each cause is a sticky flag in the core domain that crosses as a level
       and is cleared by an acknowledge level from the register side. The
       counter snapshot register has no reset.
     - Bench runs registers and resets
   * - R4
     - The plan allowed 75 ps per stage for flop delay and setup. An
       ``SDFHx1`` at LVT and SS takes 77 to 94 ps to QN, plus about 20 ps of
       setup and the derate, which is about 115 ps. The difference uses up
       almost the whole allowance for placed slack.
     - High
     - The budget is 115 ps per flop and 710 ps of logic and wire per stage.
     - Placed run record 07: -33.0 ps WNS and -0.38 ns TNS at SS, within
       the 44 ps allowed
   * - R5
     - The payload type crosses bit by bit through separate synchronizers.
       While software writes it, or the register domain is reset, the core
       uses a type that was never written for one cycle. TX sends it with a
       valid tHEC and RX drops good frames.
     - Medium
     - Multi-bit settings cross as a held word with a load toggle, and each
       frame samples the payload type once.
     - Bench runs registers and resets
   * - R6
     - RX frames of one client byte at 70% fill need 2.5 words a cycle, and
       65-byte frames on a full line 1.315. The FIFO never fills, so its drop
       rule never fires, and the extractor overflows and joins frames. A full
       frame queue leaves no entry to carry the ``tuser`` mark.
     - Medium
     - The extractor decides at each payload header whether to keep the
       frame, from its backlog room and a free queue entry, and reserves the
       entry then. A frame that is not kept is dropped whole and counts as an
       RX overflow.
     - Bench run rx_rates
   * - R7
     - The delineation loop selects one precomputed result per entry offset.
       A header with one bit in error is corrected in SYNC but sends PRESYNC
       back to HUNT, and HUNT searches again inside the same beat, so one
       result per offset cannot serve all three states.
     - Medium
     - Results are precomputed per entry offset and per entry state, and the
       loop selects by both.
     - Bench run rx_headers, and the loop's slack in placed run record 06
       (-116 ps, open)
   * - R8
     - With ``HEADERS_PER_BEAT`` below 8, a beat of eight idle frames takes a
       whole second cycle. An idle container then costs 2 cycles a beat, and
       at 69% fill the input buffer grows until sync is lost.
     - Medium
     - The delineator resolves every byte offset of a beat in one cycle from
       a precomputed exit table, so it takes a beat every cycle whatever the
       number of headers, and no second cycle or input buffer exists.
     - Bench runs rx_rates (idle frames at 75% fill) and workload (full line)
       at the chosen value
   * - R9
     - The 48% utilization was counted over the core outside the macros,
       which includes the pin channels where no cell may stand. The placer
       then starts at 56%, and the wire-bound block reaches 60 to 69% after
       scan, the clock tree and repair.
     - Medium
     - Utilization counts cells over the placeable area. The core is the
       macros, plus the channels, plus the cell area divided by 0.48, about
       86 x 386 um at the estimate.
     - Placed run record 03 (48% at the floorplan, 60.1% placed) and the
       CI floorplan check
   * - R10
     - Macros flipped to bring the read data north put each SRAM clock pin
       41.7 um from the nearest row. One buffer at the channel mouth gives
       about 75 ps of slew at the pin, over the 60 ps allowed on ASAP7 clock
       pins.
     - Medium
     - The east macro of each pair is placed R0 and the west one MY, so the
       clock, enable and address pins are at the north end and the read data
       leaves from the south end.
     - The CI floorplan check (macro orientation). The clock-pin slew waits
       for the first routed run, so it is still open.
   * - R11
     - The SRAM clock led by 60 to 100 ps at every corner. Clock buffers are
       about 1.8 times faster at FF, so 60 ps at SS is about 34 ps at FF, and
       SRAM hold keeps only 5 to 10 ps.
     - Low
     - One target of 100 to 110 ps at SS, which is about 55 to 65 ps at FF.
     - The first routed run (SRAM clock arrival against the register tree at
       SS and FF, and hold slack at the macro pins at FF). Not run yet, so
       still open.
   * - S1
     - After a reset of one domain alone, the toggle crossings lose settings
       or return stale counters. After two payload-type writes the load
       toggle is back at 0, so a core reset alone leaves both ends equal and
       the core runs on with the default type instead of the programmed one.
       A counter read pending across a core reset finds the reset acknowledge
       toggle equal to its request and returns a stale snapshot.
     - High
     - Each domain's reset reaches the other as a synchronized level, and
       while it is seen both ends of every toggle handshake are held at 0.
       After the reset the payload type is sent again and a pending counter
       read is issued again.
     - Bench run resets
   * - S2
     - An RX frame is kept that stores no FIFO word, either because the FIFO
       is full while few queue entries are used, or because its PLI is 4 and
       it has no client bytes. Its queue entry leaks or lands on the next
       frame's words.
     - High
     - A frame is kept only if it has client bytes and a FIFO word can be
       reserved together with its queue entry.
     - Bench runs rx_headers (PLI 4) and fifo_pauses (full FIFO with few
       frames)
   * - S3
     - Each oversize TX frame leaks a queue credit, taken by its ``tlast``,
       and the word credits of its discarded words. TX stops after 64
       oversize frames, or sooner for lack of words.
     - High
     - A discarded frame's ``tlast`` takes no entry credit, and all word
       credits of the frame are returned when its write pointer goes back.
     - Bench run tx_mix (more than 64 oversize frames, then a full FIFO of
       good frames)
   * - S4
     - The reset synchronizer asserts its output asynchronously, but it
       drives synchronously reset registers, port registers among them. An
       assertion close to a clock edge can leave them metastable.
     - Medium
     - Two plain flops follow the synchronizer, so both edges of the
       internal reset are synchronous to the clock.
     - Placed run record (the reset reaches every register on a timed path),
       and bench run resets
   * - S5
     - No unit had an action for a TX frame marked errored. Dropping it by
       moving the FIFO read pointer past its words breaks the alternation of
       reads between the banks that the holding register depends on.
     - Medium
     - An errored frame is dropped and counted. Its words are read out in
       order and discarded.
     - Bench run tx_mix

The reviewers checked the following and found them sound: 512-word banks and
256 RX queue entries for 64-byte frames, the 288 Gb/s workload with 1,500-byte
frames, at most eight headers in a beat and three bytes of the next beat for
headers that span beats, the 4-cycle gearbox against its 5-cycle limit, the
counter snapshot handshake, the pin counts on each edge against M4 tracks, the
horizontal routing capacity at the centre cut, an 8 um channel against the
nets it carries, the SRAM read budget, an M9-fed grid against 3% IR drop, a
trunk insertion delay near 250 ps at SS, and chains of about 1,000 flops. The
ECO's hold rule cannot deadlock, because an incomplete head frame means an
empty queue and 12 words is far below 512.

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The register tree's arrivals span 444 to 705 ps at SS (run 08). A path
       launched at the latest leaf and captured at the earliest loses about
       318 ps of setup, and the reverse needs about 125 ps more hold delay at
       FF than a flop gives.
     - High
     - Rebuild the tree to the plan's 300 ps with gated and free leaves at
       the same depth, and fail the clock stage when the spread or the
       insertion target is missed.
     - Made in run 21. Gates over 256 registers are copied, the tree is
       SLVT, the builder's delay buffers are removed, small gates drive
       their registers directly, and early leaves are delayed. At the clock
       tree stage of run 21 the registers arrive from 344.3 to 394.1 ps at
       SS (spread 49.8 ps, mean 356.5 ps) and from 225.3 to 281.0 ps at FF,
       and the clock stage stops on a miss of the spread or the 400 ps
       bound. The aim of 300 ps is not reached.
   * - C2
     - The SRAM lead is set at SS against the mean of the writers. At FF the
       measured 46.7 ps, less the 10% derate on the SRAM branch's own latency,
       leaves -6.5 ps of hold at an SRAM pin for a writer at the mean and
       -26.5 ps for one 20 ps early.
     - High
     - Set the lead at FF against the earliest writer, at least 65 ps there
       (about 137 ps at SS); write setup at SS keeps about 255 ps.
     - Open. The check script still holds the plan's window at SS. On the
       routed wires of run 12 the lead is 129.8 ps at SS and 98.9 ps at FF
       (run record 14; the 96.7 ps of run record 12 was timed with no wire),
       and no hold miss at an SRAM pin is among the worst paths there. The
       timing ECO sets it to 102.9 ps at SS and 82.8 ps at FF before its
       changed nets are routed, and check-layout reads 111.8 ps at SS and
       89.6 ps at FF once they are routed (run record 15).
   * - C3
     - A counter read across a core reset. The core's acknowledge toggle is
       forced to 0 on the edge where ``core_in_reset`` rises, and the two
       cross through separate synchronizers within 0.8 ns. A ``reg_clk`` edge
       between their arrivals shows the acknowledge equal to a request of 0
       one cycle before the reset is seen, and an old snapshot is returned.
     - Medium
     - Force the core's acknowledge from a copy of ``core_in_reset`` delayed
       by 8 core cycles, and test a reset in each cycle of the handshake.
     - Made (commit 4f6acd5): the acknowledge falls eight core cycles (7.1 ns)
       after ``core_in_reset`` rises, more than one ``reg_clk`` period. Bench
       run resets (a counter read across a core reset in each of 12 cycle
       positions) passes; zero-delay simulation cannot order the two
       synchronizers, so the ordering rests on the delay's argument.
   * - C4
     - Chains stitched by location join flops on leaves up to 124 ps apart at
       FF, so a shift hop from an early to a late leaf misses hold by about
       125 ps.
     - Medium
     - Stitch within a leaf cluster first, and order crossings between
       clusters from later to earlier clock or add a lockup latch.
     - Made in run 21. After the tree each chain is ordered by clock leaf
       at FF, latest first, each next leaf the nearest one no more than
       5 ps later. Of the 1,217 hops between leaves in the fifteen core
       chains, 19 go to a leaf more than 5 ps later, and hold repair covers
       them. Run 08's and run 12's worst hold misses were such hops.
   * - C5
     - 29,259 scan flops in chains of 1,944 double the shift time, and the
       flops alone take about as much area as the plan's whole cell estimate.
     - Medium
     - Restate the floorplan sizes from the synthesized area and the chain
       length from the build.
     - Made in the specification (Floorplan and Scan): the outline fixed at
       RTL freeze from the frozen synthesis, about 137,600 cells, and chains
       of 1,988 or 1,989 flops.
   * - C6
     - The gearbox leaves reset one cycle after the encapsulator and the
       framer request port. If it takes a beat while in reset, an idle beat
       and its count can be lost.
     - Low
     - Hold the gearbox's take signal low while in reset, and state the
       first cycle in which each port accepts a transfer.
     - Made as an assertion (commit 4f6acd5): the gearbox asserts that no
       beat arrives while it is still in reset, and the specification states
       that the encapsulator's first beat comes two cycles after the core
       reset ends. Every bench run passes with the assertion. The interface
       specification now gives the first cycle of each port after each reset
       (Ports in reset). The bench run resets takes a client TX beat, a
       framer RX beat and a register request in exactly that cycle after
       40 ns resets, and checks that the framer RX beat and the register
       request one cycle earlier are not taken early. The framer asks from
       cycle 33 in every run.

Review of the RX read enable change
-----------------------------------

After run 16 the RX read enable was registered one cycle ahead and copied
into each macro column (see the specification, RX FIFO and egress). A
reviewer who had no part in the change was given only the requirements, the
plan with the change written into it, and the changed RTL. The reviewer ran
the changed ``rx_fifo`` in lockstep with a copy that computes the read enable
from the current registers, in Verilator, for 8 runs of 150,000 cycles
(empty FIFO, one-word and back-to-back frames, frames longer than the FIFO,
client ``tready`` from 10% to 100%, credits at 0 with ``out_credit`` high,
holding-register writes and random core resets), and found no cycle in which
the read enable, the column enables, the macro controls or the outputs
differed. The same runs with the functional ECO's patch on both sides found
no difference either, and no frame's first word was read before its end or
12 of its words were stored. The reviewer reported these faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The copies of ``words_ready`` and ``credits_left`` have the same
       input, clock and reset as the shared flag, so synthesis merges them
       and one flop drives all four columns again, with every assertion and
       simulation still passing.
     - High
     - Keep the copies as flops of their own, and check their count after
       placement.
     - Made. The first synthesis of the change kept only column 0's copy,
       because the copies were bits of one vector. Each copy is now a
       one-bit register in its column's generate block, and the synthesized
       netlist has all ten flops (``u_rx_fifo.words_ready``,
       ``credits_left`` and ``g_column[0]`` to ``[3]``). ``check-floorplan``
       counts the eight copies as scan flops, and fails on a bad case with
       one removed. It prints each copy's distance from its column but sets
       no bound: after timing-driven placement the copies stand together
       near x = 105 um, 7 to 114 um from their columns, and the column paths
       keep 108 ps or more at global route (run record 17).
   * - E2
     - The eight holding-register clock gates take ``hold_load``, which
       comes from the shared read enable, so that net still crosses the RX
       half to a clock-gate enable, which has less time than a flop input.
     - Medium
     - Form each column's load enable from its own read enable.
     - Made (``column_hold_load`` in ``fifo_banks``).
   * - E3
     - ``out_credit`` (an AND of two egress registers at the west end)
       still reaches the macro pins of the far column, 150 to 190 um away,
       and nearly every read at a slow client is made on it.
     - Medium
     - Report this path on the routed database. If it is short, register
       the term beside each column or leave ``out_credit`` out of the read
       enable.
     - Open until a routed run. At global route it is the worst leg into
       the RX macros' controls, with 108.0 ps of slack at SS on placement
       estimates (run record 17).
   * - E4
     - The functional ECO adds a compare and two gates to
       ``words_ready_next``, behind ``read_go`` and the next-state adders,
       and that net now crosses the RX half to the column copies.
     - Medium
     - Compute ``words_ready_next`` for both values of ``read_go`` from
       registers and select by ``read_go`` last.
     - Open. Not made. In the base the path into the column copies keeps
       153.2 ps at global route (run record 17); the ECO revision's timing
       is judged when it is laid out on the new base.
   * - E5
     - The plan's functional ECO section still counts a new 9-bit count and
       about 80 gates, and its change section named neither the holding
       clock gates nor ``out_credit``.
     - Low
     - State the ECO as it now is, and list both legs.
     - Made in the specification (Functional ECO, RX FIFO and egress, FIFO
       banks). The specification already stated that the ECO uses the frame
       queue's own count and a few gates.

Review of the rebuilt clock tree
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A gate copy that drives 12 scan flops over 40 um directly gives about
       47 ps of clock slew at TT but 70 ps at SS (ICGx2), so a limit applied
       at SS would fail.
     - High
     - Use ICGx4 or larger for copies that drive registers directly, or
       check clock-pin slew at SS.
     - Not made. The SDC sets no clock-path slew limit, and the sign-off's
       ``clocks`` check judges clock pins at 60 ps at TT, where the copy
       passes by this case's own figure. The trial tree of run 21 had no
       clock pin over 60 ps at TT on placement estimates. The tree as built
       in run 21 does: on run 22's global routes, 227 of 30,064 clock pins
       are over 60 ps at TT, up to 202 ps, most on nets that the gate
       copies and the leaf balancing stretched after the tree builder ran
       (run 22). The timing ECO now mends clock pins over 50 ps at SS
       with buffer copies and larger gates; the tree stage itself still
       has no slew limit.
   * - T2
     - A gate's clock pin arrives before its registers' pins, and delay
       cells put below the gate move the registers later still. The enable
       path into a gate that drives its registers directly has about 82 ps
       less than a path into a register, and 177 ps less under a 136-register
       copy whose leaves got two delay cells.
     - High
     - Put the balancing delay at the gate's clock pin when all its leaves
       are early, and report clock-gating setup after the tree.
     - Made in the leaf balancing (a gate whose leaves are all early is
       delayed at its clock pin). Clock-gating setup is part of the setup
       repair and report at each stage; run 21 gives the figures.
   * - T3
     - ``BUFx2`` speeds up 1.91 times from SS to FF. Two leaves equal at SS,
       one padded with two or three delay cells, then differ by 12 to 24 ps
       at FF, and a direct path between them misses hold by 5 to 17 ps.
     - Medium
     - Balance at both corners, or limit the padding, and report the FF
       spread.
     - Partly made. The delay cell is now the tree's own Vt (SLVT), and the
       clock stage reports the spread at FF beside SS. Hold repair at the
       tree and on the global routes covers the rest, at both corners.
   * - T4
     - The scan order judged leaves at SS; a hop allowed there can be 22 ps
       later at FF. The nearest-leaf walk also leaves about 2 forced hops a
       chain to a later leaf.
     - Medium
     - Order by FF arrival, and budget hold buffers for the forced hops.
     - Made: the order uses FF arrivals. The forced hops are counted by the
       stage and repaired for hold like other paths.
   * - T5
     - If the port budgets counted from the clock pin, the east outputs would
       keep under 1 ps at 364 ps of insertion.
     - Medium
     - State the reference of the port budgets.
     - No change needed. The SDC counts every port budget from the mean
       clock arrival at the registers (Timing budgets), and the port
       registers must lie within 30 ps of that mean.
   * - T6
     - The gate copies add clock-gate cells that are not in the RTL, and CI,
       which stops at global placement, never sees them.
     - Medium
     - Run equivalence and the netlist check on the post-tree netlist.
     - Checked on run 21's clock tree database with its copies, by the
       sign-off's own checks on a configuration that names that database:
       ``equiv`` passed 6 of 6 (124 s) and ``rtl`` every item of its own
       (1,224 s), with a note that 6 of 91,664 compare points
       (``u_rx_extract.s2_discard_count``) rest on 20,000 random cycles, not
       a proof. They run again on the final netlist in ``make signoff``.
   * - T7
     - New flops of the functional ECO on a copy that drives 12 registers
       directly would raise its slew to 71 ps at TT.
     - Low
     - Keep the ECO's flops on free leaves.
     - No change needed now. The ECO as planned adds no flop (six cells at
       the ``words_ready`` input, Functional ECO).
   * - T8
     - 100 to 130 ps at SS divided by 1.25 to 1.37 is 73 to 104 ps at FF,
       not 75 to 95, and a writer 30 ps early keeps only about 4 ps of hold
       at an SRAM pin.
     - Low
     - Correct the range, and judge the SRAM pins' hold at FF.
     - Made in the specification. Hold at every SRAM input pin is timed at
       FF by the flow's hold repair and by the sign-off's ``slack`` check.

Review of the denser power grid
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The routing budget counts strap metal, not blocked tracks. With the
       LEF's 0.072 um wide-metal spacing a 0.12 um M5 strap blocks 5 or 6
       tracks, so the grid takes 9 to 11% of M5, M6 and M7 over the logic
       band and 18 to 28% of M5 and M7 over the macros. The via stacks from
       the M2 rails to M5 leave only 23 of 45 M4 tracks free to cross a
       strap pair, in the band that both 256-bit buses cross.
     - Medium
     - State the budget as blocked tracks, M3 and M4 included. If M4
       overflows, join M2 to M5 under every other M5 strap only.
     - The specification now states both counts. Run 21's global route on
       the new grid gives the usage and overflow.
   * - P2
     - The M6 to M7 cut pitch of 0.078 um is the LEF's own via rule, so it
       widens nothing.
     - Low
     - State the centre pitch and the rule that needs it.
     - No change. The same setting passed the sign-off's ``drc`` on the old
       grid (run 12); the new grid's ``drc`` waits for its routed run.
   * - P3
     - The plan's distance claims depend on strap offsets that it did not
       state; with an offset of 5.4 um only 44 straps fit and the last is
       11.45 um from the east edge. M8 and M9 straps 0.4 um apart are under
       the LEF's 1.0 um wide-metal spacing.
     - Low
     - State the offsets and space the pairs at least 2.6 um apart.
     - Offsets now stated (2.7 um, 45 straps of each net, the last 3.3 um
       from the east edge). The 0.4 um pair spacing is kept, as in the grid
       that passed the sign-off's ``drc`` in run 12; the new grid's ``drc``
       waits for its routed run.

Review of the clock-pin slew repair
-----------------------------------

This review read the requirements and the changed plan only: a clock stage
step that splits every clock net whose pins see over 45 ps at SS into
groups within 30 um, each away from the net's buffer on a copy of the buffer
fed from its input, or enlarges a slow gate; a stop of the clock stage on a
clock pin over 45 ps; and the timing ECO's matching step at 50 ps on the
routed wires. The figures are hand models with the kit's Liberty and the
per-layer RC of M5 (19.0 ohm/um, 0.172 fF/um), scaled so that the 268 um net
of run 22 gives its 202 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A copy fed from the buffer's input moves the long wire one level up.
       On the 268 um net with 27 sinks the gates' clock pins fall to 34 ps,
       but the parent net grows from 63 um and 71 fF to 372 um and 152 fF,
       and the copies' inputs see 105 to 365 ps at SS. A copy for a lone far
       sink sits at the end of the same wire. The stage's stop reads only
       clock pins of registers, gates and macros, so it passes.
     - High
     - Give every group, the near one too, a driver of its own fed over a
       trunk of equal length with segments under about 90 um on M5, and
       hold every pin of the tree to the stop, buffer inputs included.
     - Open at the tree stage, which has no slew step yet; the trial of run
       22 that halved nets round by round was stopped (leaves up to 600 ps).
       Made in the timing ECO (d7ce14d), and run on run 23's edits but not
       routed there: a net whose groups lie
       farther than 25 um from its buffer gets a new buffer at every
       group's centre, the near group's too, fed from the buffer's output,
       so the long wire ends at buffer inputs. Copies fed from the input
       remain only where every group lies within 25 um. No trunk of equal
       length is built.
   * - K2
     - After a split the skew between groups is wire, about the same at SS
       and FF, while the leaf balancing pads with SLVT ``BUFx2`` cells that
       give 23.7 ps at SS and 13.4 ps at FF. Padding the 268 um net's groups
       to 15 ps at SS takes 66 cells and leaves 57 ps of spread at FF,
       against about 23 ps of hold margin on a direct path.
     - Medium
     - Balance wire with wire (K1's trunk), and check the FF spread and the
       FF port match at the tree stage.
     - Open, with K1.
   * - K3
     - 45 ps at SS on estimates with clock wires on M5 is not 60 ps at TT on
       routed wires: a ``BUFx16f`` driving a buffer 93 um away reads 45 ps
       estimated and 58 to 71 ps at TT routed on M4 with 15 to 30% detour.
     - Medium
     - Estimate clock wires on M4 with a detour factor, or route clock
       trunks on M6 and M7, and cap the wire share of the slew.
     - Open. Run 22 compares estimates with the global routes' slews.
   * - K4
     - The ECO's copies on the frozen, routed tree shift arrivals with no
       balancing after them: the parent's load rises from 71 to 152 fF, so
       its sibling leaves arrive 24 ps later at SS and 13 ps at FF, and the
       group that stays 28 ps earlier at SS. No stop of the clock stage runs
       again, and scan hops ordered within 5 ps at FF lose most of their
       23 ps margin.
     - Medium
     - Run the ECO's clock step before the SRAM lead trim and repeat the
       clock stage's stops and a shift-hold check after it; better, close
       slew at the tree stage.
     - Open. The ECO's hold repair runs after its clock step at FF and SS
       in both modes, but no stop of the clock stage does.
   * - K5
     - The group limit counts sinks, not load: 24 gate pins within 30 um
       (68 fF) on a ``BUFx16f`` give 57 ps at SS, over the stop.
     - Low
     - Limit groups by capacitance for the copy's size, and size each copy.
     - Open, with K1.
   * - K6
     - A leaf left at 44.6 ps at SS that takes the functional ECO's flops
       reaches 59 ps, and the frozen tree allows no mend.
     - Low
     - Keep the leaves near the RX read control at about 35 ps at SS.
     - Open. The functional ECO as planned adds no flop.

The review found sound: a larger gate (up to ``ICGx5``) keeps the clock pin
at 2.2 fF and the enable at 0.43 fF with the same enable setup, and cuts
clock-to-output and output slew; copies and larger gates leave the logic,
equivalence and scan stitching unchanged; group nets within 30 um are
driver-dominated and keep their margin from SS to TT. The 400 ps bound was
not checked, since the documents do not give the insertion above the split.

Review of the tree-stage slew step
----------------------------------

The customer's requirements and the plan's section "Clock tree and power
grid" were read, together with the change to that section. The figures come
from hand models. Cell delays and output slews were read from the kit's NLDM
Liberty tables (SLVT buffers and clock gates at TT, SS and FF) at each net's
total capacitance. Register clock pins were taken at 0.51 fF, gate clock
pins at 2.35 fF, and BUFx8 and BUFx16f inputs at 0.92 fF and 2.53 fF. Wires
use the kit's per-layer RC (M4 at 20.3 ohm and 0.189 fF per um for
estimates, M2 and M3 averaged at 41.3 ohm and 0.169 fF per um with a 10%
detour for routed wires). Each net is a Prim-Dijkstra tree (alpha 0.5) from
a driver at the centroid of sinks placed at random in the stated area. Pin
slew is the root sum of squares of the driver slew and ln 9 times the Elmore
delay, and figures are the median (and 90th percentile) of 200 to 300
placements. The model reads lower than run 22's routed leaves, so it is
optimistic where it concerns margin.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The 45 ps aim on M4 estimates leaves no margin to 60 ps on routed
       wires. A leaf of 30 registers spread over 50 by 50 um on a BUFx16f
       has about 270 um of wire and 66 fF, and reads 44.5 ps (47.6 ps) at TT
       on M4, so it just passes the aim. The same leaf reads 57 ps (63 ps)
       at TT on M2 and M3, and 51 ps (57 ps) even on estimates with the
       kit's own clock wire RC. The plan's own figures for run 22 (25 to 49
       ps on estimates, 50 to 81 ps routed) give a ratio of 1.65 to 2.0,
       which puts a pin at 45 ps on estimates at 74 to 90 ps routed.
     - High
     - Estimate clock nets with the M2 and M3 RC, or with the kit's clock
       wire RC, and set the aim from the routed ratio (about 36 ps at TT for
       a ratio of 1.65). Cluster 30 registers within 35 um, which the model
       puts at 39 to 42 ps routed at TT.
     - Partly made. The global route stage judges the clock pins again at TT
       on the global routes, with an aim of 54 ps, and mends the nets over
       it by the same rule. The aim at the tree stage stays at 45 ps.
   * - L2
     - The step aims, and the stage stops, at TT only, but the requirements
       ask for the tree to be built to meet the clock slew limit at the slow
       corner and for every pin to be measured at every corner. The 50 um
       leaf of L1 reads 59 to 62 ps at SS on M4 estimates and 68 to 74 ps
       routed. A BUFx8 driving 24 registers within 30 um reads 60 to 64 ps
       at SS, and an ICGx5 driving 12 registers over 40 by 40 um reads 68 to
       77 ps at SS.
     - High
     - Set the aim and the stop at SS, with the routed RC of L1. Keep TT
       only as a secondary report.
     - Not changed. The SDC sets no slew limit on clock paths, and the sign-
       off limits clock pins at TT (60 ps for this kit).
   * - L3
     - The stage stops on register, gate and macro clock pins over 60 ps,
       but only lists buffer inputs over 60 ps. The requirements count
       buffer pins in the clock slew check. The gate tree of L4 leaves BUFx8
       inputs at 105 to 208 ps at TT after the step, and the stage goes on
       to routing, where sign-off must fail.
     - High
     - Stop the stage on any pin of the tree over the limit, buffer inputs
       included.
     - Not changed. The sign-off limits the clock pins of registers, gates
       and macros (29,960 of them in run 22), and holds buffer inputs to
       Liberty's limit in its electrical check. The stage lists buffer
       inputs over 60 ps (19 in run 24's tree trial, up to 159 ps at the
       SRAM branch's FIFO buffers).
   * - L4
     - A gate-tree net of 27 gate copies over 268 um reads 266 ps at TT on
       M4 at the far gates (in a 20 um wide band). Halving to groups of at
       most 24 within 30 um gives 8 to 10 groups (13 to 16 in an 80 um
       band), some of a single gate. Group centres lie up to 130 um from the
       buffer, so the second branch puts a BUFx8 at each centre, fed from
       the buffer's output. The wire to the far groups stays, and alone it
       gives about 0.0042 L² ps of slew on M4, which is over 45 ps beyond
       100 um. The BUFx8 inputs read 105 to 116 ps at TT (208 ps in the
       wider band), and the new level costs 45 to 53 ps at SS and 28 to 34
       ps at FF with that input slew. Rounds 2 and 3 find the same net over
       the aim and stack two more BUFx8 at the same places. The gates' mean
       arrival goes from 114 to 155 ps at SS while the trunk stays at 116
       ps. The 324 registers below are under 1% of the leaves, so they stay
       41 ps late, and step 5 does not move late leaves up. Padding every
       other leaf to match would take two BUFx2 (55.5 ps at SS) each.
     - High
     - Where groups lie far from the driver, place repeaters along the wire
       so that no driver-to-sink path exceeds about 80 um on M4 estimates,
       or rebuild the gate tree with the builder's distance limit. Stop the
       step when a round adds a level without lowering the worst slew of the
       net.
     - Partly made. The rounds judge clock pins only, so no round stacks a
       second level on the first. The long wire stays at the new buffers'
       inputs (up to 140 ps at TT in run 24's tree trial), and no repeater
       is placed along it.
   * - L5
     - The buffer rule cannot mend a net whose sinks already form one group
       of at most 24 within 30 um. Its centre is at the buffer, no group
       lies away from it, and nothing changes in later rounds. The second
       branch fixes the new buffer at BUFx8. A BUFx8 driving 24 BUFx16f
       inputs within 30 um reads 87 ps at TT (124 ps at SS), and one driving
       24 gate clock pins reads 83 ps at TT.
     - Medium
     - Size the new buffer to its load within BUFx8 to BUFx16f, and upsize
       the driver when its sinks form a single group.
     - Open. The new buffer is always ``BUFx8``. A net whose sinks form one
       group beside its buffer is now halved onto a copy.
   * - L6
     - The gate rule stops at ICGx5 and never splits a gate's net, and step
       1 halves small gates by count with no bound on distance. A gate copy
       driving 12 registers over 40 by 40 um reads 203 ps at TT as ICGx1.
       Round 1 gives ICGx3 (71 ps), round 2 gives ICGx5 (46.5 ps, 53 ps at
       the 90th percentile), and round 3 has nothing left to do. The aim is
       missed, and the routed figure is 49 to 55 ps at TT and 68 to 78 ps at
       SS. Over 60 by 60 um, ICGx5 reads 64 ps at TT on estimates, so the
       stage stops with no rule that can mend it. Over 40 by 10 um the rule
       works (ICGx1 at 129 ps, ICGx3 at 46 ps, ICGx4 at 36 ps).
     - Medium
     - Bound the parts of small gates by distance as well as count (for
       example within 25 um), or let the step copy a gate whose net is still
       over the aim at ICGx5.
     - Open. The parts of small gates are bounded by count only. In run 24's
       tree trials the second round found no clock pin over the aim.
   * - L7
     - "One size larger" has two readings in this kit. Between ICGx1 and
       ICGx5 the kit also has ICGx2p67DC and ICGx4DC. Counting them, two
       sizes up from ICGx1 is ICGx2p67DC, whose clock pin is 6.39 fF against
       2.35 fF for ICGx1 to ICGx5 and whose area is 0.70 against 0.26 um².
       Each such gate adds 4 fF to its parent net, and ICGx5 is reached in
       more rounds. The two readings give different trees.
     - Low
     - Name the ladder (ICGx1, ICGx2, ICGx3, ICGx4, ICGx5).
     - Made. The plan names the ladder, and the step skips the ``DC`` gates.
   * - L8
     - The choice of branch depends on readings that the plan leaves open.
       The distance could be Euclidean or Manhattan, and "within 30 um" and
       "within 50 um" could mean the side of the bounding box or the
       diameter. A leaf of 30 registers over 50 by 50 um is over the aim in
       112 of 300 placements, and halving gives four groups of 7 or 8
       registers in 25 by 25 um. Their centres lie about 18 um (Euclidean)
       or 25 um (Manhattan) from the buffer. The Euclidean reading takes the
       first branch in 90 of 112 leaves (three BUFx16f copies on the parent
       net). The Manhattan reading takes the second in 106 of 112 (a BUFx8
       level that adds 20.6 ps at SS and 10.1 ps at FF). The text also does
       not say which group stays on the buffer when the buffer sits between
       the groups.
     - Medium
     - State the distance measure and what "within" measures, and that the
       group whose centre is nearest the buffer stays on it.
     - Made. The plan states the distance (Manhattan, from the buffer's
       centre to the mean of the group's sinks) and that the nearest group
       stays on the buffer.
   * - L9
     - The first branch moves load up the tree and the rounds run out before
       the top. Each copy adds a 2.53 fF input and up to 25 um of wire
       (about 7 fF) to the parent net. A parent BUFx16f driving 10 leaf
       buffers over 60 by 40 um reads 40 ps at TT, and 62 ps (75 ps) once
       two of its leaves get three copies each. Round 2 mends the parent and
       round 3 the grandparent. The next net up takes the new load after the
       last round and is only listed. The text says both "at most three
       rounds" and "until no pin is over that aim", and does not say what
       follows a third round with pins still over 45 ps.
     - Medium
     - Mend from the leaves upward to the root in one pass, and replace the
       round limit by the stop of L3.
     - Open. The rounds end after three, and the clock stage's stop then
       reads every clock pin at 60 ps.
   * - L10
     - The new levels raise the insertion delay. A leaf given a BUFx8 level
       arrives 20.6 ps later at SS. Where such leaves are more than a tenth
       of all leaves, the 90th percentile target rises by about 21 ps, and
       every other leaf more than 15 ps early gets one BUFx2 pad (29.8 ps at
       SS). The mean then rises by 21 to 30 ps, from the trial's 364 ps to
       385 to 394 ps. With the 60 ps spread about that mean, the latest
       register reaches about 415 to 424 ps, over the 400 ps bound. Where
       such leaves are fewer, they stay at least 21 ps above the target.
       Together with the 15 ps early window and the up to 14 ps spread
       inside a 50 um leaf on routed wires at SS, that takes 50 of the 60 ps
       spread.
     - Medium
     - Prefer the first branch, which adds no level, and check insertion
       after step 5. Where the step adds a level to more than a tenth of the
       leaves, rebuild with smaller clusters instead of padding.
     - Checked in run 24's tree trial. The balancing target rose to 347.7 ps
       and 1,524 delay cells were added, against 806 in run 23's trial, but
       the registers arrived from 331.4 to 361.3 ps at SS (mean 344.9 ps),
       within the 400 ps bound.
   * - L11
     - The leaves are balanced at SS only, but the port registers must match
       the mean at every corner. A BUFx2 pad costs 29.8 ps at SS and 16.3 ps
       at FF (ratio 1.83), a BUFx8 level 20.6 and 10.1 ps, and wire delay
       does not change with the corner in the kit's single RC set. Take a
       port leaf at the east end whose extra 55 ps at SS is trunk wire,
       matched by two pads on the other leaves (55.5 ps at SS and 30.3 ps at
       FF). At FF it sits 25 ps later than them, which leaves 5 ps of the 30
       ps match. The new levels raise the amount of padding and so widen
       this gap.
     - Medium
     - Check the port match and the spread at FF after step 5. Balance the
       port leaves with wire or larger buffers rather than pads on the rest.
     - Made before this review. The stage stops on the port-register match
       at FF as well as SS. In run 24's tree trial the port registers were
       within 11.5 ps of the mean at SS and 12.3 ps at FF, and the FF spread
       was 37.8 ps.
   * - L12
     - The SRAM lead rule contradicts itself. It says the lead grew by 5 to
       40 ps in every run, and then that it fell by 7.1 ps in run 22. If it
       grows, setting 115 ps at the tree stage gives 120 to 155 ps routed,
       over the 130 ps bound whenever growth exceeds 15 ps. The old rule
       near the low end gave 105 to 140 ps. Swapping one branch buffer from
       SLVT to LVT trims only 5.5 to 12 ps at SS, so a 25 ps cut needs all
       three stages swapped (root, FIFO and channel buffers) or RVT (15 to
       31 ps per stage). A swap at the root moves all sixteen macros. Hold
       is safe, because a swap changes FF far less (17.2 ps at SS against
       6.4 ps at FF for a BUFx16f).
     - Medium
     - State which history holds. If the lead grows, set it at 100 ps at the
       tree stage, so that it lands at 105 to 140 ps and needs at most 10 ps
       of trim.
     - Open. Run 22 is the only run with the present branch, and its lead
       fell. The tree stage aims at 115 ps, and the timing ECO trims on the
       routed wires in both directions.
   * - L13
     - Step 3 now names only "the copies of the small gates". A gate with 12
       or fewer registers is never copied, so one reading keeps its two
       levels of builder buffers and the other drives the registers
       directly. For an ICGx1 with 10 registers over 20 by 10 um, direct
       drive reads 88 ps at TT, which sends it to step 4 for upsizing, while
       the buffered form adds two cells. The arrival is similar (69 against
       75 ps at SS).
     - Low
     - Say that every gate with at most 40 registers drives its registers
       directly, copied or not.
     - Made. The plan says that every gate with at most 40 registers drives
       them directly, as the step does.

Copying the small gates before the tree builder runs is sound, and it
removes the long nets that copies made later had hung on. Upsizing a gate
does not load its parent net, because ICGx1 to ICGx5 all have a 2.35 fF
clock pin. The first branch gives good leaves (15 registers in 25 by 50 um
read 24 to 30 ps at TT). At 115 ps, the SRAM lead gives 84 to 92 ps at FF,
which covers the macros' 50 ps of hold. The step adds at most one cell and
one pad per leaf, about 2,400 SLVT cells on top of 1,500, which is under 3%
of 137,000 cells and far below the 28% limit. The review did not check scan
chain order or hold in scan shift, the routability of the added cells, the
SRAM branch's own slews, the reg_clk tree, or the power grid. No figure here
comes from the project's placements or runs.

Review of the scan enable timing and the RX and TX repairs
----------------------------------------------------------

The customer's requirements and the plan were read, together with the change
to the plan: the scan enable timed in both modes and buffered as a tree at
placement, the RX keep rule of one free FIFO word and the byte shifter's
hand-off, and the TX payload header written by the line packer. The figures
come from hand working on the plan's numbers and on the trial placement's
scan enable path. No RTL, script or constraint was read.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Capture at the functional clocks needs ``scan_en`` steady only during
       launch and capture, so a one-cycle budget in ``func`` is
       self-imposed. The tree takes 540.2 ps of the 888.9 ps cycle over five
       levels, and a chip with six slices must deliver ``scan_en`` to each
       within 222.2 ps of its clock, which no pad or test controller can.
     - High
     - Hold ``scan_en`` at 0 in ``func`` again and time it in ``shift``, or
       state the chip's obligation.
     - Made. Both modes hold ``scan_en`` by case analysis again, and the
       integration notes give its insertion delay at SS as the tester's
       settle time. The cts stage of a trial confirmed the finding: timed in
       ``func`` it missed by 137.9 ps at the clock gates' test enables.
   * - M2
     - The trial's +45.2 ps of setup and +110 ps of hold used ideal clocks.
       With clocks propagated, 219 to 320 ps of insertion at FF would take
       hold to -109 to -210 ps.
     - Medium
     - Time it again with propagated clocks at SS and FF.
     - Answered. Port budgets count from the mean clock arrival, so the
       insertion delay cancels. After the clock tree the worst hold at a
       ``SE`` pin read -4.1 ps before the repair of that stage, which the
       flow's hold repair covers, since it frees ``scan_en`` for hold.
   * - M3
     - ``scan_en`` also reaches the 97 flops of chain 15 on ``reg_clk``,
       whose nearest edge to ``core_clk`` is 111.1 ps away, and
       ``scan_in`` has live ``func`` paths with no budget.
     - Medium
     - Give ``scan_en`` an input delay on ``reg_clk`` and budgets for
       ``scan_in``.
     - Made. The finding held after the clock tree: the 800 ps crossing
       bound counts the input delay from the core clock's mean arrival, and
       the chain 15 paths missed it by 240.7 ps. In ``shift`` a free
       ``scan_en`` crosses between the clocks with no bound that the
       sign-off accepts. Both modes hold it by case analysis again.
   * - M4
     - The tree is built before the clock stage copies the clock gates, so
       the copies' test enables join one leaf net of 16 pins (32 copies of
       the RX queue's gate).
     - Low
     - Extend the leaf level after the copies, and time ``scan_en`` after
       the clock tree.
     - Confirmed, open. No mode times ``scan_en``, so the copies add only
       load, but the latest test enable is behind such a leaf: a BUFx4f
       that drives the RX queue gate's copies took 151.1 ps of the 639.4 ps
       insertion at SS at run 25's cts stage.
   * - M5
     - Read at its scope, one free word beyond the running frame's words
       lets two new frames in one beat be kept on one word, one through the
       shifter and one whose payload header ends at byte 31. The plan does
       not say when a read's credit comes back.
     - Medium
     - Count the entries and first words reserved by frames kept earlier in
       the beat, and state the credit latency.
     - Made. The plan counts what earlier frames of the beat take and
       reserve, as the extractor does, and the specification states the
       credit latency, read from the RTL: a word or entry that the FIFO
       frees counts from the fourth core clock cycle after the read. The
       rx_keep run holds ``tready`` low, where the latency does not
       matter.
   * - M6
     - "No idle frame while frames wait" contradicts one FIFO word a cycle:
       1-byte frames leave 23 idle bytes a beat, and 65-byte frames take 3
       cycles against 2.28 on the line.
     - Medium
     - Allow idle frames in the bytes the read leaves free.
     - Made. The Rates section and the tx_rate row say so, and the run
       allows idle frames where the read is the limit.
   * - M7
     - The plan did not describe the two packers, the split payload header,
       the scrambler's place or what TX_ENABLE low does to frames in the
       slots.
     - Medium
     - Describe them, and test a load between the two beats of a split
       payload header.
     - Made in the plan. The split header keeps the type taken at the
       frame's start, and the gap is filled ahead of the scrambler. No run
       loads the type between the two beats of a split header.
   * - M8
     - While every beat holds a split payload header (24-byte frames from
       byte 26), RX keeps the held type from beat to beat, so a new type
       never takes effect and every frame counts in RX_DISCARDS.
     - Low
     - Hold the type for one beat only, and add the pattern to a run.
     - Open. The behaviour stands as the interface specification states it.
       No run drives this pattern.

The shifter's hand-off to the last frame of a beat matches the rule table,
since any middle frame is dropped under the room rules anyway, and the ECO
revision's hold of 12 words covers the shortfall of about 9 words on a
65,531-byte frame. The review did not read the clock tree, the routed
timing or the power grid.
