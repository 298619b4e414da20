==================================
Elgon-GFPM interface specification
==================================

Elgon-GFPM has a client AXI4-Stream port pair on the west edge, a framer port
pair on the east edge, and a register port with its interrupt on the north
edge. Every port is registered right at the pin. An input goes straight into a
flop and an output comes straight from a flop. The one exception is
``client_rx_tready``, which drives the load enable of the egress output
register through one gate level plus buffering, because an AXI4-Stream source
must know in the same cycle that a transfer happened. The function behind the
ports, the limits and the port timing budgets are in the specification
(``doc/spec.rst``).

A cycle below is one period of the port's clock, and a value driven in cycle t
is sampled at the rising edge that ends cycle t.


Byte and bit order
==================

Byte i of a 256-bit data port is bits 8i + 7 to 8i. Byte 0 is the first on the
line and the first of a client frame. Within a byte, bit 7 is the most
significant bit and is sent first. A field of several bytes is sent most
significant byte first, so the high byte of the PLI has the lower byte index.
Bit i of a ``tkeep`` port belongs to byte i. On both framer ports, bit 0 of the
two-bit valid field covers bytes 0 to 15 and bit 1 covers bytes 16 to 31.


Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 8 48

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - Core clock for the whole data path
   * - ``reg_clk``
     - 1
     - in
     -
     - north
     - Register port clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - async
     - north
     - Core domain reset, active low
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - north
     - Register domain reset, active low
   * - ``scan_en``
     - 1
     - in
     - both
     - north
     - Scan shift enable, and test enable of the clock gates. Hold it at 0 in
       functional operation.
   * - ``scan_in``
     - 16
     - in
     - see meaning
     - north
     - Scan chain inputs. Bits 0 to 14 belong to ``core_clk`` chains and bit 15
       to the ``reg_clk`` chain.
   * - ``scan_out``
     - 16
     - out
     - see meaning
     - north
     - Scan chain outputs, numbered as ``scan_in``. They are tied low until
       scan is inserted.

Client TX
---------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 8 44

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``client_tx_tdata``
     - 256
     - in
     - ``core_clk``
     - west
     - Frame bytes
   * - ``client_tx_tkeep``
     - 32
     - in
     - ``core_clk``
     - west
     - Bytes present on the last beat of a frame
   * - ``client_tx_tlast``
     - 1
     - in
     - ``core_clk``
     - west
     - Last beat of a frame
   * - ``client_tx_tuser``
     - 1
     - in
     - ``core_clk``
     - west
     - Frame errored, on any of its beats
   * - ``client_tx_tvalid``
     - 1
     - in
     - ``core_clk``
     - west
     - Beat offered
   * - ``client_tx_tready``
     - 1
     - out
     - ``core_clk``
     - west
     - Beat accepted when ``client_tx_tvalid`` is also high

Client RX
---------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 8 44

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``client_rx_tdata``
     - 256
     - out
     - ``core_clk``
     - west
     - Frame bytes
   * - ``client_rx_tkeep``
     - 32
     - out
     - ``core_clk``
     - west
     - Bytes present
   * - ``client_rx_tlast``
     - 1
     - out
     - ``core_clk``
     - west
     - Last beat of a frame
   * - ``client_rx_tuser``
     - 1
     - out
     - ``core_clk``
     - west
     - Frame cut short, on its last beat
   * - ``client_rx_tvalid``
     - 1
     - out
     - ``core_clk``
     - west
     - Beat offered
   * - ``client_rx_tready``
     - 1
     - in
     - ``core_clk``
     - west
     - Beat taken by the client when ``client_rx_tvalid`` is also high

