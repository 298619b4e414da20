// RX delineator

module rx_delineator (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         dl_valid,
  output logic [255:0] dl_data,
  output logic [31:0]  dl_payload,
  output logic [31:0]  dl_start,
  output logic [31:0]  dl_end,
  output logic [31:0]  dl_deliver,
  output logic         in_sync,
  output logic [3:0]   ev_idles,
  output logic [3:0]   ev_corrected,
  output logic [3:0]   ev_uncorrectable,
  output logic         ev_sync_loss
);

  localparam logic [1:0] HUNT = 2'd0;

  // offsets where the chain table and the chase are cut into pipeline stages
  localparam int TABLE_SPLIT_HIGH = 22;
  localparam int TABLE_SPLIT_MIDDLE = 14;
  localparam int TABLE_SPLIT_LOW = 6;
  localparam int CHASE_SPLIT_LOW = 2;
  localparam int CHASE_SPLIT_MIDDLE = 4;
  localparam int CHASE_SPLIT_FOURTH = 5;
  localparam int CHASE_SPLIT_HIGH = 6;

  // Offset c of a beat's window is the header that starts c - 3 bytes into the beat. The
  // first three offsets use the last three bytes of the previous beat, so a header that
  // spans two beats is judged with the later one, and no beat waits for bytes to come.

  // last bytes of the previous beat
  logic [23:0] tail;
  logic        tail_valid;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      tail <= beat_data[255:232];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= 1'b0;
    end else if (beat_valid) begin
      tail_valid <= 1'b1;
    end
  end

  // header checks at every offset
  logic [34:0][7:0]  window;
  logic [31:0]       check_exact;
  logic [31:0]       check_correctable;
  logic [31:0]       check_corrected;
  logic [31:0][15:0] check_received;
  logic [31:0][15:0] check_protected;
  logic [31:0][9:0]  place_received;
  logic [31:0][9:0]  place_protected;
  logic [31:0][9:0]  check_place;

  assign window = {beat_data, tail};

  for (genvar c = 0; c < 32; c++) begin : g_check
    header_check u_header_check (
      .header           ({window[c], window[c + 1], window[c + 2], window[c + 3]}),
      .exact            (check_exact[c]),
      .correctable      (check_correctable[c]),
      .received_length  (check_received[c]),
      .protected_length (check_protected[c]),
      .length_corrected (check_corrected[c])
    );

    // Place the following header for both lengths and pick one late
    // The pick waits for the single-bit test, so the adders run beside it.
    assign place_received[c] = header_place(check_received[c], c);
    assign place_protected[c] = header_place(check_protected[c], c);
    assign check_place[c] = check_corrected[c] ? place_protected[c] : place_received[c];
  end

  // Place the following header as {idle, in beat, one, two, three beats on, offset}
  function automatic logic [9:0] header_place(input logic [15:0] length, input int c);
    logic [6:0] low;
    logic [2:0] windows;
    logic       short;
    low = 7'(length[4:0]) + 7'(c + 4);
    windows = 3'(length[6:5]) + 3'(low[6:5]);
    short = length[15:7] == '0;
    return {length == '0, short && windows == 3'd0, short && windows == 3'd1, short && windows == 3'd2, short && windows == 3'd3, low[4:0]};
  endfunction

  // stage 1: offset fields
  logic              s1_valid;
  logic [255:0]      s1_data;
  logic [23:0]       s1_tail;
  logic [31:0]       s1_exact;
  logic [31:0]       s1_correctable;
  logic [31:0]       s1_idle;
  logic [31:0]       s1_in_beat;
  logic [31:0]       s1_ahead_one;
  logic [31:0]       s1_ahead_two;
  logic [31:0]       s1_ahead_three;
  logic [31:0][4:0]  s1_low;

  always_ff @(posedge clk) begin
    s1_data <= beat_data;
    s1_tail <= tail;
    for (int c = 0; c < 32; c++) begin
      s1_exact[c] <= check_exact[c] & (tail_valid || c >= 3);
      s1_correctable[c] <= check_correctable[c] & (tail_valid || c >= 3);
      s1_idle[c] <= check_place[c][9];
      s1_in_beat[c] <= check_place[c][8];
      s1_ahead_one[c] <= check_place[c][7];
      s1_ahead_two[c] <= check_place[c][6];
      s1_ahead_three[c] <= check_place[c][5];
      s1_low[c] <= check_place[c][4:0];
    end
  end

  // stage 2: chain table, last offsets
  logic [31:0][7:0] part2_sync;
  logic [31:0][7:0] part2_presync;
  logic [7:0]       part2_hunt;

  chain_table #(
    .LOW  (TABLE_SPLIT_HIGH),
    .HIGH (32)
  ) u_chain_table_high (
    .exact            (s1_exact),
    .correctable      (s1_correctable),
    .next_in_beat     (s1_in_beat),
    .next_ahead_one   (s1_ahead_one),
    .next_offset      (s1_low),
    .sync_exit_in     ('0),
    .presync_exit_in  ('0),
    .hunt_exit_in     ({HUNT, 1'b1, 5'd0}),
    .sync_exit_out    (part2_sync),
    .presync_exit_out (part2_presync),
    .hunt_exit_out    (part2_hunt)
  );

  logic                             s2_valid;
  logic [255:0]                     s2_data;
  logic [23:0]                      s2_tail;
  logic [31:0]                      s2_exact;
  logic [31:0]                      s2_correctable;
  logic [31:0]                      s2_idle;
  logic [31:0]                      s2_in_beat;
  logic [31:0]                      s2_ahead_one;
  logic [31:0]                      s2_ahead_two;
  logic [31:0]                      s2_ahead_three;
  logic [31:0][4:0]                 s2_low;
  logic [31:TABLE_SPLIT_HIGH][7:0]  s2_sync;
  logic [31:TABLE_SPLIT_HIGH][7:0]  s2_presync;
  logic [7:0]                       s2_hunt;

  always_ff @(posedge clk) begin
    s2_data <= s1_data;
    s2_tail <= s1_tail;
    s2_exact <= s1_exact;
    s2_correctable <= s1_correctable;
    s2_idle <= s1_idle;
    s2_in_beat <= s1_in_beat;
    s2_ahead_one <= s1_ahead_one;
    s2_ahead_two <= s1_ahead_two;
    s2_ahead_three <= s1_ahead_three;
    s2_low <= s1_low;
    for (int c = TABLE_SPLIT_HIGH; c < 32; c++) begin
      s2_sync[c] <= part2_sync[c];
      s2_presync[c] <= part2_presync[c];
    end
    s2_hunt <= part2_hunt;
  end

  // stage 3: chain table, upper middle offsets
  logic [31:0][7:0] part3_sync;
  logic [31:0][7:0] part3_presync;
  logic [7:0]       part3_hunt;

  chain_table #(
    .LOW  (TABLE_SPLIT_MIDDLE),
    .HIGH (TABLE_SPLIT_HIGH)
  ) u_chain_table_upper (
    .exact            (s2_exact),
    .correctable      (s2_correctable),
    .next_in_beat     (s2_in_beat),
    .next_ahead_one   (s2_ahead_one),
    .next_offset      (s2_low),
    .sync_exit_in     ({s2_sync, (TABLE_SPLIT_HIGH * 8)'(0)}),
    .presync_exit_in  ({s2_presync, (TABLE_SPLIT_HIGH * 8)'(0)}),
    .hunt_exit_in     (s2_hunt),
    .sync_exit_out    (part3_sync),
    .presync_exit_out (part3_presync),
    .hunt_exit_out    (part3_hunt)
  );

  logic                            s3_valid;
  logic [255:0]                    s3_data;
  logic [23:0]                     s3_tail;
  logic [31:0]                     s3_exact;
  logic [31:0]                     s3_correctable;
  logic [31:0]                     s3_idle;
  logic [31:0]                     s3_in_beat;
  logic [31:0]                     s3_ahead_one;
  logic [31:0]                     s3_ahead_two;
  logic [31:0]                     s3_ahead_three;
  logic [31:0][4:0]                s3_low;
  logic [31:TABLE_SPLIT_MIDDLE][7:0]  s3_sync;
  logic [31:TABLE_SPLIT_MIDDLE][7:0]  s3_presync;
  logic [7:0]                      s3_hunt;

  always_ff @(posedge clk) begin
    s3_data <= s2_data;
    s3_tail <= s2_tail;
    s3_exact <= s2_exact;
    s3_correctable <= s2_correctable;
    s3_idle <= s2_idle;
    s3_in_beat <= s2_in_beat;
    s3_ahead_one <= s2_ahead_one;
    s3_ahead_two <= s2_ahead_two;
    s3_ahead_three <= s2_ahead_three;
    s3_low <= s2_low;
    for (int c = TABLE_SPLIT_MIDDLE; c < 32; c++) begin
      s3_sync[c] <= part3_sync[c];
      s3_presync[c] <= part3_presync[c];
    end
    s3_hunt <= part3_hunt;
  end

  // stage 4: chain table, lower middle offsets
  logic [31:0][7:0] part4_sync;
  logic [31:0][7:0] part4_presync;
  logic [7:0]       part4_hunt;

  chain_table #(
    .LOW  (TABLE_SPLIT_LOW),
    .HIGH (TABLE_SPLIT_MIDDLE)
  ) u_chain_table_lower (
    .exact            (s3_exact),
    .correctable      (s3_correctable),
    .next_in_beat     (s3_in_beat),
    .next_ahead_one   (s3_ahead_one),
    .next_offset      (s3_low),
    .sync_exit_in     ({s3_sync, (TABLE_SPLIT_MIDDLE * 8)'(0)}),
    .presync_exit_in  ({s3_presync, (TABLE_SPLIT_MIDDLE * 8)'(0)}),
    .hunt_exit_in     (s3_hunt),
    .sync_exit_out    (part4_sync),
    .presync_exit_out (part4_presync),
    .hunt_exit_out    (part4_hunt)
  );

  logic                            s4_valid;
  logic [255:0]                    s4_data;
  logic [23:0]                     s4_tail;
  logic [31:0]                     s4_exact;
  logic [31:0]                     s4_correctable;
  logic [31:0]                     s4_idle;
  logic [31:0]                     s4_in_beat;
  logic [31:0]                     s4_ahead_one;
  logic [31:0]                     s4_ahead_two;
  logic [31:0]                     s4_ahead_three;
  logic [31:0][4:0]                s4_low;
  logic [31:TABLE_SPLIT_LOW][7:0]  s4_sync;
  logic [31:TABLE_SPLIT_LOW][7:0]  s4_presync;
  logic [7:0]                      s4_hunt;

  always_ff @(posedge clk) begin
    s4_data <= s3_data;
    s4_tail <= s3_tail;
    s4_exact <= s3_exact;
    s4_correctable <= s3_correctable;
    s4_idle <= s3_idle;
    s4_in_beat <= s3_in_beat;
    s4_ahead_one <= s3_ahead_one;
    s4_ahead_two <= s3_ahead_two;
    s4_ahead_three <= s3_ahead_three;
    s4_low <= s3_low;
    for (int c = TABLE_SPLIT_LOW; c < 32; c++) begin
      s4_sync[c] <= part4_sync[c];
      s4_presync[c] <= part4_presync[c];
    end
    s4_hunt <= part4_hunt;
  end

  // stage 5: chain table, first offsets
  logic [31:0][7:0] part5_sync;
  logic [31:0][7:0] part5_presync;
  logic [7:0]       part5_hunt;

  chain_table #(
    .LOW  (0),
    .HIGH (TABLE_SPLIT_LOW)
  ) u_chain_table_low (
    .exact            (s4_exact),
    .correctable      (s4_correctable),
    .next_in_beat     (s4_in_beat),
    .next_ahead_one   (s4_ahead_one),
    .next_offset      (s4_low),
    .sync_exit_in     ({s4_sync, (TABLE_SPLIT_LOW * 8)'(0)}),
    .presync_exit_in  ({s4_presync, (TABLE_SPLIT_LOW * 8)'(0)}),
    .hunt_exit_in     (s4_hunt),
    .sync_exit_out    (part5_sync),
    .presync_exit_out (part5_presync),
    .hunt_exit_out    (part5_hunt)
  );

  logic             s5_valid;
  logic [255:0]     s5_data;
  logic [23:0]      s5_tail;
  logic [31:0]      s5_exact;
  logic [31:0]      s5_correctable;
  logic [31:0]      s5_idle;
  logic [31:0]      s5_in_beat;
  logic [31:0]      s5_ahead_two;
  logic [31:0]      s5_ahead_three;
  logic [31:0][4:0] s5_low;
  logic [31:0][7:0] s5_sync;
  logic [31:0][7:0] s5_presync;
  logic [7:0]       s5_hunt;

  always_ff @(posedge clk) begin
    s5_data <= s4_data;
    s5_tail <= s4_tail;
    s5_exact <= s4_exact;
    s5_correctable <= s4_correctable;
    s5_idle <= s4_idle;
    s5_in_beat <= s4_in_beat;
    s5_ahead_two <= s4_ahead_two;
    s5_ahead_three <= s4_ahead_three;
    s5_low <= s4_low;
    s5_sync <= part5_sync;
    s5_presync <= part5_presync;
    s5_hunt <= part5_hunt;
  end

  // delineation loop
  // The entry of the next beat is held one-hot over the 65 table entries, offsets in sync,
  // offsets in presync and offset 0 in hunt, and is all zero while the next header lies
  // beyond the next beat. One and-or then selects the exit, and its predecoded fields go
  // straight back into the entry. Nothing else hangs on the select.
  logic [31:0] entry_sync;
  logic [31:0] entry_presync;
  logic        entry_hunt;
  logic        loop_near;
  logic [2:0]  loop_mode;
  logic [7:0]  chosen;
  logic [2:0]  chosen_mode;
  logic        chosen_near;
  logic [7:0]  chosen_block;
  logic [3:0]  chosen_slot;

  // Select the precomputed exit of the beat
  always_comb begin
    chosen = s5_hunt & {8{entry_hunt}};
    for (int c = 0; c < 32; c++) begin
      chosen = chosen | (s5_sync[c] & {8{entry_sync[c]}}) | (s5_presync[c] & {8{entry_presync[c]}});
    end
    for (int m = 0; m < 3; m++) begin
      chosen_mode[m] = chosen[7:6] == 2'(m);
    end
    chosen_near = chosen[5];
    for (int h = 0; h < 8; h++) begin
      chosen_block[h] = chosen[4:2] == 3'(h);
    end
    for (int k = 0; k < 4; k++) begin
      chosen_slot[k] = chosen[1:0] == 2'(k);
    end
  end

  // far header count
  // An exit that is not near names the last header of the beat instead. Its next header
  // is placed from the copy of the beat one stage on, and the full count of beats is
  // recomputed from that header two cycles later, in time for the third beat.
  logic [31:0] exit_place;
  logic [4:0]  exit_position;
  logic        far_fresh;
  logic [4:0]  far_stored;
  logic [4:0]  far_offset;
  logic        far_found_two;
  logic        far_found_three;
  logic [4:0]  far_found_offset;
  logic [7:0]  far_block;
  logic [3:0]  far_slot;
  logic        far_near;
  logic        far_two;
  logic        count_pending;
  logic [1:0]  count_age;
  logic [1:0]  count_passed;
  logic        count_flag_two;
  logic        count_flag_three;
  logic [11:0] count_left;
  logic [10:0] count_high;
  logic [1:0]  count_high_carry;
  logic        count_ready;
  logic [11:0] count_effective;
  logic        count_last;
  logic [11:0] count_sum;
  logic        count_ends;

  assign count_ready = count_pending && count_age == 2'd2;
  assign count_sum = 12'(count_high) + 12'(count_high_carry);
  assign count_effective = count_sum - 12'd1 - 12'(count_passed);

  // Compare the count with small values directly, ahead of the subtraction
  always_comb begin
    count_ends = 1'b0;
    for (int carry = 0; carry < 3; carry++) begin
      for (int passed = 0; passed < 3; passed++) begin
        if (count_high_carry == 2'(carry) && count_passed == 2'(passed) && count_high == 11'(2 + passed - carry)) begin
          count_ends = 1'b1;
        end
      end
    end
  end

  // Decide whether a far header starts in the next beat
  always_comb begin
    if (count_ready) begin
      far_near = count_ends;
    end else if (count_pending) begin
      far_near = (count_passed == 2'd0) ? far_two : count_flag_three;
    end else begin
      far_near = count_last;
    end
  end

  // Copy the beat valid for each group of loop registers
  // The copies are kept apart, so that synthesis does not merge them back into one flop.
  logic [3:0] loop_take;

  for (genvar g = 0; g < 4; g++) begin : g_take
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        loop_take[g] <= 1'b0;
      end else begin
        loop_take[g] <= s4_valid;
      end
    end
  end

  // Step the loop
  logic [7:0]  step_block;
  logic [3:0]  step_slot;
  logic [2:0]  step_mode;
  logic        step_near;

  always_comb begin
    if (loop_near) begin
      step_block = chosen_block & {8{chosen_near}};
      step_slot = chosen_slot;
      step_mode = chosen_mode;
      step_near = chosen_near;
    end else begin
      step_block = far_block & {8{far_near}};
      step_slot = far_slot;
      step_mode = loop_mode;
      step_near = far_near;
    end
  end

  // Step the count
  logic        next_pending;
  logic [1:0]  next_passed;
  logic [11:0] next_left;

  always_comb begin
    next_pending = count_pending;
    next_passed = count_passed;
    next_left = count_left;
    if (loop_take[3] && loop_near) begin
      next_pending = ~chosen_near;
      next_passed = 2'd0;
    end else if (loop_take[3]) begin
      if (count_ready) begin
        next_left = count_effective - 12'd1;
        next_pending = 1'b0;
      end else if (count_pending) begin
        next_passed = count_passed + 2'd1;
        next_pending = ~far_near;
      end else begin
        next_left = count_left - 12'd1;
      end
    end else if (count_ready) begin
      next_left = count_effective;
      next_pending = 1'b0;
    end
  end

  // The chase takes its own copy of the entry, so the loop registers drive only the select.
  logic [7:0] chase_block;
  logic [3:0] chase_slot;
  logic [2:0] chase_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_sync <= '0;
      entry_presync <= '0;
      entry_hunt <= 1'b1;
      loop_near <= 1'b1;
      loop_mode <= 3'b001;
      chase_block <= 8'd1;
      chase_slot <= 4'd1;
      chase_mode <= 3'b001;
      far_fresh <= 1'b0;
      count_pending <= 1'b0;
      count_age <= 2'd0;
      count_passed <= 2'd0;
      count_left <= '0;
      count_last <= 1'b0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (loop_take[0]) begin
          entry_sync[c] <= step_block[c / 4] & step_slot[c % 4] & step_mode[2];
        end
        if (loop_take[1]) begin
          entry_presync[c] <= step_block[c / 4] & step_slot[c % 4] & step_mode[1];
        end
      end
      if (loop_take[2]) begin
        entry_hunt <= step_block[0] & step_slot[0] & step_mode[0];
        loop_near <= step_near;
        loop_mode <= step_mode;
        chase_block <= step_block;
        chase_slot <= step_slot;
        chase_mode <= step_mode;
      end
      far_fresh <= loop_take[3] && loop_near && !chosen_near;
      count_pending <= next_pending;
      count_age <= (loop_take[3] && loop_near) ? 2'd0 : count_age + 2'(count_pending);
      count_passed <= next_passed;
      count_left <= next_left;
      count_last <= next_left == 12'd1;
    end
  end

  // The last header is only read in the cycle after a far exit, so it loads every cycle.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      exit_place[c] <= chosen_block[c / 4] & chosen_slot[c % 4];
    end
    exit_position <= chosen[4:0];
    if (far_fresh) begin
      far_stored <= far_found_offset;
      count_flag_two <= far_found_two;
      count_flag_three <= far_found_three;
    end
  end

  // stage 6: chase the first offsets
  logic [7:0]  part6_block;
  logic [3:0]  part6_slot;
  logic [2:0]  part6_mode;
  logic [31:0] part6_node;
  logic [31:0] part6_accepted;
  logic [31:0] part6_found;
  logic [31:0] part6_corrected;
  logic [31:0] part6_failed;
  logic [31:0] part6_lost;

  header_chase #(
    .FIRST (0),
    .LAST  (CHASE_SPLIT_LOW - 1)
  ) u_header_chase_low (
    .exact        (s5_exact),
    .correctable  (s5_correctable),
    .next_in_beat (s5_in_beat),
    .next_offset  (s5_low),
    .block_in     (chase_block),
    .slot_in      (chase_slot),
    .mode_in      (chase_mode),
    .block_out    (part6_block),
    .slot_out     (part6_slot),
    .mode_out     (part6_mode),
    .node         (part6_node),
    .accepted     (part6_accepted),
    .found        (part6_found),
    .corrected    (part6_corrected),
    .failed       (part6_failed),
    .lost         (part6_lost)
  );

  logic             s6_valid;
  logic [255:0]     s6_data;
  logic [23:0]      s6_tail;
  logic [31:0]      s6_exact;
  logic [31:0]      s6_correctable;
  logic [31:0]      s6_idle;
  logic [31:0]      s6_in_beat;
  logic [31:0]      s6_ahead_two;
  logic [31:0]      s6_ahead_three;
  logic [31:0][4:0] s6_low;
  logic [7:0]       s6_block;
  logic [3:0]       s6_slot;
  logic [2:0]       s6_mode;
  logic             s6_framed;
  logic [31:0]      s6_node;
  logic [31:0]      s6_accepted;
  logic [31:0]      s6_found;
  logic [31:0]      s6_corrected;
  logic [31:0]      s6_failed;
  logic [31:0]      s6_lost;

  always_ff @(posedge clk) begin
    s6_data <= s5_data;
    s6_tail <= s5_tail;
    s6_exact <= s5_exact;
    s6_correctable <= s5_correctable;
    s6_idle <= s5_idle;
    s6_in_beat <= s5_in_beat;
    s6_ahead_two <= s5_ahead_two;
    s6_ahead_three <= s5_ahead_three;
    s6_low <= s5_low;
    s6_block <= part6_block;
    s6_slot <= part6_slot;
    s6_mode <= part6_mode;
    s6_framed <= chase_mode[1] | chase_mode[2];
    s6_node <= part6_node;
    s6_accepted <= part6_accepted;
    s6_found <= part6_found;
    s6_corrected <= part6_corrected;
    s6_failed <= part6_failed;
    s6_lost <= part6_lost;
  end

  // Read the next header of the exit from the beat, now in stage 6
  always_comb begin
    far_found_offset = '0;
    far_found_two = 1'b0;
    far_found_three = 1'b0;
    for (int c = 0; c < 32; c++) begin
      far_found_offset = far_found_offset | (s6_low[c] & {5{exit_place[c]}});
      far_found_two = far_found_two | (s6_ahead_two[c] & exit_place[c]);
      far_found_three = far_found_three | (s6_ahead_three[c] & exit_place[c]);
    end
    far_offset = far_fresh ? far_found_offset : far_stored;
    far_two = far_fresh ? far_found_two : count_flag_two;
    for (int h = 0; h < 8; h++) begin
      far_block[h] = far_offset[4:2] == 3'(h);
    end
    for (int k = 0; k < 4; k++) begin
      far_slot[k] = far_offset[1:0] == 2'(k);
    end
  end

  // Recompute the exit header of the beat for the far count
  logic [34:0][7:0] count_window;
  logic [31:0]      count_select;
  logic [31:0]      count_word;
  logic [31:0]      count_header;
  logic [4:0]       count_header_position;
  // The exit header was accepted already, so only its length is needed here.
  // verilator lint_off UNUSEDSIGNAL
  logic             count_exact;
  logic             count_correctable;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]      count_received;
  logic [15:0]      count_protected;
  logic             count_length_corrected;
  logic [1:0]       carry_received;
  logic [1:0]       carry_protected;

  assign count_window = {s6_data, s6_tail};

  // Decode the position again here, so that the far offset keeps its own select lines
  always_comb begin
    count_word = '0;
    for (int c = 0; c < 32; c++) begin
      count_select[c] = exit_position == 5'(c);
      count_word = count_word | ({count_window[c], count_window[c + 1], count_window[c + 2], count_window[c + 3]} & {32{count_select[c]}});
    end
  end

  always_ff @(posedge clk) begin
    count_header <= count_word;
    count_header_position <= exit_position;
  end

  header_check u_header_check_count (
    .header           (count_header),
    .exact            (count_exact),
    .correctable      (count_correctable),
    .received_length  (count_received),
    .protected_length (count_protected),
    .length_corrected (count_length_corrected)
  );

  // Add up both lengths and pick one late, as for the header checks
  assign carry_received = 2'((7'(count_received[4:0]) + 7'(count_header_position) + 7'd4) >> 5);
  assign carry_protected = 2'((7'(count_protected[4:0]) + 7'(count_header_position) + 7'd4) >> 5);

  always_ff @(posedge clk) begin
    if (count_length_corrected) begin
      count_high <= count_protected[15:5];
      count_high_carry <= carry_protected;
    end else begin
      count_high <= count_received[15:5];
      count_high_carry <= carry_received;
    end
  end

  // stage 7: chase the second part
  logic [7:0]  part7_block;
  logic [3:0]  part7_slot;
  logic [2:0]  part7_mode;
  logic [31:0] part7_node;
  logic [31:0] part7_accepted;
  logic [31:0] part7_found;
  logic [31:0] part7_corrected;
  logic [31:0] part7_failed;
  logic [31:0] part7_lost;

  header_chase #(
    .FIRST (CHASE_SPLIT_LOW),
    .LAST  (CHASE_SPLIT_MIDDLE - 1)
  ) u_header_chase_second (
    .exact        (s6_exact),
    .correctable  (s6_correctable),
    .next_in_beat (s6_in_beat),
    .next_offset  (s6_low),
    .block_in     (s6_block),
    .slot_in      (s6_slot),
    .mode_in      (s6_mode),
    .block_out    (part7_block),
    .slot_out     (part7_slot),
    .mode_out     (part7_mode),
    .node         (part7_node),
    .accepted     (part7_accepted),
    .found        (part7_found),
    .corrected    (part7_corrected),
    .failed       (part7_failed),
    .lost         (part7_lost)
  );

  // The exit of a beat is in the loop registers the cycle after its step, so the first
  // header of the following beat is read from there one stage on.
  logic             s7_valid;
  logic [255:0]     s7_data;
  logic [31:0]      s7_exact;
  logic [31:0]      s7_correctable;
  logic [31:0]      s7_idle;
  logic [31:0]      s7_in_beat;
  logic [31:0][4:0] s7_low;
  logic [7:0]       s7_block;
  logic [3:0]       s7_slot;
  logic [2:0]       s7_mode;
  logic             s7_framed;
  logic [3:0]       s7_exit_head;
  logic [31:0]      s7_node;
  logic [31:0]      s7_accepted;
  logic [31:0]      s7_found;
  logic [31:0]      s7_corrected;
  logic [31:0]      s7_failed;
  logic [31:0]      s7_lost;

  always_ff @(posedge clk) begin
    s7_data <= s6_data;
    s7_exact <= s6_exact;
    s7_correctable <= s6_correctable;
    s7_idle <= s6_idle;
    s7_in_beat <= s6_in_beat;
    s7_low <= s6_low;
    s7_block <= part7_block;
    s7_slot <= part7_slot;
    s7_mode <= part7_mode;
    s7_framed <= s6_framed;
    s7_exit_head <= entry_sync[3:0] | entry_presync[3:0];
    s7_node <= s6_node | part7_node;
    s7_accepted <= s6_accepted | part7_accepted;
    s7_found <= s6_found | part7_found;
    s7_corrected <= s6_corrected | part7_corrected;
    s7_failed <= s6_failed | part7_failed;
    s7_lost <= s6_lost | part7_lost;
  end

  // stage 8: chase the third part
  logic [7:0]  part8_block;
  logic [3:0]  part8_slot;
  logic [2:0]  part8_mode;
  logic [31:0] part8_node;
  logic [31:0] part8_accepted;
  logic [31:0] part8_found;
  logic [31:0] part8_corrected;
  logic [31:0] part8_failed;
  logic [31:0] part8_lost;

  header_chase #(
    .FIRST (CHASE_SPLIT_MIDDLE),
    .LAST  (CHASE_SPLIT_FOURTH - 1)
  ) u_header_chase_third (
    .exact        (s7_exact),
    .correctable  (s7_correctable),
    .next_in_beat (s7_in_beat),
    .next_offset  (s7_low),
    .block_in     (s7_block),
    .slot_in      (s7_slot),
    .mode_in      (s7_mode),
    .block_out    (part8_block),
    .slot_out     (part8_slot),
    .mode_out     (part8_mode),
    .node         (part8_node),
    .accepted     (part8_accepted),
    .found        (part8_found),
    .corrected    (part8_corrected),
    .failed       (part8_failed),
    .lost         (part8_lost)
  );

  logic             s8_valid;
  logic [255:0]     s8_data;
  logic [31:0]      s8_exact;
  logic [31:0]      s8_correctable;
  logic [31:0]      s8_idle;
  logic [31:0]      s8_in_beat;
  logic [31:0][4:0] s8_low;
  logic [7:0]       s8_block;
  logic [3:0]       s8_slot;
  logic [2:0]       s8_mode;
  logic             s8_framed;
  logic [3:0]       s8_exit_head;
  logic [31:0]      s8_node;
  logic [31:0]      s8_accepted;
  logic [31:0]      s8_found;
  logic [31:0]      s8_corrected;
  logic [31:0]      s8_failed;
  logic [31:0]      s8_lost;

  always_ff @(posedge clk) begin
    s8_data <= s7_data;
    s8_exact <= s7_exact;
    s8_correctable <= s7_correctable;
    s8_idle <= s7_idle;
    s8_in_beat <= s7_in_beat;
    s8_low <= s7_low;
    s8_block <= part8_block;
    s8_slot <= part8_slot;
    s8_mode <= part8_mode;
    s8_framed <= s7_framed;
    s8_exit_head <= s7_exit_head;
    s8_node <= s7_node | part8_node;
    s8_accepted <= s7_accepted | part8_accepted;
    s8_found <= s7_found | part8_found;
    s8_corrected <= s7_corrected | part8_corrected;
    s8_failed <= s7_failed | part8_failed;
    s8_lost <= s7_lost | part8_lost;
  end

  // stage 9: chase the fourth part
  logic [7:0]  part9_block;
  logic [3:0]  part9_slot;
  logic [2:0]  part9_mode;
  logic [31:0] part9_node;
  logic [31:0] part9_accepted;
  logic [31:0] part9_found;
  logic [31:0] part9_corrected;
  logic [31:0] part9_failed;
  logic [31:0] part9_lost;

  header_chase #(
    .FIRST (CHASE_SPLIT_FOURTH),
    .LAST  (CHASE_SPLIT_HIGH - 1)
  ) u_header_chase_fourth (
    .exact        (s8_exact),
    .correctable  (s8_correctable),
    .next_in_beat (s8_in_beat),
    .next_offset  (s8_low),
    .block_in     (s8_block),
    .slot_in      (s8_slot),
    .mode_in      (s8_mode),
    .block_out    (part9_block),
    .slot_out     (part9_slot),
    .mode_out     (part9_mode),
    .node         (part9_node),
    .accepted     (part9_accepted),
    .found        (part9_found),
    .corrected    (part9_corrected),
    .failed       (part9_failed),
    .lost         (part9_lost)
  );

  logic             s9_valid;
  logic [255:0]     s9_data;
  logic [31:0]      s9_exact;
  logic [31:0]      s9_correctable;
  logic [31:0]      s9_idle;
  logic [31:0]      s9_in_beat;
  logic [31:0][4:0] s9_low;
  logic [7:0]       s9_block;
  logic [3:0]       s9_slot;
  logic [2:0]       s9_mode;
  logic             s9_framed;
  logic [3:0]       s9_exit_head;
  logic [31:0]      s9_node;
  logic [31:0]      s9_accepted;
  logic [31:0]      s9_found;
  logic [31:0]      s9_corrected;
  logic [31:0]      s9_failed;
  logic [31:0]      s9_lost;

  always_ff @(posedge clk) begin
    s9_data <= s8_data;
    s9_exact <= s8_exact;
    s9_correctable <= s8_correctable;
    s9_idle <= s8_idle;
    s9_in_beat <= s8_in_beat;
    s9_low <= s8_low;
    s9_block <= part9_block;
    s9_slot <= part9_slot;
    s9_mode <= part9_mode;
    s9_framed <= s8_framed;
    s9_exit_head <= s8_exit_head;
    s9_node <= s8_node | part9_node;
    s9_accepted <= s8_accepted | part9_accepted;
    s9_found <= s8_found | part9_found;
    s9_corrected <= s8_corrected | part9_corrected;
    s9_failed <= s8_failed | part9_failed;
    s9_lost <= s8_lost | part9_lost;
  end

  // stage 10: chase the last offsets and mark the beat
  // Only the sync bit of the final mode is used.
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]  part10_mode;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] part10_node;
  logic [31:0] part10_accepted;
  logic [31:0] part10_found;
  logic [31:0] part10_corrected;
  logic [31:0] part10_failed;
  logic [31:0] part10_lost;

  header_chase #(
    .FIRST (CHASE_SPLIT_HIGH),
    .LAST  (7)
  ) u_header_chase_high (
    .exact        (s9_exact),
    .correctable  (s9_correctable),
    .next_in_beat (s9_in_beat),
    .next_offset  (s9_low),
    .block_in     (s9_block),
    .slot_in      (s9_slot),
    .mode_in      (s9_mode),
    // verilator lint_off PINCONNECTEMPTY
    .block_out    (),
    .slot_out     (),
    // verilator lint_on PINCONNECTEMPTY
    .mode_out     (part10_mode),
    .node         (part10_node),
    .accepted     (part10_accepted),
    .found        (part10_found),
    .corrected    (part10_corrected),
    .failed       (part10_failed),
    .lost         (part10_lost)
  );

  logic [31:0] node;
  logic [31:0] accepted;
  logic [31:0] found;
  logic [35:0] boundary;
  logic [35:0] opening;
  logic [35:0] delivering;
  logic [34:0] framed;
  logic [34:0] framed_set;
  logic [34:0] framed_keep;
  logic [31:0] mark_payload;
  logic [31:0] mark_start;
  logic [31:0] mark_end;
  logic [31:0] mark_deliver;
  logic        carry_start;
  logic        carry_deliver;

  assign node = s9_node | part10_node;
  assign accepted = s9_accepted | part10_accepted;
  assign found = s9_found | part10_found;

  // Mark payload bytes between the headers
  // A payload that starts at the first byte of a beat belongs to a header in the previous
  // beat, so its start is carried over.
  always_comb begin
    boundary = '0;
    boundary[31:0] = node;
    boundary[35:32] = s9_exit_head;
    opening = '0;
    delivering = '0;
    opening[3] = carry_start;
    delivering[3] = carry_deliver;
    for (int c = 0; c < 32; c++) begin
      opening[c + 4] = (accepted[c] | found[c]) & ~s9_idle[c];
      delivering[c + 4] = accepted[c] & ~s9_idle[c];
    end
    // Find for each byte whether the last event before it opened a payload
    // The state the beat starts in joins at the end, where no boundary has come yet.
    framed_set = opening[34:0];
    framed_keep = ~boundary[34:0];
    for (int span = 1; span < 35; span = span * 2) begin
      for (int c = 34; c >= span; c--) begin
        framed_set[c] = framed_set[c] | (framed_keep[c] & framed_set[c - span]);
        framed_keep[c] = framed_keep[c] & framed_keep[c - span];
      end
    end
    framed = framed_set | (framed_keep & {35{s9_framed}});
    for (int b = 0; b < 32; b++) begin
      mark_payload[b] = framed[b + 3];
      mark_start[b] = opening[b + 3];
      mark_deliver[b] = delivering[b + 3];
      mark_end[b] = framed[b + 3] & boundary[b + 4];
    end
  end

  // Count the header events of the beat
  // A block of four offsets holds one expected header at most, so blocks are counted.
  logic [3:0] count_idles;
  logic [3:0] count_corrected;
  logic [3:0] count_uncorrectable;
  logic [2:0] count_lost;

  assign count_idles = block_count((s9_accepted | part10_accepted) & s9_idle);
  assign count_corrected = block_count(s9_corrected | part10_corrected);
  assign count_uncorrectable = block_count(s9_failed | part10_failed);
  assign count_lost = 3'(block_count(s9_lost | part10_lost));

  function automatic logic [3:0] block_count(input logic [31:0] events);
    logic [7:0] block_event;
    logic [3:0][1:0] pair_count;
    for (int j = 0; j < 8; j++) begin
      block_event[j] = |events[4 * j +: 4];
    end
    for (int i = 0; i < 4; i++) begin
      pair_count[i] = 2'(block_event[2 * i]) + 2'(block_event[2 * i + 1]);
    end
    return (4'(pair_count[0]) + 4'(pair_count[1])) + (4'(pair_count[2]) + 4'(pair_count[3]));
  endfunction

  // outputs
  // Up to four sync losses can fall in one beat, so they wait in a count and leave one a
  // cycle, starting the cycle after the beat leaves.
  logic [2:0] losses_new;
  logic [2:0] losses_waiting;
  logic [3:0] losses_total;

  assign losses_total = 4'(losses_waiting) + 4'(losses_new);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
      dl_valid <= 1'b0;
      in_sync <= 1'b0;
      ev_idles <= '0;
      ev_corrected <= '0;
      ev_uncorrectable <= '0;
      ev_sync_loss <= 1'b0;
      losses_new <= '0;
      losses_waiting <= '0;
      carry_start <= 1'b0;
      carry_deliver <= 1'b0;
    end else begin
      s1_valid <= beat_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
      dl_valid <= s9_valid;
      ev_idles <= s9_valid ? count_idles : 4'd0;
      ev_corrected <= s9_valid ? count_corrected : 4'd0;
      ev_uncorrectable <= s9_valid ? count_uncorrectable : 4'd0;
      losses_new <= s9_valid ? count_lost : 3'd0;
      ev_sync_loss <= losses_total != 4'd0;
      if (losses_total == 4'd0) begin
        losses_waiting <= '0;
      end else if (losses_total > 4'd7) begin
        losses_waiting <= 3'd7;
      end else begin
        losses_waiting <= 3'(losses_total - 4'd1);
      end
      if (s9_valid) begin
        in_sync <= part10_mode[2];
        carry_start <= opening[35];
        carry_deliver <= delivering[35];
      end
    end
  end

  always_ff @(posedge clk) begin
    dl_data <= s9_data;
    dl_payload <= mark_payload;
    dl_start <= mark_start;
    dl_end <= mark_end;
    dl_deliver <= mark_deliver;
  end

endmodule
