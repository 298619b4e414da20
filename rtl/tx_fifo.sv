// TX packet FIFO

module tx_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic         wr_last,
  input  logic [15:0]  wr_frame_bytes,
  input  logic         wr_error,
  input  logic         wr_abort,
  output logic         word_return,
  output logic         entry_return,
  output logic         q_valid,
  output logic [15:0]  q_bytes,
  output logic         q_error,
  input  logic         q_pop,
  input  logic         rd_req,
  output logic         rd_valid,
  output logic [255:0] rd_data
);

  import gfpm_pkg::*;

  // Pipeline the write bus
  logic         bus_valid [BUS_STAGES];
  logic         bus_abort [BUS_STAGES];
  logic [255:0] bus_data  [BUS_STAGES];
  logic         bus_last  [BUS_STAGES];
  logic [15:0]  bus_bytes [BUS_STAGES];
  logic         bus_error [BUS_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < BUS_STAGES; i++) begin
        bus_valid[i] <= 1'b0;
        bus_abort[i] <= 1'b0;
      end
    end else begin
      bus_valid[0] <= wr_valid;
      bus_abort[0] <= wr_abort;
      for (int i = 1; i < BUS_STAGES; i++) begin
        bus_valid[i] <= bus_valid[i-1];
        bus_abort[i] <= bus_abort[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_data[0] <= wr_data;
    bus_last[0] <= wr_last;
    bus_bytes[0] <= wr_frame_bytes;
    bus_error[0] <= wr_error;
    for (int i = 1; i < BUS_STAGES; i++) begin
      bus_data[i] <= bus_data[i-1];
      bus_last[i] <= bus_last[i-1];
      bus_bytes[i] <= bus_bytes[i-1];
      bus_error[i] <= bus_error[i-1];
    end
  end

  logic         word_valid;
  logic         word_abort;
  logic         word_last;

  assign word_valid = bus_valid[BUS_STAGES-1];
  assign word_abort = bus_abort[BUS_STAGES-1];
  assign word_last = bus_last[BUS_STAGES-1];

  // Advance the write pointer, rewind on abort
  logic [8:0] write_ptr;
  logic [8:0] frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      frame_start <= '0;
    end else if (word_abort) begin
      write_ptr <= frame_start;
    end else if (word_valid) begin
      write_ptr <= write_ptr + 1'b1;
      if (word_last) begin
        frame_start <= write_ptr + 1'b1;
      end
    end
  end

  // Push the entry one cycle after the last word arrives. The word is then
  // in the macro, whether it was written at once or from the holding register.
  logic        push_valid;
  logic [15:0] push_bytes;
  logic        push_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= word_valid & word_last;
    end
  end

  always_ff @(posedge clk) begin
    push_bytes <= bus_bytes[BUS_STAGES-1];
    push_error <= bus_error[BUS_STAGES-1];
  end

  logic pop;

  assign pop = q_pop & q_valid;

  frame_queue #(
    .DEPTH       (TX_QUEUE_DEPTH),
    .BYTES_WIDTH (16)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push_valid),
    .push_bytes (push_bytes),
    .push_error (push_error),
    .pop        (pop),
    .head_valid (q_valid),
    // The TX reader does not register its decisions ahead
    // verilator lint_off PINCONNECTEMPTY
    .head_valid_next (),
    // verilator lint_on PINCONNECTEMPTY
    .head_bytes (q_bytes),
    .head_error (q_error)
  );

  // Register the read request
  logic       read_en;
  logic [8:0] read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en <= 1'b0;
      read_ptr <= '0;
    end else begin
      read_en <= rd_req;
      if (read_en) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  fifo_banks u_banks (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_valid (word_valid),
    .wr_addr  (write_ptr),
    .wr_data  (bus_data[BUS_STAGES-1]),
    .wr_drop  (word_abort),
    .rd_en    (read_en),
    .rd_en_column ({FIFO_COLUMNS{read_en}}),
    .rd_addr  (read_ptr),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  // Pipeline the credit returns
  logic word_stage  [BUS_STAGES];
  logic entry_stage [BUS_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < BUS_STAGES; i++) begin
        word_stage[i] <= 1'b0;
        entry_stage[i] <= 1'b0;
      end
    end else begin
      word_stage[0] <= read_en;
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
