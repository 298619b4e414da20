========================
Elgon-GFPM specification
========================

Elgon-GFPM maps one Ethernet packet flow into the payload of an ODUflex
container as frame-mapped GFP (GFP-F), and demaps the opposite direction.
It moves one 32-byte beat per core clock cycle in each direction, which is
288 Gb/s at 1.125 GHz, and serves containers of up to 200 Gb/s. Six of these
slices carry 1.2 Tb/s on a packet-optical line card. The block is one flat
ASAP7 design of about 137,000 synthesized cells and sixteen
``fakeram_256x64`` macros, closed at 1.125 GHz at the slow corner.

The client side is a pair of AXI4-Stream ports on the west edge, and the ODU
framer side is a pair of byte streams with 16-byte granularity on the east
edge. You control the block through a request/acknowledge register port on
its own 200 MHz clock. The ports, the registers and the timing of the
handshakes are given in the interface specification (``doc/interface.rst``).


Data path
=========

The transmit path runs west to east and the receive path east to west. Each
unit is one module, in a file of the same name.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Work
   * - Client ingress
     - ``tx_ingress``
     - Registers the client AXI4-Stream input and drives
       ``client_tx_tready`` from two credit counts, free FIFO words and free
       frame-queue entries. This is the only flow-control loop that crosses
       the die.
   * - TX FIFO
     - ``tx_fifo``
     - Store-and-forward buffer in 8 macros, each frame starting on a word,
       with a frame queue.
   * - Frame queue
     - ``frame_queue``
     - Byte count and error flag of each stored frame, in flops. Both FIFOs
       use it.
   * - Encapsulator
     - ``gfp_encap``
     - Core header, payload header, idle insertion, byte packer, payload
       scrambler and core-header XOR. It holds the first 32-way byte
       shifter.
   * - Gearbox
     - ``tx_gearbox``
     - Answers each framer request of 0, 16 or 32 bytes after a fixed latency,
       from a buffer kept in 16-byte halves.
   * - RX realign
     - ``rx_realign``
     - Packs the framer's 16-byte halves into whole 32-byte beats.
   * - Delineator
     - ``rx_delineator``
     - cHEC check at all 32 offsets, hunt, presync and sync, single-bit
       correction in sync, and every header of a beat (up to eight) in one
       cycle.
       It holds the one-cycle delineation loop.
   * - Extractor
     - ``rx_extract``
     - Descrambler, idle removal, type and tHEC check, shift of client bytes
       to the frame start, a short backlog ahead of the FIFO, and the keep or
       drop decision for each frame. It holds the second 32-way byte shifter.
   * - RX FIFO
     - ``rx_fifo``
     - Cut-through buffer in 8 macros, each frame starting on a word, with a
       frame queue.
   * - Client egress
     - ``rx_egress``
     - AXI4-Stream output with a skid register.
   * - Registers
     - ``reg_block``
     - Register port on ``reg_clk``, enables, payload type and interrupt.
   * - Counters
     - ``stat_counters``
     - Statistics counters and the core side of the clock-domain crossings.

The RTL reaches the kit only through four wrappers: ``sram_256x64`` (one
macro), ``clock_gate`` (an ICG whose test enable is ``scan_en``), ``sync_2ff``
and ``reset_sync``. The top is ``elgon_gfpm``.

The sizes that the units share are constants of ``gfpm_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Constant
     - Value
     - Meaning
   * - ``FIFO_WORDS``
     - 512
     - 32-byte words in each FIFO (16 KB)
   * - ``TX_QUEUE_DEPTH``
     - 64
     - Frames the TX FIFO can hold
   * - ``RX_QUEUE_DEPTH``
     - 256
     - Frames the RX FIFO can hold
   * - ``BUS_STAGES``
     - 2
     - Pipeline registers on each long FIFO write bus and on its credit return
   * - ``GEARBOX_BEATS``
     - 6
     - Beats the gearbox buffer holds
   * - ``EGRESS_WORDS``
     - 4
     - Words the egress can hold


Line format
===========

The line format is frame-mapped GFP as defined in Recommendation ITU-T
G.7041/Y.1303, *Generic framing procedure*. Each GFP frame on the line is a
core header followed by a payload area. Bytes are numbered in line order
within the frame.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bytes
     - Field
     - Content
   * - 0 to 1
     - PLI
     - Length of the payload area in bytes, which is the client byte count
       plus 4 (clause 6.1.1.1)
   * - 2 to 3
     - cHEC
     - CRC-16 of the PLI (clause 6.1.1.2)
   * - 4 to 5
     - Type
     - The value of the PAYLOAD_TYPE register (clause 6.1.2.1.1)
   * - 6 to 7
     - tHEC
     - CRC-16 of the type field (clause 6.1.2.1.2)
   * - 8 onwards
     - Client bytes
     - The client frame, in the order the client sent it

Both HEC fields use the generator x^16 + x^12 + x^5 + 1 with the register
starting at zero, take the two octets of their field most significant bit
first, and have no final inversion. The four core-header bytes are XORed with
B6 AB 31 E0 on the line (clause 6.1.1.3, Core header scrambling). The block
adds no extension header and no payload FCS, and checks none, whatever the
type field says.

The payload area (payload header and client bytes) is scrambled with the
self-synchronous x^43 + 1 scrambler (clause 6.1.2.3, Payload area
scrambling). Take the payload-area bits in line order, most significant bit
of each byte first, and in frame order. The transmitter sends
s[n] = d[n] XOR s[n-43], and the receiver recovers d[n] = s[n] XOR s[n-43].
The scrambler state advances only over payload-area bits. It holds through
core headers and idle frames and carries over from one frame to the next.
A core reset clears the 43-bit state to zero on both paths.

An idle frame is a core header with PLI 0 and cHEC 0, so it appears on the
line as B6 AB 31 E0 and has no payload area (clause 6.2.1, GFP idle frames).
Frames with a PLI of 1 to 3 are control frames (clause 6.2.2, Other control
frames). The block sends none and drops those it receives.

The default type 0x0001 marks client data with no payload FCS, a null
extension header and the user payload identifier for frame-mapped Ethernet
(clause 7.1, Ethernet media access control payload). Any 16-bit value may be
written. TX sends it unchanged, and RX compares all 16 bits.

As an example, a 64-byte client frame with type 0x0001 has PLI 0x0044 and
cHEC 0x0840, so its core header is B6 EF 39 A0 on the line. Its payload header
before scrambling is 00 01 10 21.


Transmit path
=============

Client frames enter at the west port and are stored whole before they are
sent, because the core header carries the length. A client frame carries 1 to
16,384 bytes, which fills at most the ``FIFO_WORDS`` words of the FIFO. The
rules for ``tkeep`` and ``tuser`` are in the interface specification. Frames
are sent in the order they were received.

The ingress writes each accepted beat as one FIFO word, so each frame starts
on a word. A frame's queue entry (byte count and error flag) is pushed only
once its last word is in the macros, and a frame is ready for the
encapsulator when its entry is in the queue. The ingress holds two credit
counts, free FIFO words and free queue entries, and takes a word credit for
each accepted beat and an entry credit at each stored frame's ``tlast``. The
FIFO returns them as words are read and entries are removed.

The encapsulator takes the frame at the head of the queue, reads its words in
order, and builds the line stream 32 bytes at a time. Frames and idle frames
follow one another with no gap, and a frame may start at any byte of a beat.
Whenever no frame is ready the encapsulator fills the line with idle frames,
so a beat is always available to the gearbox. The encapsulator samples the
payload type once for each frame, when it builds that frame's header. The
gearbox keeps the line stream in 16-byte halves and hands it to the framer on
request.

Inside the encapsulator, the payload packer writes each frame's client bytes
into a ring of ten 32-byte blocks, one FIFO word a cycle, and leaves a
four-byte gap ahead of each frame for its payload header. The line packer
takes frames from twelve frame slots, at most one start a beat, and builds
each line beat from the ring. In the beat that starts a frame it writes the
core header and puts the payload type and its tHEC into the gap, ahead of the
payload scrambler. When the gap runs past the end of that beat, its last
bytes go into the next beat with the type taken at the start. A frame holds
its slot for at least seven cycles from its pop to its start, so twelve slots
let a frame of one word start in every beat while the ring limits longer
frames. While TX_ENABLE is low no frame starts, so frames in the slots and
the ring wait with those in the FIFO and take the type when they start.