Framer
------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 8 44

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``framer_tx_req``
     - 2
     - in
     - ``core_clk``
     - east
     - Line bytes requested in this cycle
   * - ``framer_tx_data``
     - 256
     - out
     - ``core_clk``
     - east
     - Line bytes answering a request
   * - ``framer_tx_valid``
     - 2
     - out
     - ``core_clk``
     - east
     - Halves of ``framer_tx_data`` that carry line bytes
   * - ``framer_rx_data``
     - 256
     - in
     - ``core_clk``
     - east
     - Received line bytes
   * - ``framer_rx_valid``
     - 2
     - in
     - ``core_clk``
     - east
     - Halves of ``framer_rx_data`` that carry line bytes

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 8 44

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - north
     - Request, held until acknowledged
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - north
     - Write when high, read when low
   * - ``reg_addr``
     - 8
     - in
     - ``reg_clk``
     - north
     - Word address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - north
     - Write data
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - north
     - Read data in the acknowledge cycle of a read, 0 otherwise
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - north
     - Acknowledge, high for one cycle
   * - ``irq``
     - 1
     - out
     - ``reg_clk``
     - north
     - Interrupt, high while an enabled cause is set


Ports in reset
==============

Each reset input must be held low for the minimum length that the
specification gives, with both clocks running. The outputs of a domain hold
the values below from the third edge of its clock after its reset input falls
until at least the fifth edge after the input rises. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outputs while in reset
   * - Core
     - ``client_tx_tready`` 0, ``client_rx_tvalid`` 0, ``framer_tx_valid``
       2'b00 with ``framer_tx_data`` 0
   * - Register
     - ``reg_ack`` 0, ``reg_rdata`` 0, ``irq`` 0

Each reset input must be held low for at least 40 ns, which is 45
``core_clk`` cycles and 8 ``reg_clk`` cycles. The same length holds for each
reset alone and for both together.

The table below gives the first cycle in which each port takes a transfer
after a reset input rises. Cycle n is the cycle of the port's clock that ends
with the nth rising edge after the input rises. A reset of one domain does not
interrupt the ports of the other.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Port
     - After ``core_rst_n`` rises
     - After ``reg_rst_n`` rises
   * - Client TX input
     - ``client_tx_tready`` is low through cycle 5 and high from cycle 6, so
       a beat offered from cycle 1 on is first taken at the edge that ends
       cycle 6.
     - Not interrupted
   * - Framer RX input
     - The beat in cycle 5 is the first line beat taken. Beats in cycles 1
       to 4 are ignored.
     - Not interrupted
   * - Client RX output
     - ``client_rx_tvalid`` is low through cycle 5. The first beat offered
       belongs to the first frame whose payload header arrives after the core
       has loaded the payload type (see the table in `Requests that meet`_).
     - Not interrupted
   * - Framer TX request
     - The request in cycle 33 is the first that must be answered in full,
       in cycle 37. An earlier request may be answered with 2'b00 and is not
       served later.
     - Not interrupted
   * - Register port
     - Not interrupted. A counter read waits as `Register handshake`_ gives.
     - A request driven in cycle 4, or held from an earlier cycle, is taken
       in cycle 4 and acknowledged in cycle 6. A request first driven in a
       later cycle c is acknowledged in cycle c + 2. A counter read taken in
       cycle 4 is acknowledged in cycle 11 or 12.


Client TX port
==============

A beat is transferred at a rising edge of ``core_clk`` at which
``client_tx_tvalid`` and ``client_tx_tready`` are both high. The source may
drive ``client_tx_tvalid`` in any cycle, including during a reset, and nothing
is taken until ``client_tx_tready`` is high.

``client_tx_tready`` comes from a flop and is computed one cycle ahead from
two credit counts, the free FIFO words and the free queue entries. It is low
while either count could reach zero, counting the accepts still in flight, so
a beat offered while ``client_tx_tready`` is high is always accepted. While
the block discards an oversize frame, ``client_tx_tready`` can be low in the
cycle after the frame's 512th beat, and is then high up to and including the
frame's ``tlast``.

