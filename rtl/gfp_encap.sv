// GFP-F encapsulator

module gfp_encap (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         q_valid,
  input  logic [15:0]  q_bytes,
  input  logic         q_error,
  output logic         q_pop,
  output logic         rd_req,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic         tx_enable,
  input  logic         cfg_valid,
  input  logic [15:0]  payload_type,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         beat_credit,
  output logic         ev_frame,
  output logic [3:0]   ev_idles,
  output logic         ev_errored
);

  import gfpm_pkg::*;

  // The ring holds every payload byte in flight plus the bytes the line is working on. Ten
  // blocks keep 32 bytes a cycle with a FIFO read latency of three cycles, the read register
  // here and the packer's write register, and each further cycle of latency needs one more block.
  localparam int RING_BLOCKS = 10;
  localparam int TAG_SLOTS = 8;
  localparam int RESERVE_LIMIT = (RING_BLOCKS - 1) * BEAT_BYTES;
  localparam logic [8:0] WORD_LIMIT = 9'(RESERVE_LIMIT - BEAT_BYTES);

  logic       enabled;
  logic       frame_room;
  logic       taken_lead;
  logic       taken_whole;
  logic       taken_cut;
  logic [5:0] lead_share;
  logic [4:0] frame_lead;
  logic [4:0] frame_position;

  assign enabled = tx_enable & cfg_valid;

  // Register the returned words on entry, because the FIFO's read data crosses the die.
  logic         read_valid;
  logic [255:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= rd_data;
  end

  // frame being read
  logic [9:0] words_left;
  logic       words_pending;
  logic [5:0] last_count;
  logic [2:0] last_extra;
  logic [5:0] last_reserve;
  logic       last_spill;
  logic [8:0] in_flight;
  logic       last_word;
  logic       frame_error;
  logic       bubble;
  logic [3:0] tags_used;

  logic [5:0] tag_count_in;
  logic [2:0] tag_extra_in;
  logic [5:0] reserve_bytes;
  logic       spill_word;
  logic       room_if_spill;
  logic       room_if_word;
  logic       ring_room;
  logic       issue;
  logic       frame_done;

  // size the payload word that each read returns
  always_comb begin
    tag_count_in = 6'd32;
    tag_extra_in = 3'd0;
    if (last_word) begin
      tag_count_in = last_count;
      tag_extra_in = last_extra;
    end
  end

  assign reserve_bytes = last_word ? last_reserve : 6'd32;

  // Issue a read only while the ring can take all payload in flight, because returned words
  // cannot be held back. A last word is held to a full word's limit, or four bytes less when
  // it spills, so that one limit serves every compare. The count is kept net of the line's
  // share, so each limit is a compare with a constant.
  assign spill_word = last_word & last_spill;
  assign room_if_word = (in_flight <= WORD_LIMIT);
  assign room_if_spill = (in_flight <= WORD_LIMIT - 9'd4);
  assign ring_room = frame_error | (spill_word & room_if_spill) | (!spill_word & room_if_word);

  assign issue = words_pending & !bubble & (tags_used != 4'(TAG_SLOTS)) & ring_room;
  assign frame_done = !words_pending | (last_word & issue);
  assign q_pop = q_valid & enabled & frame_done & frame_room & !rst;

  // The FIFO registers the request at its input, so it leaves here without a register.
  assign rd_req = issue & !rst;

  // Load the next frame, then step through its words. A flag mirrors a nonzero count, so the
  // read decision needs no wide compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      words_left <= '0;
      words_pending <= 1'b0;
      last_word <= 1'b0;
      bubble <= 1'b0;
    end else begin
      // Skip one read slot after a last word that spills, so the extra payload word has a free cycle.
      bubble <= issue & last_word & !frame_error & (last_extra != '0);
      if (q_pop) begin
        words_left <= 10'((q_bytes + 16'd31) >> 5);
        words_pending <= (q_bytes != '0);
        last_word <= (q_bytes <= 16'd32);
      end else if (issue) begin
        words_left <= words_left - 10'd1;
        words_pending <= !last_word;
        last_word <= (words_left == 10'd2);
      end
    end
  end

  // A frame's last word carries 1 to 32 bytes, and with the four bytes it inherits from the word
  // before, up to four of them spill into one extra payload word.
  logic [5:0] pop_last_bytes;

  assign pop_last_bytes = {1'b0, q_bytes[4:0] - 5'd1} + 6'd1;

  always_ff @(posedge clk) begin
    if (q_pop) begin
      last_count <= (pop_last_bytes < 6'd29) ? pop_last_bytes + 6'd4 : 6'd32;
      last_extra <= (pop_last_bytes > 6'd28) ? 3'(pop_last_bytes - 6'd28) : 3'd0;
      last_reserve <= pop_last_bytes + 6'd4;
      last_spill <= (pop_last_bytes > 6'd28);
      frame_error <= q_error;
    end
  end

  // Count payload bytes promised to the ring and not yet taken by the line. Every sum that a
  // read and a starting frame can need is formed ahead of the choice, which then only selects.
  logic [8:0] flight_base;
  logic [8:0] flight_whole;
  logic [8:0] flight_cut;
  logic [8:0] added_base;
  logic [8:0] added_whole;
  logic [8:0] added_cut;
  logic       add;
  logic       keep_base;

  assign add = issue & !frame_error;
  assign flight_base = in_flight - {3'd0, {6{taken_lead}} & lead_share};
  assign flight_whole = flight_base - {4'd0, frame_lead};
  assign flight_cut = flight_base + {4'd0, frame_position} - 9'd28;
  assign added_base = flight_base + {3'd0, reserve_bytes};
  assign added_whole = flight_whole + {3'd0, reserve_bytes};
  assign added_cut = flight_cut + {3'd0, reserve_bytes};
  assign keep_base = !taken_whole & !taken_cut;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= ({9{!add & keep_base}} & flight_base) | ({9{!add & taken_whole}} & flight_whole)
                 | ({9{!add & taken_cut}} & flight_cut) | ({9{add & keep_base}} & added_base)
                 | ({9{add & taken_whole}} & added_whole) | ({9{add & taken_cut}} & added_cut);
    end
  end

  // tag each read with its payload share, oldest tag first
  logic [10:0] tags [TAG_SLOTS];
  logic [3:0]  tag_slot;

  assign tag_slot = tags_used - {3'd0, read_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      tags_used <= '0;
    end else begin
      tags_used <= tags_used + {3'd0, issue} - {3'd0, read_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAG_SLOTS; i++) begin
      if (issue && tag_slot == 4'(i)) begin
        tags[i] <= {frame_error, last_word, tag_count_in, tag_extra_in};
      end else if (read_valid && i < TAG_SLOTS - 1) begin
        tags[i] <= tags[i + 1];
      end
    end
  end

  // Each payload word carries the four bytes held back from the previous word ahead of 28 new
  // bytes. A frame's first word carries the payload header there instead.
  logic         tag_discard;
  logic         tag_last;
  logic [5:0]   tag_count;
  logic [2:0]   tag_extra;
  logic [15:0]  type_hec;
  logic [31:0]  payload_header;
  logic [31:0]  lead_word;
  logic         next_first;
  logic         extra_pending;
  logic [2:0]   extra_bytes;
  logic         take_word;
  logic         ends_frame;

  assign {tag_discard, tag_last, tag_count, tag_extra} = tags[0];
  assign type_hec = crc16(payload_type);
  assign payload_header = {type_hec[7:0], type_hec[15:8], payload_type[7:0], payload_type[15:8]};
  assign take_word = read_valid & !tag_discard;
  assign ends_frame = tag_last & (tag_extra == '0);

  // Load the payload header into the held bytes as soon as the next word is known to start a
  // frame, so that the packer's word needs no select behind the late read valid.
  always_ff @(posedge clk) begin
    if (take_word && !ends_frame) begin
      lead_word <= read_data[255:224];
    end else if (take_word || extra_pending || next_first) begin
      lead_word <= payload_header;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      extra_bytes <= tag_extra;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_first <= 1'b1;
      extra_pending <= 1'b0;
    end else begin
      next_first <= (take_word & ends_frame) | extra_pending | (next_first & !take_word);
      extra_pending <= take_word & (tag_extra != '0);
    end
  end

  // A good word never returns in the cycle of an extra word, because a read slot is skipped.
  assert property (@(posedge clk) disable iff (rst) !(extra_pending && take_word));

  // errored frame events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_errored <= 1'b0;
    end else begin
      ev_errored <= q_pop & q_error;
    end
  end

  // pack, scramble and insert headers
  logic [RING_BLOCKS*256-1:0] ring;
  logic [5:0]                 write_count;

  payload_packer #(
    .RING_BLOCKS (RING_BLOCKS)
  ) u_payload_packer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .word_take   (take_word),
    .word_extra  (extra_pending),
    .count_word  (tag_count),
    .count_extra (extra_bytes),
    .word_data   ({read_data[223:0], lead_word}),
    .write_count (write_count),
    .ring        (ring)
  );

  line_packer #(
    .RING_BLOCKS (RING_BLOCKS)
  ) u_line_packer (
    .clk            (clk),
    .rst            (rst),
    .enabled        (enabled),
    .frame_push     (q_pop & !q_error),
    .frame_bytes    (q_bytes[14:0]),
    .frame_room     (frame_room),
    .arriving       (write_count),
    .ring           (ring),
    .taken_lead     (taken_lead),
    .taken_whole    (taken_whole),
    .taken_cut      (taken_cut),
    .lead_share     (lead_share),
    .frame_lead     (frame_lead),
    .frame_position (frame_position),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_credit    (beat_credit),
    .ev_frame       (ev_frame),
    .ev_idles       (ev_idles)
  );

endmodule