Special cases:

* **Disabled.** While TX_ENABLE is low, and after a core reset until the core
  has received its first payload type, the encapsulator finishes the frame in
  progress and then sends only idle frames. Stored frames stay in the FIFO and
  are sent once transmission is enabled. The client can fill the FIFO in the
  meantime.
* **Errored frame.** A frame is errored when ``tuser`` is high on any of its
  beats, or when its last beat has ``tkeep`` all zero. It is stored and
  queued, but not sent. Its words are still read out in order and discarded,
  so the credits come back and the reads keep alternating between banks. It
  counts in TX_ERRORED.
* **Oversize frame.** A frame that reaches ``FIFO_WORDS`` words without
  ``tlast`` cannot be stored. The ingress tells the FIFO to return its write
  pointer to the frame's start, gives back the word credits the frame took,
  and drops the frame's beats up to and including its ``tlast`` without
  taking an entry credit. ``client_tx_tready`` can be low in the cycle after
  the frame's 512th beat, and is then high up to and including the frame's
  ``tlast``. No byte of the frame is sent. The frame counts once in
  TX_OVERFLOW and sets the TX overflow interrupt cause. It does not count in
  TX_ERRORED, even when ``tuser`` or an empty ``tkeep`` also marks it
  errored. Frames before and after it are not affected.


Receive path
============

The realign unit packs the framer's 16-byte halves into whole 32-byte beats
in line order. The delineator finds the GFP frames in the beats, the
extractor descrambles and checks them and decides which to keep, and the RX
FIFO passes the kept frames to the client.

Delineation
-----------

Delineation follows the hunt, presync and sync states of ITU-T G.7041,
clause 6.3 (GFP frame-level functions, frame delineation), with DELTA = 1. A
header is judged on its four bytes after the core-header XOR is removed. It
is exact when its cHEC equals the CRC of its PLI.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Rule
   * - HUNT
     - Every byte offset is searched for an exact header. No correction is
       applied. The first exact header in line order is taken, and the state
       becomes PRESYNC. The next header is expected PLI + 4 bytes after the
       first byte of this header.
   * - PRESYNC
     - An exact header at the expected position takes the state to SYNC.
       Any other header counts as uncorrectable, and the state returns to
       HUNT, which searches again from the byte after the failed header's
       first byte in the same beat.
   * - SYNC
     - An exact header keeps the state. A header with exactly one of its 32
       bits in error is corrected (the PLI too, if the bit is there), counts
       as corrected, and keeps the state. Any other header counts as
       uncorrectable and as a loss of sync, and the state returns to HUNT,
       which searches from the byte after the failed header's first byte.

An idle frame is a header like any other, and the next header follows four
bytes later. A frame whose header was accepted in PRESYNC or SYNC is
delivered to the extractor. The frame whose header HUNT found is not
delivered, but its payload area still passes through the descrambler. The
descrambler takes the payload areas of all frames whose headers were
accepted or found, and is not cleared at a loss of sync, so the first 43
payload-area bits after delineation is regained can come out wrong.

A header can start at any of bytes 29 to 31 of a beat and end in the next
one. Such a header is judged one beat late, together with the first three
bytes of the next beat.

The delineation loop
--------------------

The only state carried from one beat to the next is the position of the next
expected header and the delineation state, and the loop must not take a
bubble. Everything that depends only on the beat data is computed ahead of
the loop: for each byte offset the unscrambled core header, the cHEC
syndrome, the corrected PLI and the offset of the following header. A further
stage works out, for each of the 32 entry offsets and each of the three entry
states, where the chain of headers leaves the beat and in which state. The
result depends on the state because a one-bit error is corrected in SYNC but
sends PRESYNC back to HUNT, and HUNT searches again inside the same beat. The
loop itself selects one of the 96 results by entry offset and state, and
subtracts 32 when no header falls in the beat. The headers inside the beat
are traced again after the loop, away from the critical path, for the
extractor.

Number of headers per beat
--------------------------

The plan leaves the number of headers resolved in one cycle
(``HEADERS_PER_BEAT``) between 6 and 8. The delineator here works per byte
offset rather than per header. Its exit table gives, for every entry offset
and state, where the chain of headers leaves the beat, so it resolves every
header a beat can hold in one cycle. A beat holds at most eight headers, when
it carries back-to-back idle frames, so the receive path takes a beat every
cycle and needs no input buffer. The setting therefore no longer changes the
netlist. Synthesis at 6, 7 and 8 gave the same cell count, and the block
resolves 8, the plan's value.

Extraction and the keep or drop decision
----------------------------------------

The extractor descrambles the payload area and checks each delivered frame's
payload header. The type must equal the payload type, which is sampled once
for each frame, in the beat that holds the first byte of its payload header,
and the tHEC must be exact, since no correction is applied to it. While a
payload header is split over two beats, the extractor keeps the type that it
took for the first of them, also for frames whose payload header begins in the
second. The client bytes of a kept frame are shifted to the start of a new FIFO
word and written at most one word per cycle, through a short backlog.

The receive path cannot hold off the framer, so the extractor decides at each
frame's payload header whether to keep the frame. The rules are applied in
this order.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition at the payload header
     - Outcome
   * - RX_ENABLE is low, or the core has received no payload type since its
       reset
     - Dropped whole, not counted
   * - PLI of 1 to 4 (a control frame or a frame without client bytes), a
       tHEC that is not exact, or a type that differs from the payload type
     - Dropped whole, counted in RX_DISCARDS
   * - No free queue entry, no free FIFO word, or no room in the backlog
     - Dropped whole, counted in RX_OVERFLOW
   * - The client bytes of an earlier kept frame already begin in the same
       beat
     - Dropped whole, counted in RX_OVERFLOW
   * - Otherwise
     - Kept. The queue entry and the frame's first FIFO word are reserved.

Free queue entries and FIFO words are counted after what the frames before
this one take, the running frame's words written in the beat and the entry
and first word reserved by a frame kept earlier in the same beat.
A word that the RX FIFO reads, and the queue entry that it frees with a
frame's last word, count as free for frames judged from the fourth core
clock cycle after the read on. The return passes the two pipeline registers
of the FIFO's long buses (``BUS_STAGES``), a register at the extractor and
the register of the count's flags.

The backlog holds four words (``BACKLOG_WORDS``) and passes one word on to the
FIFO in every cycle in which it holds one. A kept frame's client bytes are
written as words from its first byte, and each word enters the backlog with
the line beat that holds its last byte. A beat therefore writes one word of a
frame that runs through it, two when a frame ends in it with more than 32
bytes still to write, and one for a frame whose client bytes begin and end in
it. A new frame is judged in the beat that holds the last byte of its payload
header. There is room for it when, after this cycle's drain, more slots are
free than the beat writes for the frames before it and for the frame itself,
so that one slot stays free, and when the beat writes at most two words for
the frames before it and for the frame itself. The backlog's occupancy
follows the cycles in which beats arrive, so the testbench works it out from
the cycle of each line beat at the framer port.

The extractor has one byte shifter for new frames, so the client bytes of at
most one new frame can begin in a beat. A frame whose payload header ends
exactly at the end of a beat needs no shift and does not count against this.
Two frames' client bytes can begin in one beat only when the first frame has
23 client bytes or fewer, so Ethernet traffic never meets this rule.

A kept frame that later finds no free FIFO word is cut short. No more of its
words are written, and it reaches the client with the bytes written so far
and ``tuser`` on its last beat. It counts in RX_OVERFLOW. A delivered frame
carries a PLI of 5 to 65,535, which is 1 to 65,531 client bytes. Frames are
not joined, and a frame is only cut short for lack of FIFO space. An RX
overflow of either kind sets the RX overflow interrupt cause.

RX FIFO and egress
------------------