Each beat carries 32 bytes except the last beat of a frame. The last beat
carries as many bytes as the index of its highest set ``tkeep`` bit plus one.
The source must drive ``tkeep`` on the last beat as a contiguous run of ones
from byte 0. The block does not check for holes, and a byte below the highest
set bit is sent as received. ``tkeep`` is ignored on the other beats. A last
beat with ``tkeep`` all zero counts as 32 bytes and marks the frame errored. A
frame is also errored when ``client_tx_tuser`` is high on any of its beats.
The first beat accepted after a reset starts a frame.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Example last beat
     - Bytes sent from it
   * - ``tkeep`` = 0x0000_0001
     - 1
   * - ``tkeep`` = 0x0000_FFFF
     - 16
   * - ``tkeep`` = 0xFFFF_FFFF
     - 32
   * - ``tkeep`` = 0x0000_0000
     - 32, and the frame is errored


Client RX port
==============

A beat is transferred at a rising edge of ``core_clk`` at which
``client_rx_tvalid`` and ``client_rx_tready`` are both high. Once
``client_rx_tvalid`` is high it stays high, and the other outputs stay
unchanged, until the beat is transferred. ``client_rx_tready`` may be low for
any number of cycles. The block keeps receiving from the framer meanwhile, and
when its FIFO fills, frames are cut short or dropped as the specification
describes.

Every frame starts at byte 0 of its first beat. ``client_rx_tkeep`` is all
ones on every beat except the last, where it holds n ones from byte 0, with
n = ((bytes - 1) mod 32) + 1 for a frame of the given byte count.
``client_rx_tlast`` marks the last beat. ``client_rx_tuser`` is high on the
last beat of a frame that was cut short and low on the other beats. Bytes of
``client_rx_tdata`` whose ``client_rx_tkeep`` bit is low are undefined, and
the client must ignore them.


Framer TX port
==============

The framer asks for line bytes with ``framer_tx_req``, which is registered at
the pin every cycle. A request driven in cycle t is answered in cycle t + 4.
Four registers lie between the request pin and the data pin, both port
registers included.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Request
     - Answer
   * - 2'b00
     - Nothing is taken. ``framer_tx_valid`` is 2'b00.
   * - 2'b01
     - ``framer_tx_valid`` is 2'b01, and bytes 0 to 15 carry the next 16 line
       bytes.
   * - 2'b11
     - ``framer_tx_valid`` is 2'b11, and bytes 0 to 31 carry the next 32 line
       bytes.
   * - 2'b10
     - Illegal, and treated as 2'b00

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Cycle
     - t
     - t + 1
     - t + 2
     - t + 3
     - t + 4
     - t + 5
   * - ``framer_tx_req``
     - R
     - S
     -
     -
     -
     -
   * - ``framer_tx_valid``
     -
     -
     -
     -
     - R
     - S
   * - ``framer_tx_data``
     -
     -
     -
     -
     - bytes for R
     - bytes for S

In the table, R and S are two requests in consecutive cycles, and each is
answered four cycles later. Bytes in a
half whose valid bit is low are driven as zero. The line does not run dry,
because idle frames fill it whenever no client frame is ready.

During a core reset, and after it until the gearbox buffer first holds two
beats, each request is answered with ``framer_tx_valid`` 2'b00 and no line
byte is taken. The framer must not request in the first 32 cycles after
``core_rst_n`` rises. After that, every request is answered in full. The
first line byte answered after a core reset is the first byte of a core
header.


Framer RX port
==============

``framer_rx_data`` and ``framer_rx_valid`` are registered at the pin every
cycle. There is no flow control, and the block takes all bytes offered.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Valid
     - Meaning
   * - 2'b00
     - No line bytes
   * - 2'b01
     - Bytes 0 to 15 carry the next 16 line bytes, and bytes 16 to 31 are
       ignored.
   * - 2'b11
     - Bytes 0 to 31 carry the next 32 line bytes.
   * - 2'b10
     - Illegal, and treated as 2'b00

The framer may send 16 or 32 bytes in any cycle. Input during a core reset is
ignored, and delineation starts in HUNT once the reset ends.


