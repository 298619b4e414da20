// Top stand-in with an unreset client_rx_tuser

module elgon_gfpm (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic [255:0] client_tx_tdata,
  input  logic [31:0]  client_tx_tkeep,
  input  logic         client_tx_tlast,
  input  logic         client_tx_tuser,
  input  logic         client_tx_tvalid,
  output logic         client_tx_tready,
  output logic [255:0] client_rx_tdata,
  output logic [31:0]  client_rx_tkeep,
  output logic         client_rx_tlast,
  output logic         client_rx_tuser,
  output logic         client_rx_tvalid,
  input  logic         client_rx_tready,
  input  logic [1:0]   framer_tx_req,
  output logic [255:0] framer_tx_data,
  output logic [1:0]   framer_tx_valid,
  input  logic [255:0] framer_rx_data,
  input  logic [1:0]   framer_rx_valid,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  output logic         irq,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [1:0] core_reset_q;
  logic [1:0] reg_reset_q;
  logic       error_q;

  // Synchronize the resets
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_q <= 2'b11;
    end else begin
      core_reset_q <= {core_reset_q[0], 1'b0};
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_reset_q <= 2'b11;
    end else begin
      reg_reset_q <= {reg_reset_q[0], 1'b0};
    end
  end

  // Core outputs, all reset but the error flag
  always_ff @(posedge core_clk) begin
    if (core_reset_q[1]) begin
      client_tx_tready <= 1'b0;
      client_rx_tvalid <= 1'b0;
      client_rx_tlast <= 1'b0;
      framer_tx_valid <= 2'b00;
    end else begin
      client_tx_tready <= 1'b1;
      client_rx_tvalid <= 1'b0;
      client_rx_tlast <= 1'b0;
      framer_tx_valid <= framer_tx_req & {framer_tx_req[0], 1'b1};
    end
    error_q <= error_q | client_tx_tuser;
  end

  assign client_rx_tuser = error_q;

  // Register outputs
  always_ff @(posedge reg_clk) begin
    if (reg_reset_q[1]) begin
      reg_ack <= 1'b0;
      irq <= 1'b0;
    end else begin
      reg_ack <= reg_req & ~reg_ack;
      irq <= 1'b0;
    end
  end

  assign client_rx_tdata = '0;
  assign client_rx_tkeep = '0;
  assign framer_tx_data = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