The RX FIFO forwards a frame's words as soon as they are stored. It reads
word k of the head frame only when word k + 1 is stored or the frame's queue
entry is present, so that it always knows which word is the last. A frame
therefore reaches the client before its end has arrived, and frames longer
than the FIFO pass through while the client keeps up. The RX queue depth
matches the FIFO's capacity in 64-byte frames, so the queue does not fill
before the macros do for Ethernet traffic. The egress drives the client port
from a skid register.

The read enable ``read_go`` is one gate behind registers. Its word rule,
``head_valid ? (stored_words != 0) : (stored_words > 1)``, and the credit
count's term ``credits != 0`` are computed from the next values of those
registers and the frame queue's next ``head_valid``, and registered as
``words_ready`` and ``credits_left``. ``read_go`` is then ``(credits_left |
out_credit) & words_ready``, the same value in the same cycle as before, and
``out_credit`` comes from the egress's registers. Each of the four macro
columns keeps its own copy of both flags (``g_column[m].words_ready_copy``
and ``credits_left_copy``) and makes its own copy of ``read_go``, so that the
enable's last gates and wires stand beside that column's macros. Each copy is
a one-bit register of its own, because synthesis folds equal bits of one
register, and synthesis keeps equal registers apart. Assertions check that
each flag equals the rule that it stands for and that every copy equals the
shared flag. ``out_credit`` still reaches every column from the egress at the
west end, through one AND gate behind two registers. Run 16 showed why: on
the routed layout the read enable ran from ``head_valid`` through the word
rule and one shared address select to all eight RX macros, and missed setup
at SS by 43.8 ps.

FIFO banks
----------

Both FIFOs have an even bank and an odd bank of four macros side by side, 256
bits wide and 256 words deep. Word n lives in bank n mod 2, and each bank
takes one access per cycle. A read has priority. A bank that is not read in a
cycle can take a write, either of the word waiting in a single 256-bit
holding register or of the new word, and both can be written in the same
cycle because they go to different banks. When the new word's bank is being
read, the new word takes the holding register. One register is enough because
reads advance in order and alternate banks, and the reader only reads words
that are already in the macros. An assertion checks that a write never
arrives while the holding register is full. The macro model gives unknown
read data after a cycle without ``ce``, and a read during a write returns the
old word, so the FIFO control uses read data only from a cycle that read.
Each column decides its macros' enables and addresses, and the load enable
of its two holding-register clock gates, from its own copy of the read enable
(``rd_en_column``). The holding register's state follows the shared one
(``rd_en``), and an assertion checks that they are equal. The TX
FIFO gives every column the same enable.


Rates
=====

TX delivers at most one FIFO word per cycle to the packer. A 1,500-byte frame
takes 47 words and 1,508 line bytes, which is 0.997 words per 32-byte beat,
so with back-to-back 1,500-byte frames and the framer asking for 32 bytes
every cycle no idle frame is sent in the steady state. A frame of c client
bytes leaves one every (c + 8) / 32 cycles on a full line, or one every
ceil(c/32) cycles where the FIFO read is slower (c mod 32 from 1 to 23), and
idle frames then fill the line bytes that the read leaves free. Back-to-back
64-byte frames arrive one every 2 cycles and leave one every 2.25 cycles on a
full line, so the queue fills and ``client_tx_tready`` falls.

RX writes at most one word per cycle into its FIFO. A frame of c client bytes
takes ceil(c/32) words and c + 8 line bytes, so the words needed per cycle
depend on the length and on the share of cycles that carry 32 line bytes.
A 200 Gb/s container fills about 70% of the cycles (200/288).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Client bytes
     - Words per cycle, full line
     - Words per cycle, 200 Gb/s
   * - 1
     - 3.556
     - 2.469
   * - 65
     - 1.315
     - 0.913
   * - 1,500
     - 0.997
     - 0.692

At 200 Gb/s frames of 37 client bytes or more keep up, which covers all
Ethernet frames. Frames of 1 to 14 and of 33 to 36 bytes need more than
one word per cycle even then. The backlog absorbs short bursts of them, and
the keep or drop decision drops whole frames when it cannot.

The testbench's workload measures the throughput as the lower of the two
directions' rates at the framer port, in bytes moved per cycle times 9 (Gb/s
at 1.125 GHz), and prints it as ``FIGURE throughput_gbps``. TX counts the
non-idle bytes sent while the framer asks for 32 bytes every cycle and the
client offers back-to-back 1,500-byte frames. RX counts the bytes taken with
no frame lost while the framer sends 32 bytes every cycle, with runs of
back-to-back idle frames among the frames. The specification's goal is
288 Gb/s.


Counters and interrupts
=======================

The core holds eleven 32-bit statistics counters. Each wraps from its largest
value to zero, and only a core reset clears them. An event source that can
report several events in one cycle adds its count. You read counter n at the
register address given in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Index
     - Counter
     - Increments by one for each
   * - 0
     - TX_FRAMES
     - client frame sent, counted when its header is built
   * - 1
     - TX_IDLES
     - idle frame the encapsulator puts on the line, counted when it is built
   * - 2
     - TX_ERRORED
     - errored frame dropped instead of sent
   * - 3
     - TX_OVERFLOW
     - oversize frame discarded at the ingress
   * - 4
     - RX_FRAMES
     - frame whose last beat was transferred to the client, whether whole or
       cut short
   * - 5
     - RX_IDLES
     - idle frame whose header was accepted in PRESYNC or SYNC
   * - 6
     - RX_CORRECTED
     - header with one bit in error corrected in SYNC
   * - 7
     - RX_UNCORRECTABLE
     - header rejected in SYNC or in PRESYNC
   * - 8
     - RX_OVERFLOW
     - frame dropped for lack of a queue entry, a FIFO word or backlog room,
       and frame cut short
   * - 9
     - RX_DISCARDS
     - delivered frame dropped for a PLI of 1 to 4, a tHEC error or a type
       mismatch
   * - 10
     - RX_SYNC_LOSSES
     - change from SYNC to HUNT

TX_IDLES and TX_FRAMES count when the encapsulator builds a frame, so they
can lead the framer port by the beats in the gearbox buffer.

Each interrupt cause is a sticky flag in the core domain. Its bit in
IRQ_STATUS reads 1 once the flag is set, and ``irq`` is high while any cause
is set and enabled. The flags cross to the register side as described in
`Crossings between the domains`_.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cause
     - Set by
   * - Sync loss
     - a change from SYNC to HUNT
   * - RX overflow
     - any event counted in RX_OVERFLOW
   * - TX overflow
     - an oversize TX frame
   * - Header error
     - any header counted in RX_UNCORRECTABLE


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 888.9 ps (1.125 GHz)
     - The whole data path, the counters and the core side of the crossings
   * - ``reg_clk``
     - 5.0 ns (200 MHz)
     - The register port, the register block and ``irq``

The two clocks are asynchronous to each other. There are two modes. In
``func``, ``scan_en`` is held at 0 by case analysis. In ``shift``,
``scan_en`` is 1 and both clocks run at 10 ns (100 MHz). Capture runs at the
functional clocks, so the ``func`` mode covers it. No mode times ``scan_en``
itself, so the tester must let it settle before the next clock edge after it
changes (see Scan).

Resets
------

Each domain has an active-low asynchronous reset input, ``core_rst_n`` and
``reg_rst_n``. Each goes only to its ``reset_sync``, which asserts its
internal reset ``rst`` two clock edges after the input falls and releases it
four edges after the input rises. Two synchronizer flops with asynchronous
assertion are followed by two plain flops, so both edges of ``rst`` are
synchronous to the clock. Every other register is reset synchronously from
``rst``, because no ASAP7 scan flop has an asynchronous reset. Only control
state has a reset: valids, pointers, counters, state machines and the two
43-bit scrambler states. Wide data registers have none. Both clocks must run
while a reset is applied.

Each reset input must be held low for at least 40 ns, which is eight
``reg_clk`` cycles and 45 ``core_clk`` cycles. The longest chain a reset must
clear is a core reset seen by the register side. The internal core reset rises
two core edges after the input falls, ``core_in_reset`` follows one core edge
later, its synchronizer in the register domain shows it within three
``reg_clk`` edges (15 ns), and the register side needs one more cycle (5 ns)
to restart its end of the handshakes. That is under 23 ns, and 40 ns leaves
margin for a level that lands just after a sampling edge. The same chain for
a register reset seen by the core takes under 19 ns.

