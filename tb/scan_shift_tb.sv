// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime SHIFT_PERIOD = 10.0;

  // ports
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  elgon_gfpm u_dut (.*);

  // Run both clocks in phase at the shift rate
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;

  // chain list and results
  int length [CHAINS];
  int inversions [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [31:0] pattern_state = 32'h1234_5678;

  // Step the pattern generator, a 32-bit xorshift
  function automatic logic [CHAINS-1:0] next_pattern();
    pattern_state ^= pattern_state << 13;
    pattern_state ^= pattern_state >> 17;
    pattern_state ^= pattern_state << 5;
    return pattern_state[CHAINS-1:0];
  endfunction

  initial begin
    string chain_file;
    int file;
    int index;
    int flops;
    int stages;
    int longest;
    int cycles;
    int failed;
    logic expected;

    // Read the chain list
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL scan_shift_tb: no chain list, give +chains=FILE");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("FAIL scan_shift_tb: cannot open %s", chain_file);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d", index, flops, stages) == 3) begin
      length[index] = flops;
      inversions[index] = stages;
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);

    // Shift a pattern twice as long as the longest chain
    cycles = 2 * longest + 64;
    $display("scan_shift_tb: shifting %0d cycles with scan_en high and both resets inactive", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = next_pattern();
      sent.push_back(scan_in);
      @(posedge core_clk);
      #1;

      // Compare each output with its input one chain length earlier
      for (int i = 0; i < CHAINS; i++) begin
        index = cycle - length[i] + 1;
        if (length[i] > 0 && index >= 0) begin
          expected = sent[index][i] ^ inversions[i][0];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] == 0) begin
              $display("FAIL chain %0d: scan_out is %b after shift %0d, expected %b from scan_in at shift %0d",
                       i, scan_out[i], cycle, expected, index);
            end
            mismatches[i]++;
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift_tb: %0d of %0d shifts done", cycle + 1, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift_tb: chain %0d, %0d flops, %0d inverting stages, %0d bits compared, %0d mismatches",
               i, length[i], inversions[i], compared[i], mismatches[i]);
      if (length[i] == 0 || mismatches[i] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS scan_shift_tb: all %0d chains shift", CHAINS);
    end else begin
      $display("FAIL scan_shift_tb: %0d of %0d chains do not shift", failed, CHAINS);
    end
    $finish;
  end

endmodule
