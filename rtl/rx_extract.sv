// RX extractor

module rx_extract
  import gfpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // delineated beats
  input  logic         dl_valid,
  input  logic [255:0] dl_data,
  input  logic [31:0]  dl_payload,
  input  logic [31:0]  dl_start,
  input  logic [31:0]  dl_end,
  input  logic [31:0]  dl_deliver,

  // settings
  input  logic         rx_enable,
  input  logic         cfg_valid,
  input  logic [15:0]  payload_type,

  // RX FIFO
  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic         end_valid,
  output logic [15:0]  end_bytes,
  output logic         end_error,
  input  logic         word_return,
  input  logic         entry_return,

  // events
  output logic [3:0]   ev_overflow,
  output logic [3:0]   ev_discard
);

  localparam int BACKLOG_WORDS = 4;

  // mark the flags below or above each byte, in log depth
  function automatic logic [31:0] any_below(input logic [31:0] flags);
    logic [31:0] reach;
    reach = flags;
    for (int s = 1; s < 32; s = 2 * s) begin
      reach = reach | (reach << s);
    end
    return reach << 1;
  endfunction

  function automatic logic [31:0] any_above(input logic [31:0] flags);
    logic [31:0] reach;
    reach = flags;
    for (int s = 1; s < 32; s = 2 * s) begin
      reach = reach | (reach >> s);
    end
    return reach >> 1;
  endfunction

  // count the set flags of a beat, at most seven
  function automatic logic [2:0] count_ones(input logic [32:0] flags);
    logic [1:0] pairs [17];
    logic [2:0] quads [9];
    logic [2:0] total;
    for (int i = 0; i < 16; i++) begin
      pairs[i] = 2'(flags[2*i]) + 2'(flags[2*i+1]);
    end
    pairs[16] = 2'(flags[32]);
    for (int i = 0; i < 8; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    quads[8] = 3'(pairs[16]);
    total = ((quads[0] + quads[1]) + (quads[2] + quads[3])) + ((quads[4] + quads[5]) + (quads[6] + quads[7])) + quads[8];
    return total;
  endfunction

  // retime the reset beside the extractor
  // The reset arrives from the far end of the die and would otherwise reach
  // every control flop here through one long buffer tree. The extractor
  // leaves reset one cycle after its neighbours, before any beat can reach it.
  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // ---------------------------------------------------------------------
  // Stage 1: hold each beat, then compact its payload bytes over two cycles

  logic [31:0]  routed_keep;
  logic [255:0] packed_data;
  logic [31:0]  packed_valid;
  logic [31:0]  packed_start;
  logic [31:0]  packed_deliver;
  logic [5:0]   packed_count;

  payload_compactor u_payload_compactor (
    .clk         (clk),
    .data_in     (dl_data),
    .keep_in     (dl_payload),
    .start_in    (dl_start),
    .deliver_in  (dl_deliver),
    .lane_keep   (routed_keep),
    .data_out    (packed_data),
    .valid_out   (packed_valid),
    .start_out   (packed_start),
    .deliver_out (packed_deliver),
    .count       (packed_count)
  );

  // find whether the last payload byte ends its frame
  logic        tail_end;
  logic [31:0] payload_after;

  always_comb begin
    payload_after = any_above(dl_payload);
    tail_end = |(dl_end & dl_payload & ~payload_after);
  end

  logic held_valid;
  logic held_tail_end;
  logic routed_valid;
  logic routed_tail_end;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      held_valid <= 1'b0;
      routed_valid <= 1'b0;
    end else begin
      held_valid <= dl_valid && (dl_payload != '0);
      routed_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_tail_end <= tail_end;
    routed_tail_end <= held_tail_end;
  end

  logic         s1_valid;
  logic [255:0] s1_data;
  logic [31:0]  s1_mask;
  logic [31:0]  s1_start;
  logic [31:0]  s1_deliver;
  logic [5:0]   s1_count;
  logic         s1_tail_end;
  logic [31:0]  s1_in_header;
  logic [1:0]   s1_header_byte [32];

  // find the header byte each position holds
  // The positions are worked out from the packed starts ahead of the
  // register, so the header checks see a registered select per byte.
  logic [31:0] in_header;
  logic [1:0]  header_byte [32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      in_header[k] = 1'b0;
      header_byte[k] = 2'd0;
      for (int j = 3; j >= 0; j--) begin
        if (k >= j && packed_start[(k+32-j)%32]) begin
          in_header[k] = 1'b1;
          header_byte[k] = 2'(j);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= routed_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= packed_data;
    s1_mask <= packed_valid;
    s1_start <= packed_start;
    s1_deliver <= packed_deliver;
    s1_count <= packed_count;
    s1_tail_end <= routed_tail_end;
    s1_in_header <= in_header;
    s1_header_byte <= header_byte;
  end

  // ---------------------------------------------------------------------
  // Stage 2: descramble, check payload headers, find frame events

  // place the last six scrambled bytes ahead of the beat
  logic [47:0]  history;
  logic [303:0] window;
  logic [7:0]   clear_byte [32];

  assign window = {s1_data, history};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      clear_byte[k] = s1_data[8*k +: 8] ^ {window[8*k +: 3], window[8*(k+1)+3 +: 5]};
    end
  end

  // keep the six bytes that end the stream so far
  // Each group of four window bytes takes its select bits from its own copy
  // of the count. Every copy loads under a different enable, all true for a
  // valid beat, so that synthesis keeps the copies apart and no count bit
  // drives more than one group.
  logic [5:0] group_count [6];
  logic [7:0] history_step [7][38];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 6; g++) begin
      if (routed_valid || routed_keep[g]) begin
        group_count[g] <= packed_count;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 38; b++) begin
      history_step[6][b] = window[8*b +: 8];
    end
    for (int s = 5; s >= 0; s--) begin
      for (int b = 0; b < 38; b++) begin
        if (b < 6 + (1 << s) - 1 && b + (1 << s) < 38 && group_count[b/4 % 6][s]) begin
          history_step[s][b] = history_step[s+1][b + (1 << s)];
        end else begin
          history_step[s][b] = history_step[s+1][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      history <= '0;
    end else if (s1_valid) begin
      for (int b = 0; b < 6; b++) begin
        history[8*b +: 8] <= history_step[0][b];
      end
    end
  end

  // mark frame ends from the next start or the line flag
  logic [32:0] mask_ext;
  logic [31:0] frame_end;

  assign mask_ext = {1'b0, s1_mask};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (k < 31 && mask_ext[k+1]) begin
        frame_end[k] = s1_mask[k] & s1_start[k+1];
      end else begin
        frame_end[k] = s1_mask[k] & s1_tail_end;
      end
    end
  end

  // The expected header is held while a header spans two beats, so that
  // both halves are checked against the same sampled payload type.
  logic        pending;
  logic [1:0]  pending_missing;
  logic        pending_match;
  logic [31:0] t_open_match;
  logic        t_valid;
  logic        pending_deliver;
  logic [31:0] expected;
  logic [15:0] type_check;

  assign type_check = crc16(payload_type);

  // choose the header byte each position should hold
  logic [7:0]  expected_byte [32];
  logic [31:0] byte_match;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [1:0] index;
      if (s1_in_header[k]) begin
        index = s1_header_byte[k];
      end else if (k < 3) begin
        index = 2'(k) - pending_missing;
      end else begin
        index = 2'd0;
      end
      expected_byte[k] = expected[8*(3-int'(index)) +: 8];
      byte_match[k] = (clear_byte[k] == expected_byte[k]) | !s1_mask[k];
    end
  end

  // classify each start in the beat
  logic [31:0] header_match;
  logic [31:0] short_area;
  logic [31:0] end_ahead;
  logic [31:0] header_done;
  logic [31:0] start_event;
  logic [31:0] start_keep;
  logic [31:0] start_discard;
  logic        enabled;

  assign enabled = rx_enable & cfg_valid;

  always_comb begin
    end_ahead = frame_end | any_above(frame_end);
    for (int k = 0; k < 32; k++) begin
      header_match[k] = 1'b1;
      short_area[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (k + j < 32) begin
          header_match[k] = header_match[k] & byte_match[k+j];
          short_area[k] = short_area[k] | frame_end[k+j];
        end
      end
      header_done[k] = (k + 3 < 32) ? s1_mask[(k+3)%32] : 1'b0;
      start_event[k] = s1_start[k] & (header_done[k] | end_ahead[k]);
      start_keep[k] = start_event[k] & s1_deliver[k] & enabled & !short_area[k] & header_match[k];
      start_discard[k] = start_event[k] & s1_deliver[k] & enabled & (short_area[k] | !header_match[k]);
    end
  end

  // finish a header carried from the previous beat
  logic carried_event;
  logic carried_short;
  logic carried_match;
  logic carried_keep;
  logic carried_discard;

  always_comb begin
    carried_short = 1'b0;
    carried_match = t_valid ? |t_open_match : pending_match;
    for (int j = 0; j < 3; j++) begin
      if (2'(j) < pending_missing) begin
        carried_short = carried_short | frame_end[j];
        carried_match = carried_match & byte_match[j];
      end
    end
    carried_event = pending & s1_mask[0];
    carried_keep = carried_event & pending_deliver & enabled & !carried_short & carried_match;
    carried_discard = carried_event & pending_deliver & enabled & (carried_short | !carried_match);
  end

  // carry a header that runs past the beat
  logic [31:0] open_start;
  logic [4:0]  open_position;
  logic        next_pending;
  logic [1:0]  next_missing;
  logic        next_deliver;

  assign open_start = s1_start & ~start_event;

  always_comb begin
    open_position = 5'd0;
    for (int k = 0; k < 32; k++) begin
      open_position = open_position | (open_start[k] ? 5'(k) : 5'd0);
    end
    next_pending = |open_start;
    next_missing = open_position[1:0] - s1_count[1:0];
    next_deliver = |(open_start & s1_deliver);
  end

  // A valid beat always closes an open header, so the state simply follows
  // each valid beat.
  always_ff @(posedge clk) begin
    if (local_rst) begin
      pending <= 1'b0;
    end else if (s1_valid) begin
      pending <= next_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      pending_missing <= next_missing;
      pending_deliver <= next_deliver;
    end
  end

  // Hold the expected header while a header is open, and in any beat that
  // could leave one open, which needs no header checks to decide.
  logic header_open;

  assign header_open = pending | (s1_valid & |(s1_start & ~header_done));

  always_ff @(posedge clk) begin
    if (!header_open) begin
      expected <= {payload_type, type_check};
    end
  end

  // locate the end of the frame carried in from the last beat
  logic [31:0] first_end_mark;
  logic        first_end_found;
  logic [4:0]  first_end;

  always_comb begin
    first_end_mark = frame_end & ~any_below(frame_end);
    first_end_found = |frame_end;
    first_end = 5'd0;
    for (int k = 0; k < 32; k++) begin
      first_end = first_end | (first_end_mark[k] ? 5'(k) : 5'd0);
    end
  end

  // ---------------------------------------------------------------------
  // Stage 2b: choose the lane frame and count events

  logic [7:0]  t_data [32];
  logic [31:0] t_mask;
  logic [31:0] t_start;
  logic [31:0] t_end;
  logic [31:0] t_keep;
  logic [31:0] t_discard;
  logic        t_carried_event;
  logic        t_carried_keep;
  logic        t_carried_discard;
  logic [1:0]  t_missing;
  logic [5:0]  t_count;
  logic        t_tail_end;
  logic        t_first_end_found;
  logic [4:0]  t_first_end;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= s1_valid;
    end
  end

  // The header match of an open header is reduced a stage later, and the
  // next beat takes it from there when it follows at once.
  always_ff @(posedge clk) begin
    if (t_valid) begin
      pending_match <= |t_open_match;
    end
  end

  always_ff @(posedge clk) begin
    t_data <= clear_byte;
    t_mask <= s1_mask;
    t_start <= s1_start;
    t_end <= frame_end;
    t_keep <= start_keep;
    t_discard <= start_discard;
    t_carried_event <= carried_event;
    t_carried_keep <= carried_keep;
    t_carried_discard <= carried_discard;
    t_missing <= pending_missing;
    t_count <= s1_count;
    t_tail_end <= s1_tail_end;
    t_open_match <= open_start & header_match;
    t_first_end_found <= first_end_found;
    t_first_end <= first_end;
  end

  // pick the first kept frame whose client bytes begin inside the beat
  logic [31:0] lane_start;
  logic [31:0] lane_earlier;
  logic [31:0] lane_first;
  logic [31:0] lane_after;
  logic [31:0] lane_tail;
  logic [31:0] lane_stop;
  logic        lane_found;
  logic [4:0]  lane_offset;
  logic [4:0]  lane_end;
  logic        lane_inside;
  logic        late_keep;
  logic [2:0]  keep_count;
  logic [2:0]  discard_count;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      lane_start[k] = t_keep[k] & ((k + 4 < 32) ? t_mask[(k+4)%32] : 1'b0);
    end
    lane_earlier = any_below(lane_start) | {32{t_carried_keep}};
    lane_first = lane_start & ~lane_earlier;
    lane_after = lane_start | lane_earlier;
    lane_tail = t_end & lane_after;
    lane_stop = lane_tail & ~any_below(lane_tail);
    lane_found = t_carried_keep | (|lane_start);
    lane_offset = t_carried_keep ? 5'(t_missing) : 5'd0;
    lane_end = 5'd0;
    for (int k = 0; k < 32; k++) begin
      lane_offset = lane_offset | (lane_first[k] ? 5'(k + 4) : 5'd0);
      lane_end = lane_end | (lane_stop[k] ? 5'(k) : 5'd0);
    end
    lane_inside = |lane_tail;
    late_keep = |(t_keep & ~lane_start);
    keep_count = count_ones({t_carried_keep, t_keep});
    discard_count = count_ones({t_carried_discard, t_discard});
  end

  // Track the fill that a frame running into the next beat will have if it
  // is kept. It follows from the frame positions alone, and stage 3 decides
  // whether the frame is kept.
  logic [4:0]  next_fill;
  logic [5:0]  run_total;
  logic [31:0] last_start;
  logic [4:0]  last_position;
  logic [5:0]  last_client;

  assign run_total = 6'(next_fill) + 6'(t_first_end) + 6'd1;

  always_comb begin
    last_position = 5'd0;
    last_start = t_start & ~any_above(t_start);
    for (int k = 0; k < 32; k++) begin
      last_position = last_position | (last_start[k] ? 5'(k) : 5'd0);
    end
    last_client = 6'(last_position) + 6'd4;
  end

  // find the last frame, running into the next beat behind an inside lane frame
  // It takes the shifter instead when stage 3 drops the lane frame for room.
  logic       fallback_found;
  logic       last_open;
  logic [4:0] last_offset;
  logic       shift_last;
  logic       fallback_next;

  assign fallback_found = !t_tail_end & |(last_start & lane_start & lane_earlier);
  assign last_open = !t_tail_end & |t_start;
  assign last_offset = last_position + 5'd4;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      next_fill <= '0;
    end else if (t_valid && !t_tail_end) begin
      if (t_start != '0) begin
        if (last_client <= t_count) begin
          next_fill <= 5'(t_count - last_client);
        end
      end else if (t_carried_event) begin
        next_fill <= 5'(t_count - 6'(t_missing));
      end
    end
  end

  logic         s2_valid;
  logic [255:0] s2_data;
  logic [5:0]   s2_total;
  logic [5:0]   s2_count;
  logic         s2_two;
  logic         s2_lane_found;
  logic [4:0]   s2_lane_offset;
  logic         s2_start_open;
  logic [4:0]   s2_start_offset;
  logic         s2_fallback;
  logic [4:0]   s2_lane_end;
  logic         s2_lane_inside;
  logic         s2_late_keep;
  logic [2:0]   s2_keep_count;
  logic [2:0]   s2_discard_count;
  logic         s2_first_end_found;

  // Each pair of bytes keeps its own copy of the rotation and of the
  // lane shift, loaded under its own enable as for the count copies.
  logic [4:0]   group_fill  [16];
  logic [4:0]   group_shift [16];

  always_ff @(posedge clk) begin
    if (local_rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= t_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      s2_data[8*k +: 8] <= t_data[k];
    end
    s2_total <= run_total;
    s2_count <= t_count;
    s2_two <= t_first_end_found & (run_total > 6'd32);
    s2_lane_found <= lane_found;
    s2_lane_offset <= lane_offset;
    s2_start_open <= (lane_found & !lane_inside) | shift_last;
    s2_start_offset <= shift_last ? last_offset : lane_offset;
    s2_fallback <= fallback_next;
    s2_lane_end <= lane_end;
    s2_lane_inside <= lane_inside;
    s2_late_keep <= late_keep;
    s2_keep_count <= keep_count;
    s2_discard_count <= discard_count;
    s2_first_end_found <= t_first_end_found;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (t_valid || t_mask[g]) begin
        group_fill[g] <= next_fill;
        group_shift[g] <= shift_last ? last_offset : lane_offset;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stage 3: keep or drop, align client bytes to word starts

  // state of the frame running into this beat
  logic         frame_live;
  logic [10:0]  frame_words;
  logic         frame_reserved;
  logic [7:0]   residue [32];

  // credits
  logic [9:0]   word_credit;
  logic [8:0]   entry_credit;

  // rotate the running frame behind its residue
  logic [7:0] rotate_step [6][32];
  logic [7:0] rotated     [32];
  logic [7:0] merged      [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      rotate_step[0][j] = s2_data[8*j +: 8];
    end
    for (int s = 0; s < 5; s++) begin
      for (int j = 0; j < 32; j++) begin
        if (group_fill[j/2][s]) begin
          rotate_step[s+1][j] = rotate_step[s][(j + 32 - (1 << s)) % 32];
        end else begin
          rotate_step[s+1][j] = rotate_step[s][j];
        end
      end
    end
    for (int j = 0; j < 32; j++) begin
      rotated[j] = rotate_step[5][j];
      merged[j] = (5'(j) < group_fill[j/2]) ? residue[j] : rotated[j];
    end
  end

  // shift a new frame's client bytes to byte 0
  logic [7:0] shift_step [6][32];
  logic [7:0] lane_data  [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      shift_step[0][j] = s2_data[8*j +: 8];
    end
    for (int s = 0; s < 5; s++) begin
      for (int j = 0; j < 32; j++) begin
        if (group_shift[j/2][s] && j + (1 << s) < 32) begin
          shift_step[s+1][j] = shift_step[s][(j + (1 << s)) % 32];
        end else begin
          shift_step[s+1][j] = shift_step[s][j];
        end
      end
    end
    for (int j = 0; j < 32; j++) begin
      lane_data[j] = shift_step[5][j];
    end
  end

  // words of the running frame
  logic       run_active;
  logic       run_two;
  logic       first_credit_ok;
  logic       second_credit_ok;
  logic       run_cut;
  logic [1:0] credit_used;

  assign run_active = s2_valid & frame_live;
  // The credit counts carry registered flags for the few amounts a beat can
  // take, so the decisions need no wide compare.
  logic [4:1] word_at_least;
  logic [2:1] entry_at_least;

  assign run_two = s2_two;
  assign first_credit_ok = frame_reserved | word_at_least[1];
  assign second_credit_ok = frame_reserved ? word_at_least[1] : word_at_least[2];
  assign run_cut = run_active & (!first_credit_ok | (run_two & !second_credit_ok));

  logic        first_valid;
  logic        first_word;
  logic        first_end_flag;
  logic [15:0] first_bytes;
  logic        second_valid;
  logic [15:0] run_bytes;
  logic [15:0] run_words_bytes;

  assign run_words_bytes = {frame_words, 5'd0};
  assign run_bytes = run_words_bytes + 16'(s2_total);

  always_comb begin
    first_valid = run_active;
    first_word = run_active & first_credit_ok;
    first_end_flag = run_active & ((s2_first_end_found & !run_two) | run_cut);
    if (run_cut) begin
      first_bytes = first_credit_ok ? run_words_bytes + 16'd32 : run_words_bytes;
    end else begin
      first_bytes = run_bytes;
    end
    second_valid = run_active & run_two & !run_cut;
    credit_used = 2'(first_word & !frame_reserved) + 2'(second_valid);
  end

  // keep or drop new frames
  // The extractor keeps its own count of free backlog slots, so that the
  // decisions below do not load the backlog's slot selects.
  logic [2:0] backlog_room;
  logic       drain;
  logic [1:0] run_entries;
  logic [2:0] lane_entries;
  logic [3:0] room_after_drain;
  logic       lane_room;
  logic       base_room;
  logic       lane_keep;
  logic       late_take;

  assign drain = (backlog_room != 3'(BACKLOG_WORDS));
  assign room_after_drain = 4'(backlog_room) + 4'(drain);
  assign run_entries = 2'(first_valid) + 2'(second_valid);

  // pick the word flags past the running frame's words
  // The running frame takes its words from the count ahead of any new frame,
  // one for each word beyond its reserved first word.
  logic word_for_one;
  logic word_for_two;

  always_comb begin
    if (!run_active) begin
      word_for_one = word_at_least[1];
      word_for_two = word_at_least[2];
    end else if (frame_reserved) begin
      word_for_one = run_two ? word_at_least[2] : word_at_least[1];
      word_for_two = run_two ? word_at_least[3] : word_at_least[2];
    end else begin
      word_for_one = run_two ? word_at_least[3] : word_at_least[2];
      word_for_two = run_two ? word_at_least[4] : word_at_least[3];
    end
  end

  // New frames are judged from registers only. They count the running frame's
  // words as written even when it is cut, which costs no frame, because a cut
  // leaves no free word for a new frame.
  logic       run_two_live;
  logic [2:0] run_room;

  assign run_two_live = run_active & run_two;
  assign run_room = 3'(run_active) + 3'(run_two_live);
  assign lane_entries = run_room + 3'(s2_lane_inside);
  assign base_room = (room_after_drain > 4'(run_room));
  assign lane_room = (room_after_drain > 4'(lane_entries));

  // Both outcomes of the lane frame are worked out for the late frame, so
  // that the two decisions do not follow one another.
  logic late_if_lane;
  logic late_if_none;
  logic fallback_take;

  always_comb begin
    lane_keep = s2_valid & s2_lane_found
              & entry_at_least[1]
              & word_for_one
              & !(s2_lane_inside & run_two_live)
              & lane_room;
    fallback_take = s2_valid & s2_fallback & entry_at_least[1] & word_for_one & base_room;
    late_if_none = entry_at_least[1] & word_for_one & base_room;
    late_if_lane = entry_at_least[2] & word_for_two & lane_room;
    late_take = s2_valid & s2_late_keep & (lane_keep ? late_if_lane : late_if_none);
  end

  // The shifter was given to the last frame only for a lane frame without room
  assert property (@(posedge clk) disable iff (local_rst)
    !(s2_valid && s2_fallback) || (s2_lane_inside && !(lane_room && !run_two_live)));

  // measure the bytes each port carries
  // The lengths drive a select in every byte lane, so they are registered
  // one beat ahead from the next beat's frame positions and this beat's
  // decisions. A lane word writes all its bytes. The lengths ignore credits,
  // so a cut entry may write bytes nobody reads. A cut frame never leaves credit for a lane frame in the same beat.
  logic        lane_entry;
  logic [15:0] lane_bytes;
  logic        frame_live_next;
  logic [5:0]  run_length;
  logic [5:0]  tail_length;
  logic [5:0]  keep_length;
  logic [5:0]  start_length;

  assign start_length = (s2_valid & s2_start_open) ? s2_count - 6'(s2_start_offset) : 6'd0;

  assign lane_entry = lane_keep & s2_lane_inside;
  assign lane_bytes = 16'(s2_lane_end) - 16'(s2_lane_offset) + 16'd1;

  // work out the lengths of a kept frame first and apply the decision last
  logic [5:0] live_run_length;
  logic [5:0] live_tail_length;
  logic       live_two;
  logic [5:0] live_keep_length;

  always_comb begin
    live_two = t_first_end_found && run_total > 6'd32;
    if (t_first_end_found && run_total < 6'd32) begin
      live_run_length = run_total;
    end else begin
      live_run_length = 6'd32;
    end
    live_tail_length = live_two ? run_total - 6'd32 : 6'd0;
    live_keep_length = (t_valid && !t_first_end_found) ? 6'(next_fill) : 6'd0;
  end

  // mark the bytes each port writes
  // The backlog registers these marks itself as its byte and slot selects.
  // Each byte compares the early lengths and the late decision only picks.
  logic [31:0] first_lanes;
  logic [31:0] second_lanes;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      first_lanes[j] = !frame_live_next || (6'(j) < live_run_length);
      second_lanes[j] = !(frame_live_next && live_two) || (6'(j) < live_tail_length);
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      run_length <= '0;
      tail_length <= '0;
      keep_length <= '0;
    end else begin
      run_length <= frame_live_next ? live_run_length : 6'd0;
      tail_length <= frame_live_next ? live_tail_length : 6'd0;
      keep_length <= frame_live_next ? live_keep_length : 6'd0;
    end
  end

  // fill the two ports byte by byte
  logic [255:0] port_first;
  logic [255:0] port_second;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      port_first[8*j +: 8] = (6'(j) < run_length) ? merged[j] : lane_data[j];
      port_second[8*j +: 8] = (6'(j) < tail_length) ? rotated[j] : lane_data[j];
    end
  end

  word_backlog #(
    .DEPTH (BACKLOG_WORDS)
  ) u_word_backlog (
    .clk                (clk),
    .rst                (local_rst),
    .first_valid        (first_valid | lane_entry),
    .next_first_lanes   (first_lanes),
    .first_word         (first_valid ? first_word : 1'b1),
    .first_data         (port_first),
    .first_end          (first_valid ? first_end_flag : 1'b1),
    .first_bytes        (first_valid ? first_bytes : lane_bytes),
    .first_error        (first_valid & run_cut),
    .second_valid       (second_valid | (first_valid & lane_entry)),
    .next_second_lanes  (second_lanes),
    .second_data        (port_second),
    .second_bytes       (second_valid ? run_bytes : lane_bytes),
    .head_word          (wr_valid),
    .head_data          (wr_data),
    .head_end           (end_valid),
    .head_bytes         (end_bytes),
    .head_error         (end_error)
  );

  // advance the running frame
  logic run_continues;

  assign run_continues = run_active & !s2_first_end_found & !run_cut;
  assign frame_live_next = s2_valid ? (run_continues | (lane_keep & !s2_lane_inside) | fallback_take | late_take) : frame_live;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      frame_live <= 1'b0;
      frame_reserved <= 1'b0;
    end else if (s2_valid) begin
      frame_live <= frame_live_next;
      frame_reserved <= (lane_keep & !s2_lane_inside) | fallback_take | late_take;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      if (run_continues) begin
        frame_words <= frame_words + 11'd1;
      end else begin
        frame_words <= '0;
      end
    end
  end

  // Only the bytes below the new fill are kept, so each residue byte loads
  // under its own select. A new frame loads its bytes before it is known to
  // be kept, because a dropped frame never reads them.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      if (6'(j) < keep_length) begin
        residue[j] <= rotated[j];
      end else if (6'(j) < start_length) begin
        residue[j] <= lane_data[j];
      end
    end
  end

  // count free backlog slots
  always_ff @(posedge clk) begin
    if (local_rst) begin
      backlog_room <= 3'(BACKLOG_WORDS);
    end else begin
      backlog_room <= backlog_room + 3'(drain) - 3'(run_entries) - 3'(lane_entry);
    end
  end

  // count credits
  logic [1:0] frames_taken;

  assign frames_taken = 2'(lane_keep | fallback_take) + 2'(late_take);

  // judge the next beat's lane frame for the shifter
  // That lane frame gives the shifter to the last frame of its beat when it
  // ends inside the beat and finds no room. Its room follows from this
  // cycle's entries and from whether a frame runs into the next beat, which
  // pick among cases worked out ahead, so the shift stays a registered
  // select. The select skips the deep search for the last frame, so it is
  // also high when the last frame is the lane frame itself, at the same
  // offset, or when no frame of the beat is kept, whose residue is never read.
  logic [1:0] lane_fits_idle;
  logic [1:0] lane_fits_run;
  logic       lane_fits_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      lane_fits_idle[e] = room_after_drain > 4'(run_entries) + 4'(e);
      lane_fits_run[e] = !live_two && room_after_drain > 4'(run_entries) + 4'(e) + 4'd1;
    end
    if (t_valid && frame_live_next) begin
      lane_fits_next = lane_fits_run[lane_entry];
    end else begin
      lane_fits_next = lane_fits_idle[lane_entry];
    end
    shift_last = last_open & !lane_fits_next;
    fallback_next = fallback_found & !lane_fits_next;
  end

  // take the returns from the far end of the die into flops first
  logic word_back;
  logic entry_back;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      word_back <= 1'b0;
      entry_back <= 1'b0;
    end else begin
      word_back <= word_return;
      entry_back <= entry_return;
    end
  end

  // Apply each cycle's spent and returned credits to the counts a cycle
  // later, so that the late decisions only select the flags below.
  logic [2:0] word_spent;
  logic [1:0] entry_spent;
  logic       word_back_late;
  logic       entry_back_late;
  logic [9:0] word_now;
  logic [8:0] entry_now;

  assign word_now = word_credit + 10'(word_back_late) - 10'(word_spent);
  assign entry_now = entry_credit + 9'(entry_back_late) - 9'(entry_spent);

  // compare the counts with the few amounts a beat can take
  logic [8:0] word_reach;
  logic [4:0] entry_reach;
  logic [4:1] word_next_flag  [5];
  logic [2:1] entry_next_flag [3];

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      word_reach[m] = (word_now + 10'(word_back) >= 10'(m));
    end
    for (int m = 0; m < 5; m++) begin
      entry_reach[m] = (entry_now + 9'(entry_back) >= 9'(m));
    end
    for (int c = 0; c < 5; c++) begin
      for (int k = 1; k <= 4; k++) begin
        word_next_flag[c][k] = word_reach[c+k];
      end
    end
    for (int c = 0; c < 3; c++) begin
      for (int k = 1; k <= 2; k++) begin
        entry_next_flag[c][k] = entry_reach[c+k];
      end
    end
  end

  // select by the running frame's words first and by the new frames last
  logic [4:1] word_after_run_flag [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      word_after_run_flag[t] = word_next_flag[3'(credit_used) + 3'(t)];
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      word_credit <= 10'(FIFO_WORDS);
      word_spent <= '0;
      word_back_late <= 1'b0;
      word_at_least <= '1;
      entry_credit <= 9'(RX_QUEUE_DEPTH);
      entry_spent <= '0;
      entry_back_late <= 1'b0;
      entry_at_least <= '1;
    end else begin
      word_credit <= word_now;
      word_spent <= 3'(credit_used) + 3'(frames_taken);
      word_back_late <= word_back;
      word_at_least <= word_after_run_flag[frames_taken];
      entry_credit <= entry_now;
      entry_spent <= frames_taken;
      entry_back_late <= entry_back;
      entry_at_least <= entry_next_flag[frames_taken];
    end
  end

  // report events
  // The overflow count is formed a cycle later, away from the decisions.
  logic [2:0] offered;
  logic [1:0] taken;
  logic       cut;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      offered <= '0;
      taken <= '0;
      cut <= 1'b0;
      ev_overflow <= '0;
      ev_discard <= '0;
    end else begin
      offered <= s2_valid ? s2_keep_count : 3'd0;
      taken <= s2_valid ? frames_taken : 2'd0;
      cut <= run_cut;
      ev_overflow <= 4'(offered) - 4'(taken) + 4'(cut);
      ev_discard <= s2_valid ? 4'(s2_discard_count) : 4'd0;
    end
  end

endmodule