The core reset net reaches every unit of the die, so the units far from
``reset_sync`` register it once beside their own logic: the extractor, the
RX FIFO, the client egress, the gearbox and the counters. These units enter
and leave reset one core cycle after the rest. Their port flops take ``rst``
itself, so the outputs of the table below are reached as early as elsewhere,
and in the cycle in which such a unit still holds reset, the units that feed
it are either in reset or have nothing to send.

A reset of one domain resets only that domain's logic and restarts the
handshakes between the domains. No port accepts a transfer while the logic
behind it is in reset. Inside the TX path, the gearbox leaves reset one core
cycle after the encapsulator, and the encapsulator sends its first beat no
sooner than two cycles after the core reset ends, so the gearbox never takes
a beat while it is in reset; an assertion in the gearbox holds this in every
bench run.

The table gives what a reset of one domain alone does. A core reset also
loses every frame held in either path, returns the delineator to HUNT and
clears both scrambler states.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Core reset alone
     - Register reset alone
   * - Client and framer traffic
     - Stopped at the ports until the reset ends
     - Continues
   * - Counters
     - Cleared
     - Keep counting
   * - Interrupt flags
     - Cleared, so IRQ_STATUS falls without a new interrupt
     - Kept, and shown in IRQ_STATUS after the reset
   * - Payload type in the core
     - Default and not loaded, then loaded with PAYLOAD_TYPE shortly after
       the reset
     - Kept until the reload with the default arrives after the reset
   * - Enables in the core
     - Follow CONTROL throughout
     - Follow CONTROL, which returns to its reset value
   * - CONTROL, PAYLOAD_TYPE, IRQ_ENABLE
     - Kept
     - Reset, so ``irq`` stays low
   * - Register transfers other than counter reads
     - Served as usual, and STATUS shows CORE_IN_RESET
     - Not acknowledged until the reset ends
   * - Counter read
     - Waits, and returns the count since the reset
     - Dropped, and served again if the request is still held
   * - Counter snapshot
     - Kept, because it has no reset
     - Kept

Crossings between the domains
-----------------------------

The register block runs on ``reg_clk`` and holds the registers. The counters
and the core side of every crossing are in ``stat_counters`` on
``core_clk``. Each signal that passes between the domains leaves its domain
straight from a flop and enters the other through a ``sync_2ff``, except three
held words, which are taken under a synchronized toggle and not bit by bit.
``rx_in_sync`` is one of the levels, so it must come straight from a flop in
the delineator.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Signal
     - Direction
     - Kind
   * - ``cfg_tx_enable``, ``cfg_rx_enable``
     - register to core
     - Level
   * - ``cfg_load_toggle``
     - register to core
     - Toggle
   * - ``cfg_type_word[15:0]``
     - register to core
     - Held word, loaded under ``cfg_load_toggle``
   * - ``cnt_req_toggle``
     - register to core
     - Toggle
   * - ``cnt_index[3:0]``
     - register to core
     - Held word, captured under ``cnt_req_toggle``
   * - ``irq_ack[3:0]``
     - register to core
     - Level per cause
   * - ``reg_in_reset``
     - register to core
     - Level
   * - ``cnt_ack_toggle``
     - core to register
     - Toggle
   * - ``cnt_snapshot[31:0]``
     - core to register
     - Held word, taken under ``cnt_ack_toggle``
   * - ``irq_flag[3:0]``
     - core to register
     - Level per cause
   * - ``core_in_reset``
     - core to register
     - Level
   * - ``rx_in_sync``
     - core to register
     - Level

``core_in_reset`` and ``reg_in_reset`` are registered copies of each domain's
``rst``. Each crossing path is constrained with ``set_max_delay 0.8
-ignore_clock_latency`` and ``set_false_path -hold``. The receiving
synchronizer makes hold irrelevant. The held words rely on the same 0.8 ns,
because the receiving side takes a held word at least two of its own cycles
after the toggle that qualifies it has changed, and the sending side keeps the
word stable for at least one ``reg_clk`` cycle after each flip.

The handshakes work as follows.

* **Enables.** TX_ENABLE and RX_ENABLE cross as levels and reach the core two
  or three core cycles after the write.
* **Payload type.** A write to PAYLOAD_TYPE stores the held word and flips the
  load toggle one ``reg_clk`` cycle later. The register side also flips it
  once after it leaves reset and once after it sees the core leave reset.
  When the core sees the synchronized toggle differ from its last-seen copy,
  it loads the payload type from the held word in one core cycle and marks
  the type as loaded. The encapsulator and the extractor sample the payload
  type once per frame, at its header, so no frame carries or expects a mix of
  the old and new type.
* **Counter read.** The register side stores the counter index and flips the
  request toggle. When the core sees the synchronized toggle differ from its
  last-seen copy, it captures the index, and three core cycles later it
  copies the counter into the 32-bit snapshot and sets the acknowledge toggle
  equal to the request toggle. The register side waits until the
  synchronized acknowledge equals its request toggle, then one cycle later
  latches the snapshot into ``reg_rdata`` and acknowledges. The snapshot is
  the exact count at one core cycle, including a carry between the two
  halves of the counter in that cycle. An event is included when its unit
  reported it at least two core cycles before that cycle.
* **Interrupts.** Each cause is a sticky flag in the core (``irq_flag``), set
  in any cycle in which its event count is nonzero, and crosses as a level.
  IRQ_STATUS shows the synchronized flag. A write of 1 to an IRQ_STATUS bit
  that reads 1 raises the acknowledge level for that cause, and the register
  side holds it until it sees the flag low. The core clears the flag while
  the synchronized acknowledge is high. Events of that cause that arrive
  while the acknowledge is high are kept and set the flag again once it
  falls. A burst of events raises one interrupt, and two events less than one
  ``reg_clk`` period apart still raise it.

Both ends of each toggle restart from 0 after a reset of either domain. Each
side forces its own toggle, and its last-seen copy of the other side's
toggle, to 0 while it is in reset or sees the other domain in reset. The
register side forces its toggles from ``reg_in_reset``, so the core always
sees ``reg_in_reset`` rise before a toggle falls. The core forces its
counter acknowledge toggle from a copy of ``core_in_reset`` delayed by eight
core cycles (7.1 ns, more than one ``reg_clk`` period), so the register side
sees the core reset before the acknowledge falls, whichever of the two
synchronizers resolves first. The flip that follows a
reset makes the core reload the programmed type, so it never keeps the
default or a stale value. A counter read that is waiting when the core enters
reset is issued again once the core leaves reset, and no read returns the
snapshot of an earlier read. A core reset clears the interrupt flags and a
register reset clears the acknowledges and IRQ_ENABLE, so a reset of either
domain alone raises no false interrupt.


Floorplan
=========

The outline is a rectangle of 4.4:1 with the long axis east-west, pressed
between the neighbouring slices to the north and south. It was fixed at RTL
freeze from the frozen synthesis and is written as numbers in the floorplan
script, so that it does not follow each synthesis. Utilization counts
standard cells over the placeable area, which is the core less the macros and
the pin channels, and its starting value is 48%. The core is therefore the
macro area, plus the channel area, plus the standard-cell area divided by
0.48.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Item
     - Area at the frozen synthesis
   * - Sixteen macros of 16.72 x 42 um
     - 11,236 um2
   * - Eight pin channels of 8 x 42 um
     - 2,688 um2
   * - 18,078 um2 of standard cells at 48%
     - 37,663 um2
   * - Core, 8,912 sites by 397 rows
     - 51,585 um2, 481.248 x 107.19 um
   * - Die, with a margin of 2.16 um on each side
     - 54,146 um2, 485.568 x 111.51 um

