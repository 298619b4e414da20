// RX word backlog

module word_backlog #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,

  // first and second entry of a cycle
  input  logic         first_valid,
  input  logic [31:0]  next_first_lanes,
  input  logic         first_word,
  input  logic [255:0] first_data,
  input  logic         first_end,
  input  logic [15:0]  first_bytes,
  input  logic         first_error,
  input  logic         second_valid,
  input  logic [31:0]  next_second_lanes,
  input  logic [255:0] second_data,
  input  logic [15:0]  second_bytes,

  // head entry, taken every cycle
  output logic         head_word,
  output logic [255:0] head_data,
  output logic         head_end,
  output logic [15:0]  head_bytes,
  output logic         head_error
);

  logic [2:0]   count;
  logic         slot_word  [DEPTH];
  logic [7:0]   slot_data  [DEPTH][32];
  logic         slot_end   [DEPTH];
  logic [15:0]  slot_bytes [DEPTH];
  logic         slot_error [DEPTH];

  // The head leaves in every cycle that the backlog holds an entry, so the
  // slots always move down by one and no slot needs a hold path.
  logic       drain;
  logic [2:0] next_count;

  assign drain = (count != 3'd0);
  assign next_count = count - 3'(drain) + 3'(first_valid) + 3'(second_valid);

  // pick the slots and bytes each entry writes
  // The byte marks arrive a cycle ahead and are held as one select per byte,
  // and the slot of each entry as one select per slot and group of four
  // bytes, so no select spans a whole slot. Bytes past an entry's length are
  // left to the shift.
  logic [DEPTH-1:0] first_here;
  logic [DEPTH-1:0] second_here;
  logic [7:0]       first_group  [DEPTH];
  logic [7:0]       second_group [DEPTH];
  logic [31:0]      first_lane;
  logic [31:0]      second_lane;

  // decode the next first slot for each number of new entries
  // The slot follows from the count alone for each case, and the late
  // valids only pick the case.
  logic [DEPTH-1:0] slot_case [3];
  logic [DEPTH-1:0] first_next;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      logic [2:0] filled;
      filled = count - 3'(drain) + 3'(n);
      for (int i = 0; i < DEPTH; i++) begin
        slot_case[n][i] = (filled - 3'(filled != 3'd0) == 3'(i));
      end
    end
    if (second_valid) begin
      first_next = slot_case[2];
    end else if (first_valid) begin
      first_next = slot_case[1];
    end else begin
      first_next = slot_case[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst) begin
        first_here[i] <= (i == 0);
        second_here[i] <= (i == 1);
      end else begin
        first_here[i] <= first_next[i];
        second_here[i] <= (i >= 1) && first_next[(i+DEPTH-1)%DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int g = 0; g < 8; g++) begin
        first_group[i][g] <= first_next[i] && next_first_lanes[4*g];
        second_group[i][g] <= (i >= 1) && first_next[(i+DEPTH-1)%DEPTH] && next_second_lanes[4*g];
      end
    end
    first_lane <= next_first_lanes;
    second_lane <= next_second_lanes;
  end

  // write new entries behind the remaining ones
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < 32; j++) begin
        if (first_group[i][j/4] && first_lane[j]) begin
          slot_data[i][j] <= first_data[8*j +: 8];
        end else if ((second_group[i][j/4] && second_lane[j]) || i + 1 == DEPTH) begin
          slot_data[i][j] <= second_data[8*j +: 8];
        end else begin
          slot_data[i][j] <= slot_data[(i+1) % DEPTH][j];
        end
      end
      if (first_here[i]) begin
        slot_word[i] <= first_word;
        slot_end[i] <= first_end;
        slot_bytes[i] <= first_bytes;
        slot_error[i] <= first_error;
      end else if (second_here[i] || i + 1 == DEPTH) begin
        slot_word[i] <= 1'b1;
        slot_end[i] <= 1'b1;
        slot_bytes[i] <= second_bytes;
        slot_error[i] <= 1'b0;
      end else begin
        slot_word[i] <= slot_word[(i+1) % DEPTH];
        slot_end[i] <= slot_end[(i+1) % DEPTH];
        slot_bytes[i] <= slot_bytes[(i+1) % DEPTH];
        slot_error[i] <= slot_error[(i+1) % DEPTH];
      end
    end
  end

  // count entries
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= next_count;
    end
  end

  // Keep-or-drop in the extractor must leave room for every forced entry.
  assert property (@(posedge clk) disable iff (rst) next_count <= 3'(DEPTH));

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      head_data[8*j +: 8] = slot_data[0][j];
    end
  end

  assign head_word = drain & slot_word[0];
  assign head_end = drain & slot_end[0];
  assign head_bytes = slot_bytes[0];
  assign head_error = slot_error[0];

endmodule