Register handshake
==================

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four stable until it samples ``reg_ack`` high.
It drops ``reg_req`` at that edge. ``reg_ack`` is high for exactly one cycle,
and for a read ``reg_rdata`` is valid in that cycle. ``reg_rdata`` is 0 in
all other cycles and for a write. A new request may start once ``reg_req``
has been low for at least one cycle. Every request is acknowledged. A write
takes effect at the edge at which ``reg_ack`` rises, so any later read
returns the new value.

In the table below, a request is first driven in cycle c. Counting from that
cycle, ``reg_ack`` is high in the following cycle.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Transfer
     - ``reg_ack`` high in cycle
   * - Any write, or a read of any address other than a counter
     - c + 2
   * - Counter read, core out of reset
     - c + 6 or c + 7
   * - Counter read while the core is in reset
     - s + 5 or s + 6, where s is the first cycle in which the register side
       sees the core out of reset (CORE_IN_RESET low)

A counter read takes one cycle more than the table shows when a synchronizer
resolves late. The next request can be driven in cycle c + 4 at the earliest,
so transfers other than counter reads can follow one another every four
cycles, as below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Cycle
     - c
     - c + 1
     - c + 2
     - c + 3
     - c + 4
     - c + 5
   * - ``reg_req``
     - 1
     - 1
     - 1
     - 0
     - 1
     - 1
   * - ``reg_ack``
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
   * - ``reg_rdata``
     - 0
     - 0
     - data
     - 0
     - 0
     - 0

A request that is high while the register block is in reset is served once
the reset ends, as if it had started then.

``irq`` comes from a flop and is high while some bit is set in both
IRQ_STATUS and IRQ_ENABLE. It is a level, and it falls once the causes that
raised it are cleared or disabled.


Registers
=========

Registers are 32 bits wide at word addresses. Any address not listed reads 0
and ignores writes, and writes to read-only registers are ignored. Bits not
listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4746504D
     - Constant ("GFPM" in ASCII)
   * - 0x01
     - CONTROL
     - RW
     - 0x3
     - Bit 0 TX_ENABLE, bit 1 RX_ENABLE
   * - 0x02
     - PAYLOAD_TYPE
     - RW
     - 0x0001
     - Bits 15:0, the type field that TX sends and RX requires
   * - 0x03
     - STATUS
     - RO
     -
     - Bit 0 RX_SYNC, bit 1 CORE_IN_RESET
   * - 0x04
     - IRQ_STATUS
     - RO, write 1 to clear
     - 0
     - Bit 0 sync loss, bit 1 RX overflow, bit 2 TX overflow, bit 3 header
       error
   * - 0x05
     - IRQ_ENABLE
     - RW
     - 0
     - Bits 3:0, one enable for each IRQ_STATUS bit
   * - 0x10 + n
     - COUNTER n
     - RO
     -
     - Counter n, for n = 0 to 10, indexed as in the specification's counter
       table

CONTROL
   TX_ENABLE and RX_ENABLE reach the core as levels through a synchronizer.
   When TX_ENABLE falls, the frame in progress is finished and then only idle
   frames are sent. Frames whose payload header arrives while RX_ENABLE is
   low are dropped without being counted. Delineation, RX_IDLES,
   RX_CORRECTED, RX_UNCORRECTABLE, RX_SYNC_LOSSES and their interrupt causes
   do not depend on RX_ENABLE. A register reset sets both bits,
   and the core follows them as soon as the synchronizer passes the change.

PAYLOAD_TYPE
   A read returns the last value written, which reaches the core a few cycles
   later. Each write, even of the same value, is sent to the core.

STATUS
   RX_SYNC is high while the delineator is in SYNC. CORE_IN_RESET is high
   while the core domain is in reset. Both pass through a synchronizer and lag
   the core by a few ``reg_clk`` cycles.