The die stays within the specification's limit of 54,200 um2. The synthesis
that repeats exactly (run 18) has 18,099 um2 of cells, which is 48.0% of the
placeable area of this core. The current RTL, with the RX and TX repairs of
run 25, synthesizes to 139,545 cells of 18,389 um2, 48.8% of that area,
within the size check's 150,000 cells, against the 50,000 that the hand-off
estimated, because the design holds about 30,000 flops.

Macro row
---------

The sixteen macros stand in one row along the south edge, flush with the core
edge, in their normal height of 42 um. They form eight back-to-back pairs,
and the left macro of each pair is mirrored so that both pin edges face one
shared channel of about 8 um. The RX FIFO fills the west half of the row and
the TX FIFO the east half. Each FIFO's read side is then beside its consumer,
the RX read side beside the client port and the TX read side beside the
encapsulator, and the two long buses are both write buses, which need no flow
control apart from the client credit. Neighbouring pairs abut at their
pinless edges. The row is about 332 um long and is centred, which leaves a
column about 75 um wide at each end for the port logic and the pin access
along the full height of the west and east edges.

The macro's pins lie on one long edge, with read data at the south end, write
data in the middle, and address, enables and clock at the north end. The east
macro of each pair is placed R0 and the west one MY. Both then keep the clock,
enable and address pins at the north end of the channel, where a buffer can
stand just north of the macro row, and the read data leaves from the south end.
A flipped macro would put its clock pin about 42 um from the nearest row, and
no buffer there could meet the clock-pin slew limit. The read path has about
600 ps of slack (an estimate on the typical-only SRAM model), which pays for
the extra 42 um of wire.

Pins
----

The client streams are on the west edge and the framer streams on the east
edge. The register port, ``irq``, the clocks, the resets and the scan ports
are on the north edge. The south edge has no pins.

Logic band
----------

The logic fills a band about 64 um tall north of the macros, and the two
columns at the ends of the macro row. The client port
registers and the RX egress sit at the west end. The RX FIFO control lies over
the RX macros and the TX FIFO control over the TX macros, with the register
block and the counters between them at the centre of the north edge. The east
end holds the encapsulator and the gearbox in the north part of the band, and
the realign unit, the delineator and the extractor in the south part beside
the framer pins. The RX read control is kept compact and close to the RX
macros for the functional ECO; only its two registered read flags are copied
into each macro column. Cells stay out of the pin channels, which are
kept for routing, because rows under 14 um wide beside a macro get no tap.
Routing uses M1 to M7, and M5 to M7 pass over the macros.

Each long bus gets one pipeline register about every 150 um. The TX write bus
runs from the ingress at the west end to TX macros up to about 360 um away,
and the RX write bus from the extractor at the east end to the RX macros just
as far. Two stages on each bus (``BUS_STAGES``) keep each segment near
120 um, and the credit returns use the same number of stages.


Clock tree and power grid
=========================

``core_clk`` enters at the middle of the north edge. Its registers, gated
and free leaves together, must arrive within 60 ps of each other at SS, and
the port registers at the two ends within 30 ps of the mean arrival at every
corner. The insertion delay is aimed at 300 ps at SS and must not exceed
400 ps. Large register groups with a common enable are gated through
``clock_gate``: the encapsulator's payload ring by block (ten gates of 256
registers, each byte held by its own enable inside the block), the gearbox
slots, the FIFO read and holding registers and the frame queue's shift.
``reg_clk`` has a small separate tree around the register block.

