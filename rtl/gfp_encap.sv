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
  // Each frame's payload area takes four bytes more than its client bytes, because the packer
  // leaves a gap for the payload header that the line packer places.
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
  logic [5:0] last_step;
  logic [5:0] first_reserve;
  logic       first_large;
  logic [8:0] in_flight;
  logic       first_word;
  logic       last_word;
  logic       frame_error;
  logic [3:0] tags_used;

  logic [5:0] tag_count_in;
  logic [5:0] tag_step_in;
  logic [5:0] reserve_bytes;
  logic       large_word;
  logic       room_if_large;
  logic       room_if_word;
  logic       ring_room;
  logic       issue;
  logic       frame_done;

  // size the payload word that each read returns, and the packer's step past it
  assign tag_count_in = last_word ? last_count : 6'd32;
  assign tag_step_in = last_word ? last_step : 6'd32;

  // The first word reserves the gap for the payload header as well.
  assign reserve_bytes = first_word ? first_reserve : tag_count_in;

  // Issue a read only while the ring can take all payload in flight, because returned words
  // cannot be held back. A first word that reserves more than 32 bytes is held to a limit four
  // bytes lower, so that one limit serves every compare. The count is kept net of the line's
  // share, so each limit is a compare with a constant.
  assign large_word = first_word & first_large;
  assign room_if_word = (in_flight <= WORD_LIMIT);
  assign room_if_large = (in_flight <= WORD_LIMIT - 9'd4);
  assign ring_room = frame_error | (large_word & room_if_large) | (!large_word & room_if_word);

  assign issue = words_pending & (tags_used != 4'(TAG_SLOTS)) & ring_room;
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
      first_word <= 1'b0;
      last_word <= 1'b0;
    end else begin
      if (q_pop) begin
        words_left <= 10'((q_bytes + 16'd31) >> 5);
        words_pending <= (q_bytes != '0);
        first_word <= 1'b1;
        last_word <= (q_bytes <= 16'd32);
      end else if (issue) begin
        words_left <= words_left - 10'd1;
        words_pending <= !last_word;
        first_word <= 1'b0;
        last_word <= (words_left == 10'd2);
      end
    end
  end

  // A frame's last word carries 1 to 32 bytes, and the packer then steps four bytes further,
  // past the gap for the next frame's payload header.
  logic [5:0] pop_last_bytes;

  assign pop_last_bytes = {1'b0, q_bytes[4:0] - 5'd1} + 6'd1;

  always_ff @(posedge clk) begin
    if (q_pop) begin
      last_count <= pop_last_bytes;
      last_step <= pop_last_bytes + 6'd4;
      first_reserve <= (q_bytes <= 16'd32) ? pop_last_bytes + 6'd4 : 6'd36;
      first_large <= (q_bytes > 16'd28);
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
  logic [13:0] tags [TAG_SLOTS];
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
        tags[i] <= {frame_error, first_word, tag_count_in, tag_step_in};
      end else if (read_valid && i < TAG_SLOTS - 1) begin
        tags[i] <= tags[i + 1];
      end
    end
  end

  // Words of errored frames return with their tag and are dropped here.
  logic         tag_discard;
  logic         tag_first;
  logic [5:0]   tag_count;
  logic [5:0]   tag_step;
  logic         take_word;

  assign {tag_discard, tag_first, tag_count, tag_step} = tags[0];
  assign take_word = read_valid & !tag_discard;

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
    .word_first  (tag_first),
    .count_word  (tag_count),
    .step_word   (tag_step),
    .word_data   (read_data),
    .write_count (write_count),
    .ring        (ring)
  );

  line_packer #(
    .RING_BLOCKS (RING_BLOCKS)
  ) u_line_packer (
    .clk            (clk),
    .rst            (rst),
    .enabled        (enabled),
    .payload_type   (payload_type),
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
