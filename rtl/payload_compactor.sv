// Payload byte compactor

module payload_compactor (
  input  logic         clk,
  input  logic [255:0] data_in,
  input  logic [31:0]  keep_in,
  input  logic [31:0]  start_in,
  input  logic [31:0]  deliver_in,
  output logic [31:0]  lane_keep,
  output logic [255:0] data_out,
  output logic [31:0]  valid_out,
  output logic [31:0]  start_out,
  output logic [31:0]  deliver_out,
  output logic [5:0]   count
);

  // count dropped bytes in groups of four
  logic [2:0] group_gaps [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_gaps[g] = 3'(!keep_in[4*g]) + 3'(!keep_in[4*g+1]) + 3'(!keep_in[4*g+2]) + 3'(!keep_in[4*g+3]);
    end
  end

  // close the gaps inside each group
  logic [1:0] inner_gaps    [32];
  logic [7:0] inner_data    [3][32];
  logic       inner_valid   [3][32];
  logic       inner_start   [3][32];
  logic       inner_deliver [3][32];
  logic [1:0] inner_shift   [3][32];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      inner_gaps[4*g] = 2'd0;
      inner_gaps[4*g+1] = 2'(!keep_in[4*g]);
      inner_gaps[4*g+2] = 2'(!keep_in[4*g]) + 2'(!keep_in[4*g+1]);
      inner_gaps[4*g+3] = 2'(!keep_in[4*g]) + 2'(!keep_in[4*g+1]) + 2'(!keep_in[4*g+2]);
    end
    for (int i = 0; i < 32; i++) begin
      inner_data[0][i] = data_in[8*i +: 8];
      inner_valid[0][i] = keep_in[i];
      inner_start[0][i] = start_in[i];
      inner_deliver[0][i] = deliver_in[i];
      inner_shift[0][i] = inner_gaps[i];
    end
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 32; i++) begin
        logic arrive;
        logic stay;
        arrive = 1'b0;
        if (i % 4 + (1 << s) < 4) begin
          arrive = inner_valid[s][i + (1 << s)] & inner_shift[s][i + (1 << s)][s];
        end
        stay = inner_valid[s][i] & !inner_shift[s][i][s];
        if (arrive) begin
          inner_data[s+1][i] = inner_data[s][i + (1 << s)];
          inner_start[s+1][i] = inner_start[s][i + (1 << s)];
          inner_deliver[s+1][i] = inner_deliver[s][i + (1 << s)];
          inner_shift[s+1][i] = inner_shift[s][i + (1 << s)];
        end else begin
          inner_data[s+1][i] = inner_data[s][i];
          inner_start[s+1][i] = inner_start[s][i];
          inner_deliver[s+1][i] = inner_deliver[s][i];
          inner_shift[s+1][i] = inner_shift[s][i];
        end
        inner_valid[s+1][i] = arrive | stay;
      end
    end
  end

  // sum the gaps ahead of each group, modulo four
  logic [1:0] low_level0 [8];
  logic [1:0] low_level1 [8];
  logic [1:0] low_level2 [8];
  logic [1:0] low_level3 [8];
  logic [1:0] low_before [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      low_level0[g] = group_gaps[g][1:0];
    end
    for (int g = 0; g < 8; g++) begin
      low_level1[g] = (g >= 1) ? low_level0[g] + low_level0[g-1] : low_level0[g];
    end
    for (int g = 0; g < 8; g++) begin
      low_level2[g] = (g >= 2) ? low_level1[g] + low_level1[g-2] : low_level1[g];
    end
    for (int g = 0; g < 8; g++) begin
      low_level3[g] = (g >= 4) ? low_level2[g] + low_level2[g-4] : low_level2[g];
    end
    low_before[0] = 2'd0;
    for (int g = 1; g < 8; g++) begin
      low_before[g] = low_level3[g-1];
    end
  end

  // pair the gap counts for the high shift bits
  logic [3:0] pair_gaps [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_gaps[p] = 4'(group_gaps[2*p]) + 4'(group_gaps[2*p+1]);
    end
  end

  // hold the packed groups with the first step's selects
  // Each lane holds whether it takes its neighbour's byte in the first step
  // and the next shift bit of its own byte, so no select of the next cycle
  // waits for the prefix sum.
  logic [255:0] held_data;
  logic [31:0]  held_start;
  logic [31:0]  held_deliver;
  logic [31:0]  held_take;
  logic [31:0]  held_stay;
  logic [31:0]  held_bit;
  logic [2:0]   held_gaps [4];
  logic [3:0]   held_pairs [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      held_data[8*i +: 8] <= inner_data[2][i];
      held_start[i] <= inner_start[2][i];
      held_deliver[i] <= inner_deliver[2][i];
      held_stay[i] <= inner_valid[2][i] & !low_before[i/4][0];
      held_bit[i] <= inner_valid[2][i] & low_before[i/4][1];
      if (i < 31) begin
        held_take[i] <= inner_valid[2][i+1] & low_before[(i+1)/4][0];
      end else begin
        held_take[i] <= 1'b0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      held_gaps[p] <= group_gaps[2*p];
      held_pairs[p] <= pair_gaps[p];
    end
  end

  // finish the high bits of the gaps ahead of each group
  logic [5:0] gaps_before [9];

  always_comb begin
    gaps_before[0] = 6'd0;
    for (int p = 0; p < 4; p++) begin
      gaps_before[2*p+1] = gaps_before[2*p] + 6'(held_gaps[p]);
      gaps_before[2*p+2] = gaps_before[2*p] + 6'(held_pairs[p]);
    end
  end

  // route by the two low shift bits
  // Kept bytes never meet on the way because their shifts grow by at most
  // one per empty byte between them.
  logic [7:0] first_data    [32];
  logic       first_valid   [32];
  logic       first_start   [32];
  logic       first_deliver [32];
  logic       first_bit     [32];
  logic [2:0] first_high    [32];
  logic [7:0] second_data    [32];
  logic       second_valid   [32];
  logic       second_start   [32];
  logic       second_deliver [32];
  logic [2:0] second_high    [32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [2:0] own_high;
      logic [2:0] next_high;
      own_high = gaps_before[i/4][4:2];
      next_high = gaps_before[(i+1)/4][4:2];
      first_valid[i] = held_take[i] | held_stay[i];
      if (held_take[i]) begin
        first_data[i] = held_data[8*((i+1)%32) +: 8];
        first_start[i] = held_start[(i+1)%32];
        first_deliver[i] = held_deliver[(i+1)%32];
        first_bit[i] = held_bit[(i+1)%32];
        first_high[i] = next_high;
      end else begin
        first_data[i] = held_data[8*i +: 8];
        first_start[i] = held_start[i];
        first_deliver[i] = held_deliver[i];
        first_bit[i] = held_bit[i];
        first_high[i] = own_high;
      end
    end
    for (int i = 0; i < 32; i++) begin
      logic arrive;
      logic stay;
      arrive = 1'b0;
      if (i + 2 < 32) begin
        arrive = first_valid[i+2] & first_bit[i+2];
      end
      stay = first_valid[i] & !first_bit[i];
      if (arrive) begin
        second_data[i] = first_data[(i+2)%32];
        second_start[i] = first_start[(i+2)%32];
        second_deliver[i] = first_deliver[(i+2)%32];
        second_high[i] = first_high[(i+2)%32];
      end else begin
        second_data[i] = first_data[i];
        second_start[i] = first_start[i];
        second_deliver[i] = first_deliver[i];
        second_high[i] = first_high[i];
      end
      second_valid[i] = arrive | stay;
    end
  end

  // hold each lane with the third step's selects and its last two shift bits
  logic [255:0] routed_data;
  logic [31:0]  routed_start;
  logic [31:0]  routed_deliver;
  logic [31:0]  routed_take;
  logic [31:0]  routed_stay;
  logic [1:0]   routed_shift [32];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      routed_data[8*i +: 8] <= second_data[i];
      lane_keep[i] <= second_valid[i];
      routed_start[i] <= second_start[i];
      routed_deliver[i] <= second_deliver[i];
      routed_stay[i] <= second_valid[i] & !second_high[i][0];
      routed_shift[i] <= second_high[i][2:1];
      if (i + 4 < 32) begin
        routed_take[i] <= second_valid[(i+4)%32] & second_high[(i+4)%32][0];
      end else begin
        routed_take[i] <= 1'b0;
      end
    end
    count <= 6'd32 - gaps_before[8];
  end

  // route by the three high shift bits
  logic [7:0] high_data    [4][32];
  logic       high_valid   [1:3][32];
  logic       high_start   [4][32];
  logic       high_deliver [4][32];
  logic [1:0] high_shift   [4][32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      high_data[0][i] = routed_data[8*i +: 8];
      high_start[0][i] = routed_start[i];
      high_deliver[0][i] = routed_deliver[i];
      high_shift[0][i] = routed_shift[i];
    end
    for (int i = 0; i < 32; i++) begin
      high_valid[1][i] = routed_take[i] | routed_stay[i];
      if (routed_take[i]) begin
        high_data[1][i] = high_data[0][(i+4)%32];
        high_start[1][i] = high_start[0][(i+4)%32];
        high_deliver[1][i] = high_deliver[0][(i+4)%32];
        high_shift[1][i] = high_shift[0][(i+4)%32];
      end else begin
        high_data[1][i] = high_data[0][i];
        high_start[1][i] = high_start[0][i];
        high_deliver[1][i] = high_deliver[0][i];
        high_shift[1][i] = high_shift[0][i];
      end
    end
    for (int s = 1; s < 3; s++) begin
      for (int i = 0; i < 32; i++) begin
        logic arrive;
        logic stay;
        arrive = 1'b0;
        if (i + (4 << s) < 32) begin
          arrive = high_valid[s][i + (4 << s)] & high_shift[s][i + (4 << s)][s-1];
        end
        stay = high_valid[s][i] & !high_shift[s][i][s-1];
        if (arrive) begin
          high_data[s+1][i] = high_data[s][i + (4 << s)];
          high_start[s+1][i] = high_start[s][i + (4 << s)];
          high_deliver[s+1][i] = high_deliver[s][i + (4 << s)];
          high_shift[s+1][i] = high_shift[s][i + (4 << s)];
        end else begin
          high_data[s+1][i] = high_data[s][i];
          high_start[s+1][i] = high_start[s][i];
          high_deliver[s+1][i] = high_deliver[s][i];
          high_shift[s+1][i] = high_shift[s][i];
        end
        high_valid[s+1][i] = arrive | stay;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_out[8*i +: 8] = high_data[3][i];
      valid_out[i] = high_valid[3][i];
      start_out[i] = high_start[3][i] & high_valid[3][i];
      deliver_out[i] = high_deliver[3][i];
    end
  end

endmodule