A clock gate's subtree is part of the balance. The tree builder puts the
gates on a tree of their own and builds a subtree under each, so a large
gate (the RX frame queue's shift gate drives 4,352 registers) adds levels
that the free registers do not have, and a small one (a holding-register
gate of 33) still gets two levels of buffers. The builder then pads the
shorter branches with delay buffers, but it cannot see the trees below the
gates. On run 17's tree the gated registers arrived from 399 to 520 ps at SS,
and the free ones from 442 to 472 ps, behind two delay buffers. The tree is
therefore built in five steps:

1. Each gate with more than 256 registers is copied, and its registers are
   split among the copies by halving the group along its longer side until
   each part has at most 256. Each gate with at most 40 registers is copied
   in the same way into parts of at most 12. Each copy stands at the centre
   of its part, with the same clock, enable and test enable. The copies are
   logically the same cell, so the netlist's function does not change. All
   copies are made before the tree builder runs, so that it clusters them
   where they stand: copies of the small gates made after it hung on the
   nets that it had built for the original gates, which then ran over up to
   268 um and put up to 202 ps of slew on the gates' clock pins at TT
   (run 22).
2. The tree builder builds the register trees of both clocks with SLVT
   buffers (``BUFx8`` to ``BUFx16f`` under a ``BUFx24`` root), clusters of
   30 registers within 50 um, and the SRAM clock pins taken off. In trials
   on one placement, SLVT buffers took the mean register arrival from 410 to
   364 ps at SS against LVT. Leaves of 40 registers, the clusters of runs 10
   to 22, read 50 to 81 ps at TT on run 22's routed wires, over the limit
   below, where placement estimates gave them 25 to 49 ps. The tree's
   buffers are about 1,500 of 150,000 cells, which leaves the SLVT share far
   below its limit of 28%.
3. The builder's delay buffers are removed. Every gate with at most 40
   registers, copied or not, drives its registers directly, and the
   builder's buffers below it are removed.
4. Clock slew. Every net of the tree except the SRAM branch whose clock pins
   (of registers and gates) see more than 45 ps at TT, on placement
   estimates with clock wires on M4, is mended. The step runs in rounds
   until no clock pin is over that aim, at most three. Buffer inputs are not
   judged, since a new level leaves the long wire at its buffers' inputs.

   - A net driven by a gate gets the gate one size larger on the ladder
     ``ICGx1``, ``ICGx2``, ``ICGx3``, ``ICGx4``, ``ICGx5``, or two sizes
     where the pin is over 63 ps.
   - A net driven by a buffer has its sinks split into groups of at most 24
     whose bounding box is at most 30 um on its longer side, by halving
     along that side. Distances are Manhattan, between the buffer's centre
     and the mean position of a group's sinks. Where every group lies within
     25 um of the buffer, the group nearest the buffer stays on it, and each
     other group gets a copy of the buffer at its centre, fed from the
     buffer's own input, whose net then grows by no more than that.
     Otherwise every group, the nearest too, gets a new SLVT ``BUFx8`` at
     its centre, fed from the buffer's output, so that all sinks of the net
     stay one level lower together. A net whose sinks form one group beside
     the buffer is halved into two such groups, the second on a copy.

   This step comes before the leaf balancing, which then balances the new
   levels with the rest.
5. Every leaf driver (a buffer or gate whose output reaches register clock
   pins) that arrives more than 15 ps before the target gets an SLVT
   ``BUFx2`` delay cell at its input, round by round, until no leaf is
   early. When every leaf below a gate is early, the cell goes in front of
   the gate's clock pin instead, so that the gate's clock does not fall
   further ahead of its registers. The
   target is the arrival of the leaf at the 90th percentile. Late leaves are
   not moved up the tree, because adding a leaf to a higher net slowed the
   other leaves on it (run 21).

The SRAM clock pins hang on a separate branch that the flow builds by
script: a root buffer at the clock pin, one buffer over each FIFO's macros
and one at the north end of each pin channel, which drives the two clock
pins of its pair. The branch leads the mean arrival at the registers that
write the SRAMs by 100 to 130 ps at SS, judged on the routed wires. The lead
grew by 5 to 40 ps from the tree stage to the routed wires in every run, so
in run 22 it fell by 7.1 ps, so it is set at the middle of the window
(115 ps) at the tree stage, by delay buffers at the branch root or, where
the lead is short, by larger or faster buffers along the branch, and
trimmed on the routed database by Vt swaps of the branch's buffers, which
keep their footprint. At FF the lead is 1.25 to 1.37 times
smaller on the built trees, about 73 to 104 ps, which must cover the
macros' 50 ps of hold and the SRAM view's derate against the earliest
writer. Hold at every SRAM input pin is timed at FF. The
lead is added to the read path and taken from the write path, which has
about 580 ps to spare. The SRAM timing rests on a typical-only model, so
these figures are estimates.

The clock stage stops when the spread, the port-register match, the 400 ps
bound or the SRAM lead is missed, or when a clock pin of a register, gate
or macro is over 60 ps of slew at TT on its placement estimates with clock
wires on M4. It lists the buffer inputs over 60 ps as well. Clock pins must
stay under 60 ps of slew at TT, and the sign-off's ``clocks`` check judges
that on the routed wires. The SDC sets no slew limit on clock paths, so
buffer inputs are held to Liberty's limit by the ``electrical`` check.

Placement estimates read the leaves of run 22 at 25 to 49 ps at TT where
their routed wires gave 50 to 81 ps, while its global routes read more
slew than the routed wires (227 clock pins over 60 ps against 165). A
stage after the tree therefore routes globally, judges the clock pins again
at TT on the global routes, with an aim of 54 ps, and mends each net over it
by the rule of step 4. The global route stage then routes again and repairs.
The leaves are not balanced again. A copy adds no level, and the hold repair
on the global routes times any level that the mend adds.

The power grid runs M1 and M2 rails under straps on M5, M6 and M7, and an M8
and M9 mesh that carries nothing else. Every M9 strap is a supply pin of the
block. The static IR drop must stay at or under 3% of the supply on each
rail (21 mV at 0.7 V), with 3 mW charged to each macro on top of its own
power. This is the block's share of the drop from its M9 pins down, and a
chip that adds drop above the block must share the limit out between the
levels.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Over each macro
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (a rail on every row edge)
     - none
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 0.12 um every 2.7 um, on the macro's M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - as in the core
   * - M7
     - vertical
     - 0.288
     - 10.8, above every other M5 strap
     - 0.544 um every 5.4 um
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - as in the core
   * - M9
     - vertical
     - 1.6
     - 10.8
     - as in the core

VDD and VSS straps run in pairs, the first pair of each layer 2.7 um from
the core's west edge (0.675 um and 1.35 um from a macro's edge for the macro
grid's M5 and M7), so the last M8 and M9 straps end about 3.3 um from the
east edge. The vias from M6 to M7 are set to a pitch of 0.078 um and those
from M8 to M9 to 0.114 um, settings that passed the rule deck on the old
grid (run 12).

The macros set the grid. At the workload's 192.6 mW (run 16), each macro
draws its own 3.2 mW and the specification's 3 mW, about 8.9 mA on 16.7 x
42 um. That is three times the current density of the logic band, and the
sixteen macros draw half of the block's current. The macro grid therefore
carries the current from M8 down to the macro's M4 bars with sideways runs
of at most 2.7 um on M6 and 1.35 um on M4. M8 and M9 carry no signal, so
they are dense, and no point of M8 lies more than 5.4 um from an M9 pin.
Over the logic, the rails are fed every 5.4 um, which matters most at the
clock buffers in the first rows north of the macros.

On run 16's layout, with its power of each instance, the grid is estimated
at 1.43% on VDD and 0.98% on VSS (run record 19), against 4.55% and 4.23%
with the old grid in that run's sign-off. The estimate solves the same
network as the sign-off's ``ir`` check, and its figures for the old grid
came within 0.01 points of the sign-off's. The grid's metal covers 4.4% of M5, 5.2%
of M6 and 4.8% of M7 over the logic band, and 6.6%, 5.4% and 10.9% over the
macro row, where global routing of run 17 used 13%, 31% and 1.5% of those
layers. Counted as the signal tracks that a strap and its wide-metal spacing
block, the share is about twice that (review row P1), and the via stacks
from the rails up to M5 leave about half of the M4 tracks free to cross a
strap pair. Run 21's global route gives the usage on this grid.


Scan
====

Every functional flop except the stages of ``sync_2ff`` and ``reset_sync`` is
a scan flop (``SDFH``). The ``SDFH`` output is inverted, so a chain inverts
the data at each flop it passes. There are sixteen chains. Chains 0 to 14 are
on ``core_clk``, with 2,015 or 2,016 flops each (run 25), and
chain 15 holds the 97 flops of ``reg_clk``, so no chain mixes clocks. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``. The chains are stitched by
location after placement, and no chain ends on a synchronizer stage.
``scan_out`` is tied low in the RTL until scan is inserted. A shift
simulation through all chains is one of the project's scripted checks.

``scan_en`` reaches about 30,000 pins (every scan flop's ``SE`` and the test
enable of every clock gate). Left to repair, its net became a chain of about
25 buffers (670 ps at SS), so it is buffered as a tree at placement, before
repair: one buffer for each group of up to 16 pins, split by halving along
the longer side, then one for each group of up to 8 buffers, level by level,
each at the centre of what it drives, up to one buffer beside the port.
Repair then adds repeaters on the long upper nets. Both modes hold
``scan_en`` by case analysis, because timed in ``func`` it misses by about
140 ps at the clock gates' test enables, which are clocked about 110 ps
ahead of the registers, and timed in ``shift`` it would cross between the
two clocks with no bound. Its insertion delay at SS is therefore given to
the tester as a settle time.

After the clock tree, each chain on ``core_clk`` keeps its flops but is
ordered again by clock leaf: the leaves one after another, from the latest,
each time the nearest leaf that is clocked no more than 5 ps later than the
last one at FF, and the flops within a leaf along rows of alternate direction. A
hop between leaves then launches no earlier than it captures, short of 5 ps,
so that shift hold does not rest on hold buffers. Where no such leaf is left,
the chain goes to the nearest one, and hold repair covers that hop.


Timing budgets
==============

The core period is 888.9 ps at SS, 0.63 V and 100 C, with 5% OCV late and
early on cells and nets and 10% on the typical-only SRAM view. Setup
uncertainty is 25 ps and hold uncertainty 8 ps, and hold is checked at FF as
well. Standard cells are LVT first, with SLVT on critical paths for at most
28% of the cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Derivation
   * - Scan flop (``SDFHx1``, LVT, SS) clock to output plus setup
     - about 115 ps
     - 77 to 94 ps to QN, about 20 ps setup, and the derate
   * - Logic and wire in a register-to-register stage
     - about 710 ps
     - (888.9 - 25 - 115) / 1.05
   * - Slack aimed for in the unit synthesis estimate
     - 150 ps
     - Placement, wires and scan flops come on top
   * - Worst slack after placement, before routing
     - better than -44 ps
     - 5% of the period
   * - SRAM clock to read data, with derate (estimate)
     - 240 ps
     - Read data is registered next to the macro
   * - SRAM setup and hold on each input, with derate (estimate)
     - 55 ps each
     - Hold is covered by the early SRAM clock
   * - Client port, outside the block
     - 360 ps
     - About 500 ps remain inside for the wire to the port register
   * - Framer port, outside the block
     - 400 ps
     - About 460 ps remain inside
   * - Register port and ``irq``, outside the block
     - 2.5 ns of the ``reg_clk`` period
     - Half the period
   * - Scan ports in ``shift``, outside the block
     - 25% of 10 ns
     -
   * - Gearbox answer, request pin to data pin
     - the framer TX latency
     - Within the limit of 5 cycles, both port registers included

Every port is registered right at the pin. The only exception is
``client_rx_tready``, which may drive the load enable of the egress output
register through one gate level plus buffering.


Sign-off
========

There is one level, ``elgon_gfpm``, with one mode file for each of ``func``
and ``shift``. The specification's limits are in
``signoff/elgon_gfpm.limits.toml``.


Functional ECO
==============

The base revision forwards an RX frame as soon as its first word is stored.
The ECO revision holds the RX FIFO read of a frame until its last word is
stored or 12 words are buffered, so that the client's MAC never runs dry in
mid-frame when the container runs near the client rate. This holds for frames
of up to 65,531 bytes while the framer sends 32 bytes in every cycle except
one 16-byte cycle in each row of at least 120 cycles, and the client takes a
beat in every cycle. It changes the RX
read enable beside the RX macros, using the frame queue's own 9-bit count of
stored frames, so it needs only a few gates where about 80 and a new count
were allowed for. The hold cannot deadlock, because an incomplete head frame means the
queue is empty, and 12 words is far below the FIFO's 512.

The ECO is a script on the routed database of the base revision. Macros, pins
and the clock tree stay frozen, at most 300 standard cells are added or
moved, and new flops join existing clock leaves and scan chains. The patched
design is proved equivalent to the patched RTL and signed off to the same
limits. Both revisions ship.

Patched read enable
-------------------

The RTL of the ECO revision is the base RTL with ``eco/rtl_read_hold.patch``
applied, which changes ``rx_fifo`` alone. You build it with ``make eco-rtl``,
which copies ``rtl/`` and ``tb/`` into the build folder, applies each
``eco/rtl_*.patch`` and ``eco/tb_*.patch`` to its copy without fuzz, and lints
the patched RTL like the base.

The patch adds one term to the word rule, which the base registers one cycle
ahead as ``words_ready`` and its column copies. The first word of a frame is
read only while ``start_ok`` is high. The patch computes ``start_ok`` from the
next values of ``frame_word``, ``head_valid`` and ``stored_words`` as
``start_ok_next`` and ANDs it into ``words_ready_next``, so that every copy of
the flag, and so ``read_go`` and every use of it, carries the term. The credit
rule and the rule that word k waits for word k + 1 or the queue entry are
those of the base revision and apply to every word.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Signal
     - Bits
     - Function
   * - ``start_ok``
     - 1
     - New. High when ``frame_word`` is not 0, when ``head_valid`` is high, or
       when ``stored_words`` is at least ``START_WORDS`` (12).
   * - ``start_ok_next``
     - 1
     - New. ``start_ok`` computed from ``frame_word_next``,
       ``head_valid_next`` and ``stored_next``.
   * - ``frame_word_next``
     - 11
     - New. The next value of ``frame_word``, which the register now takes
       in every cycle.
   * - ``words_ready_next``
     - 1
     - The base's next word rule, ANDed with ``start_ok_next``. The
       assertion on ``words_ready`` includes ``start_ok``.

The count of stored frames that the ECO needs is already in the base
revision. The RX frame queue counts the frames whose end is stored and whose
last word has not been read, in 9 bits for its 256 entries, and its
``head_valid`` is high while that count is not zero. The patch therefore adds
no register. A head frame whose end is not yet stored is the only frame in the
FIFO, so ``stored_words`` then counts its words alone, and the hold always
ends.

In an empty FIFO with egress credit, the first word of a frame reaches
``out_valid`` 6 cycles after the write of the word that releases it (the 12th
word, or the last word of a shorter frame).

``make eco-hold`` runs the patched ``rx_fifo`` alone. It writes a 20-word
frame one word every 3 cycles, a 5-word frame, a 1-word frame, and a 2-word
frame that follows an 8-word frame at once, and checks the cycle and content
of every word read. Against the base ``rx_fifo`` (``ECO_HOLD_RTL=rtl``) it
fails, because the base reads a frame's first word once its second is stored.

Gate in the netlist
-------------------

The base registers the word rule as ``words_ready`` and four column copies,
so the ECO gates the one net that feeds those five flops. Every use of the
rule, ``read_go`` and the credit count included, reads one of the flags, so a
gate on that net gives every use the patched rule. Synthesis names every flop
after its RTL register bit, so ``scripts/eco_read_gate.py`` finds the gate
point by name. It starts at the D pins of ``u_rx_fifo.words_ready`` and
``u_rx_fifo.g_column[0]`` to ``[3].words_ready_copy``, follows each back
through buffers and inverters, and takes the first net that all five reach,
in its polarity. If the five share no net, the planner stops with a FAIL
line.

Before the net is used, its function is checked. The planner evaluates the
net's input cone bit-parallel over 4,096 random states of the registers in
that cone (``--samples``, seed 1 unless ``--seed`` is given) and compares it
with a reference written from the RTL, with the reset folded in:

.. code-block:: text

   read_go          = (credits_left | (valid_seen & ready_seen)) & words_ready
   read_last        = head_valid & (frame_word == head_bytes[15:5])
   take             = read_go & read_last & head_valid
   head_valid_next  = !rst_local & ((count != 0 & !(take & count == 1)) | push_valid)
   stored_next      = stored_words + word_arrived - read_go          (10 bits)
   words_ready_next = !rst_local & (head_valid_next ? stored_next != 0 : stored_next > 1)

The reference reads the 49 register bits below, which the planner takes from
the netlist by name. A register in the cone that is not one of them stops the
planner with a FAIL line, and so does a single state in which the net and the
reference differ. The states are drawn with more weight on the corners of the
rules: word counts near 0 and near 12, queue counts of 0 and 1, a head frame
on its last word, a ``frame_word`` of 2047, and reset in one state in eight.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Instance
     - Registers
     - Bits
   * - ``u_rx_fifo``
     - ``rst_local``, ``word_arrived``, ``push_valid``, ``words_ready``,
       ``credits_left``
     - 1 each
   * - ``u_rx_fifo``
     - ``stored_words``, ``frame_word``
     - 10, 11
   * - ``u_rx_fifo.u_queue``
     - ``count``, ``head_valid``, ``head_bytes[15:5]``
     - 9, 1, 11
   * - ``u_rx_egress``
     - ``g_slice[0].valid_seen``, ``ready_seen``
     - 1 each

``start_ok_next`` is built from the nets on the D pins of the ``frame_word``
flops, of ``u_queue.head_valid`` and of ``stored_words[9:2]``, which carry
their next values. The planner checks these 20 nets against the reference's
next values first. ``stored_next`` is at least 12 when any of bits 9 to 4 is
high or bits 3 and 2 both are. The 18 single terms are sorted by their logic
depth behind the registers, and the deepest enters the last cell before the
gate. The gate takes over the gate point's loads. The patch adds 6 L-Vt cells
and no flop.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Cell
     - Type
     - Function
   * - ``eco_read_hold_start_any0`` to ``start_any2``
     - OR5x1
     - OR of the 15 shallowest terms, five each
   * - ``eco_read_hold_start_any3``
     - OR5x1
     - OR of the three groups and the next two terms
   * - ``eco_read_hold_start_ok``
     - AO211x2
     - ``start_ok_next``: bits 3 and 2, the deepest term, or ``start_any3``
   * - ``eco_read_hold_gate0``
     - AND2x4
     - The gate point's driver ANDed with ``start_ok_next``, driving the five
       D pins

A gate point of inverted polarity takes AOI211x1 for the complement of
``start_ok_next`` and an OR2 as the gate. The gate is sized for the point's
fanout (AND2x2 up to 4 loads, AND2x4 up to 12).

Last, the planner applies the patch to its copy of the netlist and evaluates
the D pins of all five flag flops over the same states against
``words_ready_next & start_ok_next``. It writes the patch (``--json``,
``--tcl``, ``--patched``) only when they agree. A bad case
(``--case tests/cases/eco_read_gate_wrong_bit.py``) moves the AO211's input
from ``stored_words[2]`` to bit 1 and must stop with a FAIL line. ``make
eco-plan`` runs the planner on the base's ``synth.v`` and writes the patch
into ``build/elgon_gfpm/eco/plan``, and ``make eco-plan-selftest`` runs the
bad case.

The planner was run on the base's synthesized netlist (``synth.v``). It
takes 18 s and 330 MB.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Gate point
     - ``_123034_``, true polarity, driven by ``_219388_/Y`` (OR4x1), with
       the five flag D pins as its only loads
   * - Cone of the gate point
     - 96 cells over all 49 register bits
   * - Gate point against ``words_ready_next``
     - Equal in 4,096 of 4,096 states (3,397 high)
   * - Next-value nets against the reference
     - 20 of 20 equal in every state
   * - Terms by logic depth
     - 9 to 15 cells, ``stored_words[9]`` deepest
   * - Patched flags against ``words_ready_next & start_ok_next``
     - Equal in 4,096 of 4,096 states (3,329 high, 68 held by ``start_ok``)
   * - Cells added
     - 6
   * - Bad case ``eco_read_gate_wrong_bit``
     - FAIL, differs in 29 of 4,096 states

.. code-block:: text

   eco_read_gate: gate point _123034_ (true) driven by _219388_/Y (OR4x1_ASAP7_75t_L)
   eco_read_gate: patched D pins of 5 flag flops equal words_ready_next & start_ok_next in all 4096 random states (3329 high, 68 held by start_ok)
   FAIL eco_read_gate: patched D pin of u_rx_fifo.words_ready differs from the reference in 29 of 4096 states, first with rst_local 0, stored_words 9, word_arrived 1, frame_word 0, count 0, push_valid 0, words_ready 0, credits_left 0, next stored_words 10, next head_valid 0 (netlist 1, reference 0)

The patched netlist that the planner writes reads back into Yosys with every
cell resolved (134,907 cells), and its five flag D pins equal the patched
rule in another 8,192 states (seed 7). Two spoiled references were also
tried: a word rule of ``stored_next > 2`` stops the check in 46 states, and a
reference without ``head_bytes[5]`` stops it on that register. The random
evaluation is not a proof. The proof is the sign-off's ``equiv`` check below.
No simulation against a netlist synthesized from the patched RTL has been
run, and the timing of the new cells, which put up to three cells behind the
next-value nets, has not been analysed.

Proof
-----

The ECO revision is proved equal to the patched RTL by the sign-off's
``equiv`` and ``rtl`` checks in the ECO's own configuration (``make
eco-signoff``). ``equiv`` compares the ECO's routed netlist with the patched
copy's own synthesized netlist, which ``make eco-synth`` builds with the base
flow in ``build/elgon_gfpm_eco``, and ``rtl`` compares it with the patched
RTL. Neither has run yet on a routed ECO database.

