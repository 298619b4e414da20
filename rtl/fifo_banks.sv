// FIFO macro banks

module fifo_banks
  import gfpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [8:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         wr_drop,
  input  logic         rd_en,
  input  logic [FIFO_COLUMNS-1:0] rd_en_column,
  input  logic [8:0]   rd_addr,
  output logic         rd_valid,
  output logic [255:0] rd_data
);

  // banks of the read and the new word
  logic [1:0] bank_read;
  logic [1:0] new_bank;

  assign bank_read[0] = rd_en & !rd_addr[0];
  assign bank_read[1] = rd_en & rd_addr[0];
  assign new_bank[0] = wr_valid & !wr_addr[0];
  assign new_bank[1] = wr_valid & wr_addr[0];

  // holding register state, one valid flag per bank
  logic [1:0] hold_bank;
  logic [7:0] hold_addr;
  logic       hold_load;

  // Schedule writes around the read
  logic [1:0] hold_write;

  assign hold_write = hold_bank & ~bank_read & ~{2{wr_drop}};
  assign hold_load = |(new_bank & bank_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_bank <= 2'b00;
    end else if (hold_load) begin
      hold_bank <= new_bank;
    end else begin
      hold_bank <= hold_bank & ~hold_write & ~{2{wr_drop}};
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_addr <= wr_addr[8:1];
    end
  end

  // Reads of one bank never come in consecutive cycles, so the held word is
  // written in the next cycle and a new word never finds the register full.
  assert property (@(posedge clk) disable iff (rst) (hold_bank & ~hold_write & ~{2{wr_drop}}) == 2'b00);

  // write address of each bank
  logic [7:0] bank_waddr [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_waddr[b] = hold_bank[b] ? hold_addr : wr_addr[8:1];
  end

  // Each column drives its own macros' enables and addresses from its own
  // copy of the read enable, rd_en_column, which equals rd_en in every cycle.
  // The read enable arrives late, and one copy per column keeps its last gates
  // and wires beside the column's macros. The shared state above follows
  // rd_en.
  assert property (@(posedge clk) disable iff (rst) rd_en_column == {FIFO_COLUMNS{rd_en}});

  // read cycle flags
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_pending <= rd_en;
      rd_valid <= read_pending;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // Each half column gates its own part of the holding register and keeps a
  // copy of the held word's bank, and each column keeps a copy of the read
  // parity, so that the wide data selects stay local. Reads advance one word
  // at a time, so the read parity is the bank of the next read.
  logic hold_valid;

  assign hold_valid = |hold_bank;

  // macro columns, an even and an odd macro each
  for (genvar m = 0; m < FIFO_COLUMNS; m++) begin : g_column
    logic [1:0]  column_read;
    logic        column_hold_load;
    logic [1:0]  column_we;
    logic [1:0]  column_ce;
    logic [7:0]  column_addr [2];
    logic [63:0] even_wdata;
    logic [63:0] odd_wdata;
    logic [63:0] even_rdata;
    logic [63:0] odd_rdata;
    logic        read_parity;
    logic [63:0] read_data;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        hold_clk;
      logic [31:0] hold_data;
      logic        hold_odd;

      clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (column_hold_load),
        .test_enable (scan_en),
        .gclk        (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold_data <= wr_data[m*64 + h*32 +: 32];
        hold_odd <= wr_addr[0];
      end

      assign even_wdata[h*32 +: 32] = (hold_valid && !hold_odd) ? hold_data : wr_data[m*64 + h*32 +: 32];
      assign odd_wdata[h*32 +: 32] = (hold_valid && hold_odd) ? hold_data : wr_data[m*64 + h*32 +: 32];
    end

    // the macro controls: each bank is read, or writes the held word or else
    // the new word, as bank_read and hold_write above, by this column's read
    // enable
    assign column_read[0] = rd_en_column[m] & !rd_addr[0];
    assign column_read[1] = rd_en_column[m] & rd_addr[0];
    assign column_we = (hold_bank & ~column_read & ~{2{wr_drop}}) | (new_bank & ~column_read);
    assign column_ce = column_read | column_we;
    assign column_hold_load = |(new_bank & column_read);

    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign column_addr[b] = column_read[b] ? rd_addr[8:1] : bank_waddr[b];
    end

    sram_256x64 u_even (
      .clk   (clk),
      .ce    (column_ce[0]),
      .we    (column_we[0]),
      .addr  (column_addr[0]),
      .wdata (even_wdata),
      .rdata (even_rdata)
    );

    sram_256x64 u_odd (
      .clk   (clk),
      .ce    (column_ce[1]),
      .we    (column_we[1]),
      .addr  (column_addr[1]),
      .wdata (odd_wdata),
      .rdata (odd_rdata)
    );

    // Register the macro output after read cycles only
    always_ff @(posedge clk) begin
      if (rst) begin
        read_parity <= 1'b0;
      end else begin
        read_parity <= read_parity ^ rd_en_column[m];
      end
    end

    always_ff @(posedge read_clk) begin
      read_data <= read_parity ? even_rdata : odd_rdata;
    end

    assign rd_data[m*64 +: 64] = read_data;
  end

endmodule
