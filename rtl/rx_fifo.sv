// RX packet FIFO

module rx_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic         end_valid,
  input  logic [15:0]  end_bytes,
  input  logic         end_error,
  output logic         word_return,
  output logic         entry_return,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic         out_user,
  input  logic         out_credit
);

  import gfpm_pkg::*;

  // Retime the core reset beside the macros, because the shared reset net
  // spans the die and leaves no time for logic behind it. The FIFO enters and
  // leaves reset one cycle after the core reset. The extractor is in reset in
  // the first extra cycle and has no word to write in the second.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Pipeline the write bus
  logic         bus_valid     [BUS_STAGES];
  logic [255:0] bus_data      [BUS_STAGES];
  logic         bus_end_valid [BUS_STAGES];
  logic [15:0]  bus_end_bytes [BUS_STAGES];
  logic         bus_end_error [BUS_STAGES];

  always_ff @(posedge clk) begin
    if (rst_local) begin
      for (int i = 0; i < BUS_STAGES; i++) begin
        bus_valid[i] <= 1'b0;
        bus_end_valid[i] <= 1'b0;
      end
    end else begin
      bus_valid[0] <= wr_valid;
      bus_end_valid[0] <= end_valid;
      for (int i = 1; i < BUS_STAGES; i++) begin
        bus_valid[i] <= bus_valid[i-1];
        bus_end_valid[i] <= bus_end_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_data[0] <= wr_data;
    bus_end_bytes[0] <= end_bytes;
    bus_end_error[0] <= end_error;
    for (int i = 1; i < BUS_STAGES; i++) begin
      bus_data[i] <= bus_data[i-1];
      bus_end_bytes[i] <= bus_end_bytes[i-1];
      bus_end_error[i] <= bus_end_error[i-1];
    end
  end

  logic word_valid;

  assign word_valid = bus_valid[BUS_STAGES-1];

  // Advance the write pointer
  logic [8:0] write_ptr;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      write_ptr <= '0;
    end else if (word_valid) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  // A word is counted as stored one cycle after it arrives, and a frame end
  // is pushed one cycle after it arrives. By then every word up to it is in
  // the macros, whether written at once or from the holding register.
  logic        word_arrived;
  logic        push_valid;
  logic [15:0] push_bytes;
  logic        push_error;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      word_arrived <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      word_arrived <= word_valid;
      push_valid <= bus_end_valid[BUS_STAGES-1];
    end
  end

  // Store the byte count less one, so that the last word index and the
  // byte count of the last word come straight from the head entry.
  always_ff @(posedge clk) begin
    push_bytes <= bus_end_bytes[BUS_STAGES-1] - 1'b1;
    push_error <= bus_end_error[BUS_STAGES-1];
  end

  logic        head_valid;
  logic        head_valid_next;
  logic [15:0] head_bytes;
  logic        head_error;
  logic        pop;

  frame_queue #(
    .DEPTH       (RX_QUEUE_DEPTH),
    .BYTES_WIDTH (16)
  ) u_queue (
    .clk        (clk),
    .rst        (rst_local),
    .scan_en    (scan_en),
    .push       (push_valid),
    .push_bytes (push_bytes),
    .push_error (push_error),
    .pop        (pop),
    .head_valid (head_valid),
    .head_valid_next (head_valid_next),
    .head_bytes (head_bytes),
    .head_error (head_error)
  );

  // read side state
  logic [9:0]  stored_words;
  logic [2:0]  credits;
  logic [8:0]  read_ptr;
  logic [10:0] frame_word;

  // Read word k of the head frame only when word k+1 is stored or the
  // frame's entry is present, so that the last word is always known. This
  // word rule, head_valid ? (stored_words != 0) : (stored_words > 1), and the
  // credit count's term, credits != 0, are registered one cycle ahead as
  // words_ready and credits_left, so that the read enable is one gate behind
  // registers. Each macro column has its own copy of both flags, which keeps
  // the read enable's last gates and wires beside its macros. The copies are
  // single registers of their own, because synthesis folds equal bits of one
  // register.
  logic [9:0] stored_next;
  logic [2:0] credits_next;
  logic       words_ready;
  logic       credits_left;
  logic [FIFO_COLUMNS-1:0] read_go_column;
  logic       words_ready_next;
  logic       credits_left_next;

  logic read_go;
  logic read_last;

  assign read_go = (credits_left | out_credit) & words_ready;
  assign read_last = head_valid & (frame_word == head_bytes[15:5]);
  assign pop = read_go & read_last;

  assign stored_next = stored_words + word_arrived - read_go;
  assign credits_next = credits - read_go + out_credit;
  assign words_ready_next = head_valid_next ? (stored_next != 10'd0) : (stored_next > 10'd1);
  assign credits_left_next = credits_next != 3'd0;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      stored_words <= '0;
      credits <= 3'(EGRESS_WORDS);
      read_ptr <= '0;
      frame_word <= '0;
      words_ready <= 1'b0;
      credits_left <= 1'b1;
    end else begin
      stored_words <= stored_next;
      credits <= credits_next;
      words_ready <= words_ready_next;
      credits_left <= credits_left_next;
      if (read_go) begin
        read_ptr <= read_ptr + 1'b1;
        frame_word <= read_last ? 11'd0 : frame_word + 1'b1;
      end
    end
  end

  // The flags equal the rules that they stand for
  assert property (@(posedge clk) disable iff (rst_local)
    words_ready == (head_valid ? (stored_words != 10'd0) : (stored_words > 10'd1)));
  assert property (@(posedge clk) disable iff (rst_local) credits_left == (credits != 3'd0));

  // Copy the flags into each column
  for (genvar c = 0; c < FIFO_COLUMNS; c++) begin : g_column
    logic words_ready_copy;
    logic credits_left_copy;

    always_ff @(posedge clk) begin
      if (rst_local) begin
        words_ready_copy <= 1'b0;
        credits_left_copy <= 1'b1;
      end else begin
        words_ready_copy <= words_ready_next;
        credits_left_copy <= credits_left_next;
      end
    end

    assign read_go_column[c] = (credits_left_copy | out_credit) & words_ready_copy;

    assert property (@(posedge clk) disable iff (rst_local)
      words_ready_copy == words_ready && credits_left_copy == credits_left);
  end

  fifo_banks u_banks (
    .clk      (clk),
    .rst      (rst_local),
    .scan_en  (scan_en),
    .wr_valid (word_valid),
    .wr_addr  (write_ptr),
    .wr_data  (bus_data[BUS_STAGES-1]),
    .wr_drop  (1'b0),
    .rd_en    (read_go),
    .rd_en_column (read_go_column),
    .rd_addr  (read_ptr),
    .rd_valid (out_valid),
    .rd_data  (out_data)
  );

  // Carry the word flags beside the read
  logic       flag_last;
  logic       flag_user;
  logic [4:0] flag_bytes;

  always_ff @(posedge clk) begin
    flag_last <= read_last;
    flag_user <= read_last & head_error;
    flag_bytes <= head_bytes[4:0];
  end

  always_ff @(posedge clk) begin
    out_last <= flag_last;
    out_user <= flag_user;
    for (int i = 0; i < 32; i++) begin
      out_keep[i] <= !flag_last || (5'(i) <= flag_bytes);
    end
  end

  // Pipeline the credit returns
  logic word_stage  [BUS_STAGES];
  logic entry_stage [BUS_STAGES];

  always_ff @(posedge clk) begin
    if (rst_local) begin
      for (int i = 0; i < BUS_STAGES; i++) begin
        word_stage[i] <= 1'b0;
        entry_stage[i] <= 1'b0;
      end
    end else begin
      word_stage[0] <= read_go;
      entry_stage[0] <= pop;
      for (int i = 1; i < BUS_STAGES; i++) begin
        word_stage[i] <= word_stage[i-1];
        entry_stage[i] <= entry_stage[i-1];
      end
    end
  end

  assign word_return = word_stage[BUS_STAGES-1];
  assign entry_return = entry_stage[BUS_STAGES-1];

endmodule