Layout
------

``make eco-layout`` brings the base revision's final database up to date and
runs ``flow/elgon_gfpm/eco.tcl`` as the stage ``eco`` of
``build/elgon_gfpm_eco``. The stage is reused while its scripts and the base's
final stamp are unchanged. The script works on ``final.odb`` of the base in
this order:

#. It writes the database's own netlist and runs the planner on it, so the
   gate point is found again after the repairs of the base flow.
#. It aims each new cell at the middle of the cells on its nets, which are
   the RX read registers beside the west RX macros, and takes out the fillers
   within 2 um across and 0.5 um up or down of each aim.
#. It moves the gate point's driver onto a new net and adds the cells, with
   the global router in incremental mode.
#. It legalizes the new cells with every other cell locked, releases the
   others, and puts back each filler that no new cell covers, under its own
   name and in its own place.
#. It counts the cells added or moved and stops above 300.
#. It takes the wires off every net of a new cell, ends the incremental
   global route and runs the detailed router. If the router stops on a pin
   without access (DRT-1231), also on a net that the ECO did not change, that
   net's wires are taken off too and the route is run again, three times at
   most.
#. It checks antennas, fills the rows again (``ECO_FILLER_*``), ties the
   supplies and writes ``eco.odb``, ``eco.v``, ``eco.def``, ``eco.sdc`` and
   ``eco.gds``, a picture (``reports/eco.png``) and the timing through the
   new cells on extracted wires (``reports/eco.timing.rpt``).

