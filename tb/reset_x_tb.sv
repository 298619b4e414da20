// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.8889;
  localparam realtime REG_PERIOD = 5.0;
  localparam int OUTPUTS = 8;

  // ports, idle except the resets, which start unknown
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic [255:0] client_tx_tdata = '0;
  logic [31:0]  client_tx_tkeep = '0;
  logic         client_tx_tlast = 1'b0;
  logic         client_tx_tuser = 1'b0;
  logic         client_tx_tvalid = 1'b0;
  wire          client_tx_tready;
  wire  [255:0] client_rx_tdata;
  wire  [31:0]  client_rx_tkeep;
  wire          client_rx_tlast;
  wire          client_rx_tuser;
  wire          client_rx_tvalid;
  logic         client_rx_tready = 1'b0;
  logic [1:0]   framer_tx_req = '0;
  wire  [255:0] framer_tx_data;
  wire  [1:0]   framer_tx_valid;
  logic [255:0] framer_rx_data = '0;
  logic [1:0]   framer_rx_valid = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [31:0]  reg_rdata;
  wire          reg_ack;
  wire          irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  elgon_gfpm u_dut (.*);

  // Run reg_clk out of phase with core_clk
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.37;
    forever begin
      #(REG_PERIOD / 2) reg_clk = ~reg_clk;
    end
  end

  // Sample the control outputs at every falling core edge once the resets are released
  logic   checking = 1'b0;
  int     samples = 0;
  int     unknown [OUTPUTS];
  real    first_unknown [OUTPUTS];
  logic   now_unknown [OUTPUTS];

  always @(negedge core_clk) begin
    if (checking) begin
      now_unknown[0] = $isunknown(client_tx_tready);
      now_unknown[1] = $isunknown(client_rx_tvalid);
      now_unknown[2] = $isunknown(client_rx_tlast);
      now_unknown[3] = $isunknown(client_rx_tuser);
      now_unknown[4] = $isunknown(framer_tx_valid);
      now_unknown[5] = $isunknown(reg_ack);
      now_unknown[6] = $isunknown(irq);
      now_unknown[7] = $isunknown(scan_out);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (now_unknown[i]) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown[i]++;
        end
      end
      samples++;
    end
  end

  // Print one output and its count of unknown samples
  function automatic int report(input int index, input string name, input string value);
    if (unknown[index] == 0) begin
      $display("reset_x_tb: %-16s = %-16s known in all %0d samples", name, value, samples);
      return 0;
    end
    $display("FAIL reset_x_tb: %-16s = %-16s unknown in %0d of %0d samples, first at %0.3f ns",
             name, value, unknown[index], samples, first_unknown[index]);
    return 1;
  endfunction

  initial begin
    real reset_ns;
    int cycles;
    int failed;

    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 40.0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
    end

    // Assert both resets for their minimum length, from unknown state
    #1.0;
    if (reset_ns > 0.0) begin
      $display("reset_x_tb: both resets low for %0.1f ns from %0.3f ns", reset_ns, $realtime);
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #(reset_ns);
    end else begin
      $display("reset_x_tb: resets not asserted");
    end
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    $display("reset_x_tb: resets released at %0.3f ns, idle for %0d core cycles", $realtime, cycles);

    // Run idle and report every control output
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;
    failed = 0;
    failed += report(0, "client_tx_tready", $sformatf("%b", client_tx_tready));
    failed += report(1, "client_rx_tvalid", $sformatf("%b", client_rx_tvalid));
    failed += report(2, "client_rx_tlast", $sformatf("%b", client_rx_tlast));
    failed += report(3, "client_rx_tuser", $sformatf("%b", client_rx_tuser));
    failed += report(4, "framer_tx_valid", $sformatf("%b", framer_tx_valid));
    failed += report(5, "reg_ack", $sformatf("%b", reg_ack));
    failed += report(6, "irq", $sformatf("%b", irq));
    failed += report(7, "scan_out", $sformatf("%b", scan_out));
    if (failed == 0) begin
      $display("PASS reset_x_tb: every control output known after reset");
    end else begin
      $display("FAIL reset_x_tb: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end
    $finish;
  end

endmodule
