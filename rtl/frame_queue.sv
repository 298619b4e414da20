// Frame queue

module frame_queue #(
  parameter int DEPTH = 64,
  parameter int BYTES_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [BYTES_WIDTH-1:0] push_bytes,
  input  logic                   push_error,
  input  logic                   pop,
  output logic                   head_valid,
  output logic                   head_valid_next,
  output logic [BYTES_WIDTH-1:0] head_bytes,
  output logic                   head_error
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  // Shift each push in at entry 0. One clock gate then serves the whole
  // store, and no entry needs a write enable of its own.
  logic [BYTES_WIDTH:0] entries [DEPTH];
  logic                 shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    entries[0] <= {push_error, push_bytes};
    for (int i = 1; i < DEPTH; i++) begin
      entries[i] <= entries[i-1];
    end
  end

  // Count entries, head included
  logic                 take;
  logic [INDEX_WIDTH:0] count;

  assign take = pop & head_valid;

  // The head's next state is an output too, so that a reader can register
  // decisions that depend on it one cycle ahead. It is low in reset.
  assign head_valid_next = !rst && ((count != '0 && !(take && count == 1)) || push);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + push - take;
    end
  end

  always_ff @(posedge clk) begin
    head_valid <= head_valid_next;
  end

  // The head register copies the oldest entry, which stays in the store until
  // the pop. The entry behind it sits at count - 2. Its position is kept both
  // as a number and as two registered one-hot halves, which select it by an
  // AND-OR without a wide decoder in the path. The low half would reach every
  // group of entries, so each quarter of the store keeps its own low half,
  // which is zero unless the position lies in that quarter.
  localparam int LOW_WIDTH = INDEX_WIDTH / 2;
  localparam int HIGH_WIDTH = INDEX_WIDTH - LOW_WIDTH;
  localparam int QUARTER_SHIFT = INDEX_WIDTH - 2;

  logic [INDEX_WIDTH-1:0]       next_index;
  logic [INDEX_WIDTH-1:0]       index_kept;
  logic [INDEX_WIDTH-1:0]       index_taken;
  logic [INDEX_WIDTH-1:0]       next_index_new;
  logic [(1 << LOW_WIDTH)-1:0]  next_low [4];
  logic [(1 << HIGH_WIDTH)-1:0] next_high;

  // Add the push ahead of the pop, which arrives late
  assign index_kept = push ? next_index + 1'b1 : next_index;
  assign index_taken = push ? next_index : next_index - 1'b1;
  assign next_index_new = take ? index_taken : index_kept;

  // Only the index takes the reset, which keeps the reset net off the decoder.
  // Push and pop are low from the second cycle of reset on, so the halves
  // settle a cycle after the index.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= INDEX_WIDTH'(DEPTH - 2);
    end else begin
      next_index <= next_index_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (next_index_new[INDEX_WIDTH-1:QUARTER_SHIFT] == 2'(q)) begin
        next_low[q] <= (1 << LOW_WIDTH)'(1) << next_index_new[LOW_WIDTH-1:0];
      end else begin
        next_low[q] <= '0;
      end
    end
    next_high <= (1 << HIGH_WIDTH)'(1) << next_index_new[INDEX_WIDTH-1:LOW_WIDTH];
  end

  // Select the entry behind the head
  logic [BYTES_WIDTH:0] next_entry;

  always_comb begin
    next_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (next_high[i >> LOW_WIDTH] && next_low[i >> QUARTER_SHIFT][i % (1 << LOW_WIDTH)]) begin
        next_entry = next_entry | entries[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && count > 1) begin
      {head_error, head_bytes} <= next_entry;
    end else if (push && (count == 0 || (take && count == 1))) begin
      {head_error, head_bytes} <= {push_error, push_bytes};
    end
  end

  // Check the pushing side's credits
  assert property (@(posedge clk) disable iff (rst) !(push && count == (INDEX_WIDTH + 1)'(DEPTH) && !take));

endmodule
