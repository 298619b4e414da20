// Line packer, core headers and idles

module line_packer #(
  parameter int RING_BLOCKS = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       enabled,
  input  logic [15:0]                payload_type,
  input  logic                       frame_push,
  input  logic [14:0]                frame_bytes,
  output logic                       frame_room,
  input  logic [5:0]                 arriving,
  input  logic [RING_BLOCKS*256-1:0] ring,
  output logic                       taken_lead,
  output logic                       taken_whole,
  output logic                       taken_cut,
  output logic [5:0]                 lead_share,
  output logic [4:0]                 frame_lead,
  output logic [4:0]                 frame_position,
  output logic                       beat_valid,
  output logic [255:0]               beat_data,
  input  logic                       beat_credit,
  output logic                       ev_frame,
  output logic [3:0]                 ev_idles
);

  import gfpm_pkg::*;

  // A frame holds its slot for at least seven cycles, from its pop to its start. Twelve slots are
  // more than the ring can fill with frames longer than one beat, so only the ring limits those,
  // and frames of one word can start in every beat.
  localparam int FRAME_SLOTS = 12;
  // core header mask in line order, byte 0 in bits 7:0
  localparam logic [31:0] IDLE_WORD = {CORE_HEADER_MASK[7:0], CORE_HEADER_MASK[15:8],
                                       CORE_HEADER_MASK[23:16], CORE_HEADER_MASK[31:24]};

  // queued frame as the decision uses it
  typedef struct packed {
    logic [14:0] length;
    logic [14:0] beyond;
    logic [4:0]  lead;
    logic        big;
    logic [4:0]  fit;
    logic        high_zero;
    logic        high_ones;
    logic [5:0]  payload;
  } frame_t;

  // expand a client length into the fields the decision uses
  function automatic frame_t expand(input logic [14:0] bytes);
    frame_t frame;
    frame.length = bytes + 15'd8;
    frame.beyond = bytes - 15'd24;
    frame.lead = (bytes < 15'd24) ? 5'(bytes + 15'd4) : 5'd28;
    frame.big = (bytes > 15'd24);
    frame.fit = (bytes < 15'd24) ? 5'(15'd24 - bytes) : 5'd0;
    frame.high_zero = (frame.beyond[14:5] == '0);
    frame.high_ones = (frame.beyond[14:5] == '1);
    frame.payload = 6'(bytes + 15'd4);
    return frame;
  endfunction

  // take new frames a cycle late, well before their payload arrives
  logic   push;
  frame_t push_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
    end else begin
      push <= frame_push;
    end
  end

  always_ff @(posedge clk) begin
    push_frame <= expand(frame_bytes);
  end

  // queue frames being read, the oldest in its own register
  frame_t                 slots [FRAME_SLOTS];
  logic [FRAME_SLOTS-1:0] slot_write;
  logic [3:0]             queue_count;
  logic                   start_queue;
  logic                   start_head;
  frame_t                 head;

  logic [3:0]             count_up;
  logic [3:0]             count_down;
  logic [FRAME_SLOTS-1:0] slot_after;
  logic [3:0]             count_next;
  logic                   queue_empty;

  assign frame_room = (queue_count < 4'(FRAME_SLOTS - 1));
  assign count_up = queue_count + 4'd1;
  assign count_down = queue_count - 4'd1;

  // Keep the write slot and the slot after the head as one-hot selects, so neither needs a
  // decoder, and flag an empty queue for the ready lookahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= FRAME_SLOTS'(1);
      slot_after <= FRAME_SLOTS'(2);
      queue_count <= '0;
      queue_empty <= 1'b1;
    end else begin
      if (frame_push) begin
        slot_write <= {slot_write[FRAME_SLOTS-2:0], slot_write[FRAME_SLOTS-1]};
      end
      if (start_queue) begin
        slot_after <= {slot_after[FRAME_SLOTS-2:0], slot_after[FRAME_SLOTS-1]};
      end
      queue_count <= count_next;
      queue_empty <= (count_next == '0);
    end
  end

  assign count_next = ({4{push == start_queue}} & queue_count) | ({4{push & !start_queue}} & count_up)
                    | ({4{start_queue & !push}} & count_down);

  // Decode the slot that takes each new frame as it arrives, a cycle ahead of the write.
  logic [FRAME_SLOTS-1:0] slot_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_load <= '0;
    end else begin
      slot_load <= {FRAME_SLOTS{frame_push}} & slot_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FRAME_SLOTS; k++) begin
      if (slot_load[k]) begin
        slots[k] <= push_frame;
      end
    end
  end

  // Slots hold expanded frames, so the start decision only selects the next head.
  frame_t from_slot;
  frame_t head_kept;
  frame_t head_taken;

  always_comb begin
    from_slot = '0;
    for (int k = 0; k < FRAME_SLOTS; k++) begin
      from_slot = from_slot | ({$bits(frame_t){slot_after[k]}} & slots[k]);
    end
  end

  assign head_kept = (queue_count == '0) ? push_frame : head;
  assign head_taken = (queue_count >= 4'd2) ? from_slot : push_frame;

  // The ready lookahead reads the next lead through its own copies of the selects.
  logic [FRAME_SLOTS-1:0] lead_after;
  logic [4:0]             lead_slot;
  logic [4:0]             lead_kept;
  logic [4:0]             lead_taken;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_after <= FRAME_SLOTS'(2);
    end else if (start_queue) begin
      lead_after <= {lead_after[FRAME_SLOTS-2:0], lead_after[FRAME_SLOTS-1]};
    end
  end

  always_comb begin
    lead_slot = '0;
    for (int k = 0; k < FRAME_SLOTS; k++) begin
      lead_slot = lead_slot | ({5{lead_after[k]}} & slots[k].lead);
    end
  end

  assign lead_kept = queue_empty ? push_frame.lead : head.lead;
  assign lead_taken = (queue_count >= 4'd2) ? lead_slot : push_frame.lead;

  always_ff @(posedge clk) begin
    head <= ({$bits(frame_t){start_head}} & head_taken) | ({$bits(frame_t){!start_head}} & head_kept);
  end

  // line state at the start of the beat
  logic [14:0]            unit_left;
  logic                   long_unit;
  logic                   unit_idle;
  logic [1:0]             header_left;
  logic [5:0]             lead_bytes;
  logic [31:0]            unit_header;
  logic [9:0]             spare;
  logic [RING_BLOCKS-1:0] window_block;
  logic [2:0]             window_dword;
  logic                   credit_back;

  logic [4:0]  position;
  logic [4:0]  grant;
  logic        emit;
  logic        start;
  logic        emit_queue;
  logic        emit_count;
  logic        start_count;
  logic        emit_layout;
  logic        start_layout;
  logic [5:0]  frame_end;
  logic [14:0] frame_rest;
  logic        frame_spans;
  logic [1:0]  frame_header_left;
  logic        frame_long;
  logic        frame_carry;
  logic [3:0]  idles_after_frame;
  logic [3:0]  idles_after_lead;
  logic [15:0] frame_pli;
  logic [15:0] frame_hec;
  logic [31:0] frame_header;

  assign position = unit_left[4:0];

  // size the next frame's share of the beat
  assign frame_end = {1'b0, position} + 6'(head.length);
  assign frame_rest = {10'd0, position} + head.beyond;
  assign frame_spans = head.big || (position > head.fit);
  assign frame_header_left = (position > 5'd28) ? 2'(position - 5'd28) : 2'd0;
  assign frame_carry = ({1'b0, position} + {1'b0, head.beyond[4:0]}) > 6'd31;
  assign frame_long = frame_carry ? !head.high_ones : !head.high_zero;

  // Give the frame queue, the head, the spare count, the line state and the layout each their
  // own grant and ready flop, because one flop cannot reach all of them in time.
  logic [4:0] ready_copy;

  assign emit = grant[0];
  assign emit_queue = grant[1];
  assign emit_count = grant[2];
  assign emit_layout = grant[3];
  assign start = emit & ready_copy[0];
  assign start_queue = emit_queue & ready_copy[1];
  assign start_count = emit_count & ready_copy[2];
  assign start_layout = emit_layout & ready_copy[3];
  assign start_head = grant[4] & ready_copy[4];

  // Once a frame has started, its payload must keep up with every beat, or the gearbox starves.
  assert property (@(posedge clk) disable iff (rst) !(emit && spare[9]));

  // fill the rest of the beat with idles
  assign idles_after_frame = frame_spans ? 4'd0 : 4'((6'd35 - frame_end) >> 2);
  assign idles_after_lead = long_unit ? 4'd0 : 4'((6'd35 - {1'b0, position}) >> 2);

  // count the stream dwords of this beat
  logic [3:0] advance_frame;
  logic [3:0] advance_lead;

  assign advance_frame = 4'd7 - idles_after_frame;
  assign advance_lead = 4'd8 - idles_after_lead;

  // build the next frame's core header
  assign frame_pli = 16'(head.length - 15'd4);
  assign frame_hec = crc16(frame_pli);
  assign frame_header = {frame_hec[7:0], frame_hec[15:8], frame_pli[7:0], frame_pli[15:8]} ^ IDLE_WORD;

  // Report the bytes taken to the read side as the lead of every beat and the payload of a
  // frame that starts, either its whole lead or the rest of the beat. The read side then forms
  // each sum ahead of the choice.
  logic frame_whole;

  assign frame_whole = ({1'b0, head.lead} + {1'b0, position}) < 6'd28;
  assign taken_lead = emit_layout;
  assign taken_whole = start_layout & frame_whole;
  assign taken_cut = start_layout & !frame_whole & (position < 5'd28);
  assign lead_share = lead_bytes;
  assign frame_lead = head.lead;
  assign frame_position = position;

  // advance the line state
  logic        step_long;
  logic        step_frame;
  logic        step_idle;
  logic        step_start;
  logic        step_lead;
  logic [14:0] left_long;
  logic [14:0] left_start;
  logic [5:0]  lead_long;
  logic [5:0]  lead_run;
  logic [5:0]  lead_short;
  logic [5:0]  lead_frame;
  logic        still_long;

  // Select by the flops first and by the span of a starting frame last, because the span comes
  // from an adder.
  assign step_long = emit & long_unit;
  assign step_start = emit & !long_unit & start;
  assign step_lead = emit & !long_unit & !start;
  assign step_frame = step_start & frame_spans;
  assign step_idle = step_lead | (step_start & !frame_spans);
  assign left_long = unit_left - 15'd32;
  assign left_start = frame_spans ? frame_rest : {13'd0, frame_end[1:0]};
  assign still_long = (unit_left[14:6] != '0);
  assign lead_long = still_long ? 6'd32 : {1'b0, position};
  assign lead_run = 6'd32 - {4'd0, frame_header_left};
  assign lead_short = {1'b0, frame_rest[4:0]} - {4'd0, frame_header_left};
  assign lead_frame = frame_long ? lead_run : lead_short;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_left <= '0;
      long_unit <= 1'b0;
      unit_idle <= 1'b1;
      header_left <= '0;
      lead_bytes <= '0;
    end else begin
      unit_left <= ({15{!emit}} & unit_left) | ({15{step_long}} & left_long)
                 | ({15{step_start}} & left_start) | ({15{step_lead}} & {13'd0, position[1:0]});
      long_unit <= (!emit & long_unit) | (step_long & still_long) | (step_frame & frame_long);
      unit_idle <= (!emit & unit_idle) | (step_long & unit_idle) | step_idle;
      header_left <= ({2{!emit}} & header_left) | ({2{step_frame}} & frame_header_left);
      lead_bytes <= ({6{!emit}} & lead_bytes) | ({6{step_long}} & lead_long)
                  | ({6{step_start}} & {6{frame_spans}} & lead_frame);
    end
  end

  // count payload bytes ready in the ring beyond the next lead
  logic [9:0] spare_keep;
  logic [9:0] spare_long;
  logic [9:0] spare_frame;
  logic [9:0] spare_span;
  logic [9:0] spare_run;
  logic [9:0] spare_start;
  logic       count_long;

  // A frame that spans takes its payload in this beat and its lead in the next, which adds up
  // to 60 bytes less its position while it runs on, or else to its whole payload area.
  assign spare_keep = spare + {4'd0, arriving};
  assign spare_long = spare + {4'd0, arriving} - {4'd0, lead_long};
  assign spare_frame = spare + {4'd0, arriving} - {5'd0, head.lead};
  assign spare_span = spare + {4'd0, arriving} - {4'd0, head.payload};
  assign spare_run = spare + {4'd0, arriving} + {4'd0, position} - 10'd60;
  assign count_long = emit_count & long_unit;
  assign spare_start = !frame_spans ? spare_frame : (frame_long ? spare_run : spare_span);

  // Select finished sums and counts with plain gates, so that synthesis does not move an adder
  // behind the late decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      spare <= '0;
    end else begin
      spare <= ({10{!count_long & !start_count}} & spare_keep) | ({10{count_long}} & spare_long)
             | ({10{start_count}} & spare_start);
    end
  end

  // At most one frame starts in a beat, which still matches the one word a cycle that the FIFO
  // delivers. A frame starts only once the payload it needs in this beat is in the ring.
  //
  // Work out the next ready flag for every outcome of this beat, so that the decision starts
  // from flops. A unit that runs on leaves no room for a start, so only the short outcomes
  // need a compare. The enables reach the flag a cycle after they change, which only
  // delays a start by that cycle.
  logic [3:0] count_kept;
  logic [3:0] count_taken;
  logic       fits_idle;
  logic       fits_long;
  logic       fits_frame;
  logic       fits_span;
  logic       ready_idle;
  logic       ready_long;
  logic       ready_frame;
  logic       ready_span;
  logic       ready_next;

  function automatic logic fits(input logic [5:0] taken, input logic [4:0] lead);
    logic [10:0] left;
    left = {spare[9], spare} + {5'd0, arriving} - {5'd0, taken} - {6'd0, lead};
    return $signed(left) >= 0;
  endfunction

  assign count_kept = queue_count + {3'd0, push};
  assign count_taken = queue_count + {3'd0, push} - 4'd1;
  assign fits_idle = fits(6'd0, lead_kept);
  assign fits_long = fits({1'b0, position}, lead_kept);
  assign fits_frame = fits({1'b0, head.lead}, lead_taken);
  assign fits_span = fits(head.payload, lead_taken);
  assign ready_idle = enabled & (count_kept != '0) & !long_unit & fits_idle;
  assign ready_long = enabled & (count_kept != '0) & !still_long & fits_long;
  assign ready_frame = enabled & (count_taken != '0) & fits_frame;
  assign ready_span = enabled & (count_taken != '0) & !frame_long & fits_span;

  always_comb begin
    if (!emit_count || (!long_unit && !ready_copy[2])) begin
      ready_next = ready_idle;
    end else if (long_unit) begin
      ready_next = ready_long;
    end else if (frame_spans) begin
      ready_next = ready_span;
    end else begin
      ready_next = ready_frame;
    end
  end

  // The keep attribute stops synthesis from merging the copies.
  for (genvar g = 0; g < 5; g++) begin : g_ready
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        ready_copy[g] <= 1'b0;
      end else begin
        ready_copy[g] <= ready_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      unit_header <= (start && frame_spans) ? frame_header : (long_unit ? unit_header : IDLE_WORD);
    end
  end

  // Count gearbox credits once for each grant flop. The copies keep equal counts, and as each
  // feeds only its own flop, synthesis does not merge them.
  for (genvar g = 0; g < 5; g++) begin : g_grant
    logic [2:0] credits;
    logic       granted;
    logic [2:0] credits_less;
    logic [2:0] credits_more;
    logic [2:0] credits_next;

    assign credits_less = credits - 3'd1;
    assign credits_more = credits + 3'd1;
    assign credits_next = ({3{granted == credit_back}} & credits)
                        | ({3{granted & !credit_back}} & credits_less)
                        | ({3{!granted & credit_back}} & credits_more);
    assign grant[g] = granted;

    // A beat goes out in the next cycle if a credit is left or one comes back.
    always_ff @(posedge clk) begin
      if (rst) begin
        credits <= 3'(GEARBOX_BEATS);
        granted <= 1'b1;
      end else begin
        credits <= credits_next;
        granted <= (credits_next != '0) | beat_credit;
      end
    end
  end

  // Register the gearbox credit on entry, because it comes from across the die.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_back <= 1'b0;
    end else begin
      credit_back <= beat_credit;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_frame <= 1'b0;
      ev_idles <= '0;
    end else begin
      ev_frame <= start;
      ev_idles <= !emit ? 4'd0 : (start ? idles_after_frame : idles_after_lead);
    end
  end

  // carry the beat layout to the data stage, with the window selects decoded
  typedef struct packed {
    logic        valid;
    logic [8:0]  advance;
    logic [1:0]  inserted;
    logic [5:0]  lead_end;
    logic [31:0] lead_header;
    logic        start;
    logic [4:0]  position;
    logic [5:0]  frame_stop;
    logic [31:0] frame_header;
    logic        idles_on;
    logic [5:0]  idle_from;
  } layout_t;

  layout_t layout_next;
  layout_t layout;
  logic [8*RING_BLOCKS-1:0] entry_next;
  logic [8*RING_BLOCKS-1:0] entry;
  logic [7:0]               rotate [8];

  always_comb begin
    layout_next.valid = emit_layout;
    layout_next.advance = ({9{start_layout}} & (9'd1 << advance_frame))
                        | ({9{!start_layout}} & (9'd1 << advance_lead));
    layout_next.inserted = unit_idle ? position[1:0] : header_left;
    layout_next.lead_end = long_unit ? 6'd32 : {1'b0, position};
    layout_next.lead_header = unit_header;
    layout_next.start = start_layout;
    layout_next.position = position;
    layout_next.frame_stop = frame_spans ? 6'd32 : frame_end;
    layout_next.frame_header = frame_header;
    layout_next.idles_on = !long_unit & !(start_layout & frame_spans);
    layout_next.idle_from = start_layout ? frame_end : {1'b0, position};
  end

  // Move the window past the dwords of the beat before, whose advance is already registered,
  // so that the window does not wait for this beat's decision.
  logic [3:0]             dword_sum;
  logic [2:0]             dword_now;
  logic [RING_BLOCKS-1:0] block_now;
  logic [RING_BLOCKS-1:0] block_after;

  logic [3:0]             dword_step;

  always_comb begin
    dword_step = '0;
    for (int a = 1; a < 9; a++) begin
      dword_step = dword_step | ({4{layout.advance[a]}} & 4'(a));
    end
  end

  assign dword_sum = {1'b0, window_dword} + ({4{layout.valid}} & dword_step);

  assign dword_now = dword_sum[2:0];
  assign block_now = dword_sum[3] ? {window_block[RING_BLOCKS-2:0], window_block[RING_BLOCKS-1]}
                                 : window_block;
  assign block_after = {block_now[RING_BLOCKS-2:0], block_now[RING_BLOCKS-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      window_block <= RING_BLOCKS'(1);
      window_dword <= '0;
    end else begin
      window_block <= block_now;
      window_dword <= dword_now;
    end
  end

  // Each frame takes the payload type once, in the beat that builds its core header. The
  // packer leaves a four-byte gap ahead of the frame's client bytes, and the payload header is
  // placed there in the window before the scrambler, at the frame's position in the starting
  // beat's window. A later window still holds the last bytes of the gap when the window moved
  // by fewer bytes than the gap's end, so the end is kept relative to the window and moved
  // with it. Only the newest frame's gap can reach past a window's start.
  logic [15:0] type_hec;
  logic [31:0] type_word;
  logic [31:0] carry_word;
  logic [5:0]  gap_end;
  logic [5:0]  window_shift;
  logic [5:0]  carry_end;
  logic [31:0] gap_new_next;
  logic [6:0]  gap_carry_next;

  assign type_hec = crc16(payload_type);

  always_ff @(posedge clk) begin
    type_word <= {type_hec[7:0], type_hec[15:8], payload_type[7:0], payload_type[15:8]};
  end

  assign window_shift = {6{layout.valid}} & {dword_step, 2'b00};
  assign carry_end = (gap_end > window_shift) ? gap_end - window_shift : 6'd0;

  // A start leaves the end of its gap 4 bytes past its position.
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_end <= '0;
    end else if (start_layout) begin
      gap_end <= {1'b0, position} + 6'd4;
    end else begin
      gap_end <= carry_end;
    end
  end

  always_ff @(posedge clk) begin
    if (start_layout) begin
      carry_word <= type_word;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      gap_new_next[i] = start_layout && (6'(i) >= {1'b0, position}) && (6'(i) < {1'b0, position} + 6'd4);
    end
    for (int i = 0; i < 7; i++) begin
      gap_carry_next[i] = (6'(i) < carry_end) && (6'(i) + 6'd4 >= carry_end);
    end
  end

  // The gap of an earlier frame never reaches past the first 7 bytes of a window.
  assert property (@(posedge clk) disable iff (rst) !(emit_layout && carry_end > 6'd7));

  // Banks before the window's first dword already hold the next block.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (3'(b) < dword_now) begin
        entry_next[RING_BLOCKS*b +: RING_BLOCKS] = block_after;
      end else begin
        entry_next[RING_BLOCKS*b +: RING_BLOCKS] = block_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      layout.valid <= 1'b0;
    end else begin
      layout.valid <= layout_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    layout[$bits(layout_t)-2:0] <= layout_next[$bits(layout_t)-2:0];
    entry <= entry_next;
  end

  // register the payload header bytes and their selects, aligned to their lanes
  logic [31:0] gap_keep;
  logic [31:0] gap_new;
  logic [6:0]  gap_carry;
  logic [31:0] new_unit;
  logic [31:0] carry_unit;

  always_ff @(posedge clk) begin
    gap_keep <= ~(gap_new_next | {25'd0, gap_carry_next});
    gap_new <= gap_new_next;
    gap_carry <= gap_carry_next;
    new_unit <= align_unit(type_word, position[1:0]);
    carry_unit <= align_unit(carry_word, gap_end[1:0]);
  end

  // Give each window dword its own copy of the rotation, kept apart from the others.
  for (genvar d = 0; d < 8; d++) begin : g_rotate
    logic [7:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= 8'd1 << dword_now;
    end

    assign rotate[d] = copy;
  end

  // read the window of stream dwords that starts the beat
  logic [31:0]  bank_dword [8];
  logic [255:0] window_bytes;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_dword[b] = '0;
      for (int k = 0; k < RING_BLOCKS; k++) begin
        if (entry[RING_BLOCKS*b + k]) begin
          bank_dword[b] = bank_dword[b] | ring[256*k + 32*b +: 32];
        end
      end
    end
    window_bytes = '0;
    for (int d = 0; d < 8; d++) begin
      for (int r = 0; r < 8; r++) begin
        if (rotate[d][r]) begin
          window_bytes[32*d +: 32] = window_bytes[32*d +: 32] | bank_dword[(r + d) % 8];
        end
      end
    end
  end

  // place the payload headers
  logic [255:0] window_filled;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      window_filled[8*i +: 8] = ({8{gap_keep[i]}} & window_bytes[8*i +: 8])
                              | ({8{gap_new[i]}} & new_unit[8 * (i % 4) +: 8]);
      if (i < 7) begin
        window_filled[8*i +: 8] = window_filled[8*i +: 8] | ({8{gap_carry[i]}} & carry_unit[8 * (i % 4) +: 8]);
      end
    end
  end

  // turn a four-byte unit so that its first byte lands at the given offset
  function automatic logic [31:0] align_unit(input logic [31:0] unit, input logic [1:0] offset);
    logic [31:0] aligned;
    for (int j = 0; j < 4; j++) begin
      aligned[8*j +: 8] = unit[8 * 2'(2'(j) - offset) +: 8];
    end
    return aligned;
  endfunction

  // choose the source of every line byte
  logic [31:0] from_lead_next;
  logic [31:0] from_payload_next;
  logic [31:0] from_start_next;
  logic [31:0] from_frame_next;
  logic [31:0] from_idle_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      from_lead_next[i] = 1'b0;
      from_payload_next[i] = 1'b0;
      from_start_next[i] = 1'b0;
      from_frame_next[i] = 1'b0;
      from_idle_next[i] = 1'b0;
      if (i < layout.inserted) begin
        from_lead_next[i] = 1'b1;
      end else if (i < layout.lead_end) begin
        from_payload_next[i] = 1'b1;
      end else if (layout.start && i < int'(layout.position) + 4) begin
        from_start_next[i] = 1'b1;
      end else if (layout.start && i < layout.frame_stop) begin
        from_frame_next[i] = 1'b1;
      end else if (layout.idles_on) begin
        from_idle_next[i] = 1'b1;
      end
    end
  end

  // Register the window before scrambling, because the ring read and the scrambler do not fit
  // in one cycle. The ring is still read in the cycle after the decision, as its room assumes.
  // The byte sources and the aligned header units are registered with it, so that the last
  // stage only selects.
  logic         placement_valid;
  logic [8:0]   advance_taken;
  logic [255:0] window_data;
  logic [31:0]  from_lead;
  logic [31:0]  from_payload;
  logic [31:0]  from_start;
  logic [31:0]  from_frame;
  logic [31:0]  from_idle;
  logic [31:0]  lead_unit;
  logic [31:0]  start_unit;
  logic [31:0]  idle_unit;

  always_ff @(posedge clk) begin
    if (rst) begin
      placement_valid <= 1'b0;
    end else begin
      placement_valid <= layout.valid;
    end
  end

  always_ff @(posedge clk) begin
    advance_taken <= layout.advance;
    window_data <= window_filled;
    from_lead <= from_lead_next;
    from_payload <= from_payload_next;
    from_start <= from_start_next;
    from_frame <= from_frame_next;
    from_idle <= from_idle_next;
    lead_unit <= align_unit(layout.lead_header, layout.inserted);
    start_unit <= align_unit(layout.frame_header, layout.position[1:0]);
    idle_unit <= align_unit(IDLE_WORD, layout.idle_from[1:0]);
  end

  // scramble the window from the state before its first bit
  logic [42:0]  state;
  logic [255:0] scrambled;
  logic [298:0] history;
  logic [42:0]  state_next;

  payload_scrambler u_payload_scrambler (
    .plain     (window_data),
    .state     (state),
    .scrambled (scrambled)
  );

  always_comb begin
    history[42:0] = state;
    for (int n = 0; n < 256; n++) begin
      history[43 + n] = scrambled[8 * (n / 8) + 7 - (n % 8)];
    end
    state_next = '0;
    for (int a = 0; a < 9; a++) begin
      if (advance_taken[a]) begin
        state_next = state_next | history[32*a +: 43];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else if (placement_valid) begin
      state <= state_next;
    end
  end

  // place header, payload and idle bytes
  logic [255:0] line_bytes;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      line_bytes[8*i +: 8] = ({8{from_lead[i]}} & lead_unit[8 * (i % 4) +: 8])
                           | ({8{from_payload[i]}} & scrambled[8*i +: 8])
                           | ({8{from_start[i]}} & start_unit[8 * (i % 4) +: 8])
                           | ({8{from_frame[i]}} & scrambled[8 * ((i + 28) % 32) +: 8])
                           | ({8{from_idle[i]}} & idle_unit[8 * (i % 4) +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= placement_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= line_bytes;
  end

endmodule