Macros, pins and the clock tree are not touched. With ``ECO_UNTIL=global_route``
the script stops after the global route and saves ``eco_global_route.odb``,
so that you can check the placement without the detailed route, which takes
its first passes over the whole block.

Sign-off of the ECO revision
----------------------------

``make eco-signoff`` runs ``signoff`` on ``signoff/elgon_gfpm_eco.toml`` into
``build/signoff/eco``. The configuration includes the same limits as the base
and takes its modes, macro model, scan ports, allowed items and crossings. Its
design description, ``eco/design.json``, names the patched copies of the RTL
and the testbench and adds the bench run ``eco_hold``. The equivalence check
compares the ECO's routed netlist with its own synthesized netlist.

The ``[frozen]`` table compares the ECO's layout with the base's
``final.odb``. Ports, pin shapes and order, the outline, the clock tree, the
placement and the cell layers must be unchanged, and so must the supply mesh
above the signal layers (V7 to M9). Only the ECO's own cells and the fillers
that it takes out or puts in are excepted. A goal holds the cells added and
moved to 300.

The planner has been run on the synthesized netlists, and the
sign-off's ``design`` and ``bench`` checks pass on the ECO configuration, the
run ``eco_hold`` included (``signoff run signoff/elgon_gfpm_eco.toml --only
design,bench``). With the planner of the earlier base, the script has run
through the global route on that base's final database
(``ECO_UNTIL=global_route``, 2 min 37 s with 4 threads, 4.4 GB). It found the
same gate point there, placed the 7 cells
within 0.92 um of their aims with no other cell moved, put back 426 of the
455 fillers that it took out, and left global guides on all 28 changed nets.
The sign-off ``frozen`` check on that global-routed database passed 11 of
its 12 items (7 cells added, none moved or removed, the supply mesh and the
clock tree unchanged). The twelfth failed only because no filler had been put
in yet to match ``ECO_FILLER_*``. The detailed route, the fill, the GDS and
the rest of the ECO revision's sign-off have not run on it. On a small routed database cut from the base
netlist (842 cells) the script has also run to the GDS with the detailed
router left out.


Reference model and testbench
=============================

The reference model implements the line format, delineation, the keep or
drop rules and the counters of this specification at the byte level. The
self-checking testbench drives the ports of ``elgon_gfpm``, compares what
comes out with the model, and checks the port rules of the interface
specification in all runs: no transfer while the logic behind a port is in
reset, the AXI4-Stream rules, the fixed gearbox latency and the register
handshake. The holding-register assertion of both FIFOs is active
throughout.

``make bench-selftest`` shows that the bench's own checks fail on a spoiled
design. It applies each case ``tests/cases/bench_*.patch`` to a copy of the
RTL, builds the bench on the copy, and requires the run that the case names
to fail with the line that it names. The cases are a counter snapshot that
keeps running after the acknowledge, a backlog that keeps one slot more
free than the rule, and ``client_tx_tready`` one cycle late or high in
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - workload
     - Back-to-back 1,500-byte frames in both directions at full line rate,
       with runs of idle frames on RX. It measures the throughput figure and
       gives the activity for power.
   * - tx_mix
     - TX frames of all length classes, errored frames, oversize frames among
       good ones, back-to-back 64-byte frames against a slow framer, and the
       TX counters.
   * - rx_headers
     - One-bit and two-bit header errors at every offset in PRESYNC and SYNC,
       headers spanning beats, loss and regain of delineation in mid-beat,
       control frames, tHEC errors and type mismatches, and the RX counters.
   * - rx_rates
     - One-byte frames at 70% fill, 65-byte frames on a full line, and
       back-to-back idle frames at 75% fill, checking that each delivered
       frame is whole and correct, that exactly the frames that the keep or
       drop rules drop for backlog room or the shifter are missing, and that
       the counts add up.
   * - fifo_pauses
     - Random read pauses on both FIFOs at full write rate (client
       ``tready`` low and 16-byte framer requests), checking each word.
   * - registers
     - All registers, the counter snapshot edge, counter reads during
       traffic, payload type rewrites in mid-traffic, and interrupt events
       closer together than one ``reg_clk`` period.
   * - resets
     - Each reset alone and both together, at the minimum length, in
       mid-traffic and in each cycle of a crossing handshake, with an access
       in the first cycle in which each port takes one after each reset, and
       one a cycle earlier where the interface says it is not taken.
   * - loopback
     - The TX line fed back to RX, checking that each good client frame
       returns unchanged and in order.
   * - rx_keep
     - Short frames in which one dropped for backlog room leaves the byte
       shifter to the next frame of its beat, and frames of 20 to 160 bytes
       behind a held client ``tready``, checking that a frame is kept with one
       free FIFO word and cut short when the words run out, RX_OVERFLOW and
       the counts.
   * - tx_type
     - PAYLOAD_TYPE written while frames wait and while TX_ENABLE is low,
       checking that every frame built after the load carries the new type.
   * - tx_rate
     - Back-to-back 64-byte frames, and frames of 1 to 128 bytes from a full
       queue on a full line, checking one frame every (c + 8) / 32 cycles, or
       one every FIFO word count where that is slower, and no idle frame
       while frames wait where the line is the limit.