IRQ_STATUS
   A bit reads 1 once its cause is set in the core. Writing 1 to a bit that
   reads 1 clears the cause, and the bit reads 0 from the acknowledge on.
   Writing 1 to a bit that reads 0 is ignored for that cause, so an event
   that has not yet reached IRQ_STATUS is kept.

COUNTER n
   A read copies the counter into a snapshot in the core and returns the
   snapshot. Writes are acknowledged and ignored. The register block flips
   its request toggle at the ``reg_clk`` edge that ends cycle c + 1. The core
   passes the toggle through a two-flop synchronizer, and the snapshot holds
   the count as it stands after the fourth ``core_clk`` edge that follows
   that ``reg_clk`` edge, or after the fifth when the synchronizer resolves
   late. The snapshot then stays unchanged until the next counter read, and
   the register side returns it as taken, although ``reg_ack`` follows about
   three ``reg_clk`` cycles later. An event counted after the snapshot edge
   shows in the next read.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A counter read while the counter increments
     - The read returns the exact count at the snapshot edge given under
       COUNTER n, which lies between the request and the acknowledge. An
       event is counted once, and shows either in this read or in the next
       one.
   * - A PAYLOAD_TYPE write while a frame is in progress
     - Each frame uses one value, sampled once for that frame (TX when its
       header is built, RX in the beat that holds the first byte of its
       payload header). While a payload header is split over two beats, RX
       keeps the type that it took for the first of them, also for frames
       whose payload header begins in the second. A frame sampled before the
       new value reaches the core uses the old one. With TX looped back to
       RX, a frame sent with the old type that reaches RX after the change is
       discarded as a type mismatch and counted.
   * - Two PAYLOAD_TYPE writes in quick succession
     - The core ends with the second value. A frame may use the first value
       in between.
   * - A CONTROL write while a frame is in progress
     - TX finishes the frame in progress before it stops. RX applies the
       enable from the next payload header, so a frame already kept is
       delivered whole.
   * - An IRQ_STATUS clear while a new event of that cause arrives
     - An event that the core takes before it sees the acknowledge is
       cleared together with the flag, and it still shows in its counter.
       An event that occurs after you sample the write's ``reg_ack`` always
       sets the cause again, so the bit reads 1 again and ``irq`` rises again
       if the cause is enabled.
   * - A register access during a register reset
     - No acknowledge is given during the reset. A request that is still high
       when the reset ends is served then. A write acknowledged before the
       reset is undone by it.
   * - A register access during a core reset
     - All registers except the counters are served as usual, and STATUS shows
       CORE_IN_RESET. A counter read waits until the core leaves reset and
       then returns the count since the reset. A PAYLOAD_TYPE write is held
       and reaches the core after its reset ends.
   * - A core reset during a counter read
     - The read returns the snapshot taken before the reset if its
       acknowledge reached the register side first, and otherwise it is
       issued again and returns the count since the reset. It never returns
       the snapshot of an earlier read.
   * - A core reset after an interrupt cause was set
     - The core clears its flags, so IRQ_STATUS reads 0 and no interrupt
       remains. No false interrupt is raised when the reset ends.
   * - A register reset after an interrupt cause was set
     - The flags stay in the core and IRQ_STATUS still shows them, but
       IRQ_ENABLE is 0, so ``irq`` stays low. The core keeps its payload type
       until the register side sends the default after its reset.
   * - A framer TX request during start-up after a core reset
     - The request is answered with ``framer_tx_valid`` 2'b00, no line byte
       is taken, and the request is not served later.
   * - Client TX traffic during a core reset
     - No beat is accepted. Frames already stored are lost. A source that was
       in the middle of a frame should start a new frame, because the first
       beat accepted after the reset starts a frame.
   * - Client RX traffic during a core reset
     - ``client_rx_tvalid`` falls. A frame in the middle of its transfer ends
       without ``tlast``, and frames still in the FIFO are lost.
   * - Client and framer traffic during a register reset
     - Traffic continues. The enables follow CONTROL's reset value, and the
       payload type returns to PAYLOAD_TYPE's reset value once the reset
       ends.
