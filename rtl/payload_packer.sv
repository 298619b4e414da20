// Payload stream packer

module payload_packer #(
  parameter int RING_BLOCKS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       word_take,
  input  logic                       word_first,
  input  logic [5:0]                 count_word,
  input  logic [5:0]                 step_word,
  input  logic [255:0]               word_data,
  output logic [5:0]                 write_count,
  output logic [RING_BLOCKS*256-1:0] ring
);

  localparam int BLOCK_BITS = $clog2(RING_BLOCKS);

  // Step past the bytes of each word, and after a frame's last word past a four-byte gap for
  // the next frame's payload header as well, which the line packer places. The gap is counted
  // in with the first word of its frame. Both sums are formed ahead of the late valid.
  logic [BLOCK_BITS-1:0] block;
  logic [BLOCK_BITS-1:0] next_block;
  logic [BLOCK_BITS-1:0] second_block;
  logic [4:0]            fill;
  logic [5:0]            end_word;
  logic [6:0]            end_step;
  logic [4:0]            fill_next;
  logic [5:0]            word_count;

  assign end_word = {1'b0, fill} + count_word;
  assign end_step = {2'b0, fill} + {1'b0, step_word};
  assign fill_next = word_take ? end_step[4:0] : fill;
  assign word_count = {6{word_take}} & (count_word + {3'd0, word_first, 2'd0});
  assign next_block = (block == BLOCK_BITS'(RING_BLOCKS - 1)) ? '0 : block + 1'b1;
  assign second_block = (block >= BLOCK_BITS'(RING_BLOCKS - 2)) ? block - BLOCK_BITS'(RING_BLOCKS - 2)
                                                            : block + BLOCK_BITS'(2);

  // stream write position, starting past the first frame's gap
  always_ff @(posedge clk) begin
    if (rst) begin
      block <= '0;
      fill <= 5'd4;
    end else begin
      fill <= fill_next;
      if (word_take && end_step[6]) begin
        block <= second_block;
      end else if (word_take && end_step[5]) begin
        block <= next_block;
      end
    end
  end

  // Give every byte lane its own copy of the fill, so that no select bit drives more than one
  // lane of the rotation. The keep attribute stops synthesis from merging the copies.
  logic [4:0] lane_fill [32];

  for (genvar i = 0; i < 32; i++) begin : g_lane_fill
    logic [4:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        copy <= 5'd4;
      end else begin
        copy <= fill_next;
      end
    end

    assign lane_fill[i] = copy;
  end

  // rotate each word to the stream position
  logic [255:0] stage [6];

  assign stage[0] = word_data;

  for (genvar s = 0; s < 5; s++) begin : g_stage
    for (genvar i = 0; i < 32; i++) begin : g_byte
      localparam int FROM = (i + 32 - (1 << s)) % 32;

      assign stage[s+1][8*i +: 8] = lane_fill[i][s] ? stage[s][8*FROM +: 8] : stage[s][8*i +: 8];
    end
  end

  // split the landing bytes between the open block and the one after it
  logic [31:0] open_bytes;
  logic [31:0] spill_bytes;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic open_lane;
      logic open_word;
      logic spill_word;
      open_lane = (5'(i) >= lane_fill[i]);
      open_word = (end_word > 6'(i));
      spill_word = end_word[5] && (end_word[4:0] > 5'(i));
      open_bytes[i] = open_lane && word_take && open_word;
      spill_bytes[i] = !open_lane && word_take && spill_word;
    end
  end

  // register the rotated word and its landing slots
  logic [255:0]           write_data;
  logic [31:0]            write_open;
  logic [31:0]            write_spill;
  logic                   write_any_open;
  logic                   write_any_spill;
  logic [RING_BLOCKS-1:0] write_block;
  logic [RING_BLOCKS-1:0] write_next_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      write_block <= '0;
      write_next_block <= '0;
    end else begin
      write_count <= word_count;
      write_block <= RING_BLOCKS'(1) << block;
      write_next_block <= RING_BLOCKS'(1) << next_block;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= stage[5];
    write_open <= open_bytes;
    write_spill <= spill_bytes;
  end

  // The block gates take registered summaries, since a gate's enable is due early in the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_any_open <= 1'b0;
      write_any_spill <= 1'b0;
    end else begin
      write_any_open <= |open_bytes;
      write_any_spill <= |spill_bytes;
    end
  end

  // Gate each ring block as a whole, so that the clock tree has one gate a block, and hold the
  // bytes that the word does not reach with their own enables.
  for (genvar k = 0; k < RING_BLOCKS; k++) begin : g_slot
    logic block_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((write_block[k] & write_any_open) | (write_next_block[k] & write_any_spill)),
      .test_enable (scan_en),
      .gclk        (block_clk)
    );

    for (genvar i = 0; i < 32; i++) begin : g_byte
      logic [7:0] ring_byte;

      always_ff @(posedge block_clk) begin
        if ((write_block[k] & write_open[i]) | (write_next_block[k] & write_spill[i])) begin
          ring_byte <= write_data[8*i +: 8];
        end
      end

      assign ring[256*k + 8*i +: 8] = ring_byte;
    end
  end

endmodule
