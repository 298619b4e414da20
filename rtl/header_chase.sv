// Header chase over part of a beat

module header_chase #(
  parameter int FIRST = 0,
  parameter int LAST = 7
) (
  input  logic [31:0]      exact,
  input  logic [31:0]      correctable,
  input  logic [31:0]      next_in_beat,
  input  logic [31:0][4:0] next_offset,
  input  logic [7:0]       block_in,
  input  logic [3:0]       slot_in,
  input  logic [2:0]       mode_in,
  output logic [7:0]       block_out,
  output logic [3:0]       slot_out,
  output logic [2:0]       mode_out,
  output logic [31:0]      node,
  output logic [31:0]      accepted,
  output logic [31:0]      found,
  output logic [31:0]      corrected,
  output logic [31:0]      failed,
  output logic [31:0]      lost
);

  // The chase position travels one-hot as a block of four offsets, a slot within the
  // block and a mode (hunt, presync, sync). No block is set while the next expected
  // header lies in a later beat.

  // Headers are at least four bytes apart, so a block holds at most one expected header
  // and at most one header found by the hunt after it. Each block's way out is worked out
  // for every way in, and the chase only selects among them.
  logic [7:0][2:0][3:0][7:0] leave_block;
  logic [7:0][2:0][3:0][3:0] leave_slot;
  logic [7:0][2:0][3:0][2:0] leave_mode;
  logic [7:0][2:0][3:0][3:0] leave_found;
  logic [31:0][7:0]          after_block;
  logic [31:0][3:0]          after_slot;
  logic [3:0]                which;
  logic                      pass;
  logic                      clear;
  logic                      searching;

  // Decode where the header after each offset starts
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      for (int i = 0; i < 8; i++) begin
        after_block[c][i] = next_in_beat[c] && next_offset[c][4:2] == 3'(i) && i > c / 4;
      end
      for (int i = 0; i < 4; i++) begin
        after_slot[c][i] = next_offset[c][1:0] == 2'(i);
      end
    end
  end

  // Work out the way out of each block
  // The header whose successor is taken is found first, one-hot, and the way out is then
  // an and-or of the decoded successors.
  always_comb begin
    leave_block = '0;
    leave_slot = '0;
    leave_mode = '0;
    leave_found = '0;
    for (int j = FIRST; j <= LAST; j++) begin
      for (int m = 0; m < 3; m++) begin
        for (int k = 0; k < 4; k++) begin
          pass = m != 0 && ((m == 2) ? correctable[4 * j + k] : exact[4 * j + k]);
          which = '0;
          clear = 1'b1;
          for (int i = 0; i < 4; i++) begin
            searching = (m == 0) ? i >= k : i > k;
            which[i] = searching && clear && exact[4 * j + i] && !pass;
            clear = clear && !(searching && exact[4 * j + i]);
          end
          if (pass) begin
            which = 4'(1) << k;
          end
          for (int i = 0; i < 4; i++) begin
            leave_block[j][m][k] = leave_block[j][m][k] | (after_block[4 * j + i] & {8{which[i]}});
            leave_slot[j][m][k] = leave_slot[j][m][k] | (after_slot[4 * j + i] & {4{which[i]}});
          end
          if (!pass && clear) begin
            if (j < 7) begin
              leave_block[j][m][k][j + 1] = 1'b1;
            end
            leave_slot[j][m][k][0] = 1'b1;
          end
          leave_mode[j][m][k] = {pass, !pass && !clear, !pass && clear};
          leave_found[j][m][k] = pass ? 4'd0 : which;
        end
      end
    end
  end

  // Chase through the blocks in line order
  logic [7:0]       block_hot;
  logic [3:0]       slot_hot;
  logic [2:0]       mode_hot;
  logic [7:0]       next_block;
  logic [3:0]       next_slot;
  logic [2:0]       next_mode;
  logic [2:0][3:0]  select;

  always_comb begin
    block_hot = block_in;
    slot_hot = slot_in;
    mode_hot = mode_in;
    node = '0;
    accepted = '0;
    found = '0;
    corrected = '0;
    failed = '0;
    lost = '0;
    for (int j = FIRST; j <= LAST; j++) begin
      for (int m = 0; m < 3; m++) begin
        for (int k = 0; k < 4; k++) begin
          select[m][k] = block_hot[j] & mode_hot[m] & slot_hot[k];
        end
      end

      // Record the headers of the block
      for (int k = 0; k < 4; k++) begin
        node[4 * j + k] = select[1][k] | select[2][k];
        accepted[4 * j + k] = (select[1][k] & exact[4 * j + k]) | (select[2][k] & correctable[4 * j + k]);
        failed[4 * j + k] = (select[1][k] & ~exact[4 * j + k]) | (select[2][k] & ~correctable[4 * j + k]);
        corrected[4 * j + k] = select[2][k] & correctable[4 * j + k] & ~exact[4 * j + k];
        lost[4 * j + k] = select[2][k] & ~correctable[4 * j + k];
      end
      for (int i = 0; i < 4; i++) begin
        for (int m = 0; m < 3; m++) begin
          for (int k = 0; k < 4; k++) begin
            found[4 * j + i] = found[4 * j + i] | (select[m][k] & leave_found[j][m][k][i]);
          end
        end
      end

      // Move to the next expected header
      next_block = block_hot & ~(8'd1 << j);
      next_slot = slot_hot & {4{~block_hot[j]}};
      next_mode = mode_hot & {3{~block_hot[j]}};
      for (int m = 0; m < 3; m++) begin
        for (int k = 0; k < 4; k++) begin
          next_block = next_block | (leave_block[j][m][k] & {8{select[m][k]}});
          next_slot = next_slot | (leave_slot[j][m][k] & {4{select[m][k]}});
          next_mode = next_mode | (leave_mode[j][m][k] & {3{select[m][k]}});
        end
      end
      block_hot = next_block;
      slot_hot = next_slot;
      mode_hot = next_mode;
    end
  end

  assign block_out = block_hot;
  assign slot_out = slot_hot;
  assign mode_out = mode_hot;

endmodule
