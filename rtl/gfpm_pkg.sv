// Elgon-GFPM constants

package gfpm_pkg;

  // line format
  localparam int BEAT_BYTES = 32;
  localparam logic [31:0] CORE_HEADER_MASK = 32'hB6AB_31E0;
  localparam logic [15:0] PAYLOAD_TYPE_DEFAULT = 16'h0001;

  // FIFO sizes
  localparam int FIFO_WORDS = 512;
  localparam int TX_QUEUE_DEPTH = 64;
  localparam int RX_QUEUE_DEPTH = 256;

  // macro columns of each FIFO, an even and an odd macro each
  localparam int FIFO_COLUMNS = 4;

  // pipeline registers on each long FIFO write bus and its credit return
  localparam int BUS_STAGES = 2;

  // beats the gearbox can hold, and so the encapsulator's starting credit
  localparam int GEARBOX_BEATS = 6;

  // words the egress can hold, and so the RX FIFO reader's starting credit
  localparam int EGRESS_WORDS = 4;

  // statistics counters
  localparam int COUNTERS = 11;
  localparam int CNT_TX_FRAMES = 0;
  localparam int CNT_TX_IDLES = 1;
  localparam int CNT_TX_ERRORED = 2;
  localparam int CNT_TX_OVERFLOW = 3;
  localparam int CNT_RX_FRAMES = 4;
  localparam int CNT_RX_IDLES = 5;
  localparam int CNT_RX_CORRECTED = 6;
  localparam int CNT_RX_UNCORRECTABLE = 7;
  localparam int CNT_RX_OVERFLOW = 8;
  localparam int CNT_RX_DISCARDS = 9;
  localparam int CNT_RX_SYNC_LOSSES = 10;

  // interrupt causes
  localparam int IRQ_CAUSES = 4;
  localparam int IRQ_SYNC_LOSS = 0;
  localparam int IRQ_RX_OVERFLOW = 1;
  localparam int IRQ_TX_OVERFLOW = 2;
  localparam int IRQ_HEADER_ERROR = 3;

  // CRC-16 of two octets, x^16 + x^12 + x^5 + 1, zero start, MSB first
  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      crc = crc ^ ({16{feedback}} & 16'h1021);
    end
    return crc;
  endfunction

endpackage
