// Elgon-GFPM testbench

`timescale 1ns/1ps

module elgon_gfpm_tb;

  import bench_pkg::*;

  // ports
  logic         core_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic [255:0] client_tx_tdata = '0;
  logic [31:0]  client_tx_tkeep = '0;
  logic         client_tx_tlast = '0;
  logic         client_tx_tuser = '0;
  logic         client_tx_tvalid = '0;
  logic         client_tx_tready;
  logic [255:0] client_rx_tdata;
  logic [31:0]  client_rx_tkeep;
  logic         client_rx_tlast;
  logic         client_rx_tuser;
  logic         client_rx_tvalid;
  logic         client_rx_tready = '0;
  logic [1:0]   framer_tx_req = '0;
  logic [255:0] framer_tx_data;
  logic [1:0]   framer_tx_valid;
  logic [255:0] framer_rx_data = '0;
  logic [1:0]   framer_rx_valid = '0;
  logic         reg_req = '0;
  logic         reg_write = '0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  elgon_gfpm dut (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .client_tx_tdata  (client_tx_tdata),
    .client_tx_tkeep  (client_tx_tkeep),
    .client_tx_tlast  (client_tx_tlast),
    .client_tx_tuser  (client_tx_tuser),
    .client_tx_tvalid (client_tx_tvalid),
    .client_tx_tready (client_tx_tready),
    .client_rx_tdata  (client_rx_tdata),
    .client_rx_tkeep  (client_rx_tkeep),
    .client_rx_tlast  (client_rx_tlast),
    .client_rx_tuser  (client_rx_tuser),
    .client_rx_tvalid (client_rx_tvalid),
    .client_rx_tready (client_rx_tready),
    .framer_tx_req    (framer_tx_req),
    .framer_tx_data   (framer_tx_data),
    .framer_tx_valid  (framer_tx_valid),
    .framer_rx_data   (framer_rx_data),
    .framer_rx_valid  (framer_rx_valid),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .irq              (irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run control

  string  test_name;
  int     errors;
  int     max_errors = 20;
  longint cycle = 0;
  real    period_ns;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Clocks

  initial begin : core_clock
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    core_clk = 1'b0;
    forever begin
      #((period_ps - high_ps) * 1ps);
      core_clk = 1'b1;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // Start reg_clk out of phase with the core clock
  initial begin : reg_clock
    reg_clk = 1'b0;
    #1.37ns;
    forever begin
      #2.5ns;
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Report progress now and then
  int progress_cycles = 0;

  always @(posedge core_clk) begin : progress
    if (progress_cycles > 0 && cycle % progress_cycles == 0 && cycle > 0) begin
      note($sformatf("TX %0d frames on the line, %0d waiting, %0d jobs, line byte %0d; RX %0d delivered, %0d expected",
                     tx_frames_checked, tx_expect_len.size(), tx_job_bytes.size(), tx_line_pos, rx_delivered,
                     rx_expect_len.size()));
    end
  end

  // Reset tracking and port rules in reset

  int core_low_edges = 0;
  int core_high_edges = 0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit core_was_reset = 1'b0;
  bit reg_was_reset = 1'b0;
  bit reg_reset_in_access;
  bit core_reset_in_access;

  // Note when each reset input last changed
  realtime core_reset_changed = 0.0;
  realtime reg_reset_changed = 0.0;

  // Restart the edge count at each fall, so that a reset soon after another starts from zero
  always @(posedge core_rst_n or negedge core_rst_n) begin
    core_reset_changed = $realtime;
    if (core_rst_n === 1'b0) begin
      core_low_edges = 0;
    end
  end

  always @(posedge reg_rst_n or negedge reg_rst_n) begin
    reg_reset_changed = $realtime;
    if (reg_rst_n === 1'b0) begin
      reg_low_edges = 0;
    end
  end

  // Count rising edges since each reset input changed. An edge within 50 ps of a fall is not
  // counted, so that the bench never asks for a reset output one edge early. An edge in the
  // same time step as the fall is therefore never the first edge after it.
  always @(posedge core_clk) begin : core_reset_track
    if (!core_rst_n) begin
      if ($realtime - core_reset_changed >= 0.05ns) begin
        core_low_edges = core_low_edges + 1;
      end
      core_high_edges = 0;
      core_reset_in_access = 1'b1;
      if (core_low_edges >= 3) begin
        core_was_reset = 1'b1;
      end
    end else begin
      if (core_high_edges < 1000000) begin
        core_high_edges = core_high_edges + 1;
      end
      if (core_high_edges > 8) begin
        core_low_edges = 0;
      end
      if (core_high_edges < 40) begin
        core_reset_in_access = 1'b1;
      end
    end
  end

  // The bench samples outputs and drives inputs at falling edges, half a cycle from the design's edges
  always @(negedge core_clk) begin : core_quiet_check
    check_quiet_outputs();
    if (!core_rst_n) begin
      core_reset_hook();
    end
  end

  // A domain is in reset at its ports from the third edge after the fall to the fifth after the rise
  function automatic bit core_quiet();
    return (!core_rst_n && core_low_edges >= 3) ||
           (core_rst_n && core_was_reset && core_high_edges <= 4);
  endfunction

  function automatic bit reg_quiet();
    return (!reg_rst_n && reg_low_edges >= 3) ||
           (reg_rst_n && reg_was_reset && reg_high_edges <= 4);
  endfunction

  function automatic bit core_settled();
    return core_rst_n && core_high_edges >= 6;
  endfunction

  function automatic bit reg_settled();
    return reg_rst_n && reg_high_edges >= 6;
  endfunction

  function automatic void check_quiet_outputs();
    if (core_quiet()) begin
      if (client_tx_tready !== 1'b0) begin
        fail($sformatf("client_tx_tready is not 0 in core reset (edge %0d after the %s)", core_rst_n ? core_high_edges : core_low_edges, core_rst_n ? "rise" : "fall"));
      end
      if (client_rx_tvalid !== 1'b0) begin
        fail($sformatf("client_rx_tvalid is not 0 in core reset (edge %0d after the %s)", core_rst_n ? core_high_edges : core_low_edges, core_rst_n ? "rise" : "fall"));
      end
      if (framer_tx_valid !== 2'b00) begin
        fail($sformatf("framer_tx_valid is not 00 in core reset (edge %0d after the %s)", core_rst_n ? core_high_edges : core_low_edges, core_rst_n ? "rise" : "fall"));
      end
      if (framer_tx_data !== '0) begin
        fail($sformatf("framer_tx_data is not 0 in core reset (edge %0d after the %s)", core_rst_n ? core_high_edges : core_low_edges, core_rst_n ? "rise" : "fall"));
      end
    end
  endfunction

  // Check that client_tx_tready rises within 16 cycles of the reset's end
  always @(negedge core_clk) begin : tready_after_reset
    if (!core_rst_n) begin
      tready_seen_after_reset = 1'b0;
    end else if (client_tx_tready === 1'b1) begin
      tready_seen_after_reset = 1'b1;
    end
    if (core_rst_n && core_was_reset && core_high_edges == 16) begin
      if (!tready_seen_after_reset) begin
        fail("client_tx_tready did not rise within 16 cycles after core_rst_n rose");
      end
    end
  end

  bit tready_seen_after_reset = 1'b0;

  always @(posedge reg_clk) begin : reg_reset_track
    if (!reg_rst_n) begin
      if ($realtime - reg_reset_changed >= 0.05ns) begin
        reg_low_edges = reg_low_edges + 1;
      end
      reg_high_edges = 0;
      reg_reset_in_access = 1'b1;
      if (reg_low_edges >= 3) begin
        reg_was_reset = 1'b1;
      end
    end else begin
      if (reg_high_edges < 1000000) begin
        reg_high_edges = reg_high_edges + 1;
      end
      if (reg_high_edges > 8) begin
        reg_low_edges = 0;
      end
    end
  end

  always @(negedge reg_clk) begin : reg_quiet_check
    if (reg_quiet()) begin
      if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is not 0 in register reset (edge %0d after the %s)", reg_rst_n ? reg_high_edges : reg_low_edges, reg_rst_n ? "rise" : "fall"));
      end
      if (reg_rdata !== '0) begin
        fail($sformatf("reg_rdata is not 0 in register reset (edge %0d after the %s)", reg_rst_n ? reg_high_edges : reg_low_edges, reg_rst_n ? "rise" : "fall"));
      end
      if (irq !== 1'b0) begin
        fail($sformatf("irq is not 0 in register reset (edge %0d after the %s)", reg_rst_n ? reg_high_edges : reg_low_edges, reg_rst_n ? "rise" : "fall"));
      end
    end
  end

  // Framer TX model and TX line checker

  localparam int REQ_OFF = 0;
  localparam int REQ_FULL = 1;
  localparam int REQ_RANDOM = 2;
  localparam int REQ_SLOW = 3;
  localparam int REQ_STOP = 4;

  int          tx_req_mode;
  int          tx_req_full_pct;
  int          tx_req_half_pct;
  int          tx_req_illegal_pct;
  int          tx_slow_period;
  logic [1:0]  tx_req_pipe [0:3];
  int          tx_req_first = 33;
  longint      tx_requested;

  int          tx_phase;
  logic [31:0] tx_header;
  int          tx_header_bytes;
  longint      tx_header_pos;
  int          tx_pli;
  int          tx_payload_index;
  logic [15:0] tx_type_found;
  logic [15:0] tx_thec_found;
  logic [42:0] tx_descramble;
  longint      tx_line_pos;
  longint      tx_idle_bytes;
  longint      tx_limit;
  int          tx_idles_strict;
  int          tx_idles_loose;
  int          tx_frames_strict;
  int          tx_frames_loose;
  int          tx_frames_checked;
  int          tx_frames_line;
  longint      tx_off_from;
  longint      tx_off_to;
  logic [15:0] tx_types [$];
  logic [15:0] tx_type_programmed;
  byte unsigned tx_expect_data [$];
  int          tx_expect_len [$];
  longint      tx_expect_rx_id [$];
  int          tx_max_outstanding;

  // Type of each frame on the line, by frame number since the core reset
  logic [15:0] tx_line_type [int];

  // Frames and idles on the line while at least tx_watch_waiting frames wait
  int          tx_watch_waiting;
  int          tx_watch_frames;
  int          tx_watch_idles;
  longint      tx_watch_first;
  longint      tx_watch_last;

  function automatic void tx_checker_reset();
    tx_phase = 0;
    tx_header_bytes = 0;
    tx_descramble = '0;
    tx_line_pos = 0;
    tx_idle_bytes = 0;
    tx_limit = 64'h7fff_ffff_ffff_ffff;
    tx_idles_strict = 0;
    tx_idles_loose = 0;
    tx_frames_strict = 0;
    tx_frames_line = 0;
    tx_frames_loose = 0;
    tx_requested = 0;
    tx_off_from = -1;
    tx_off_to = -1;
    tx_expect_data.delete();
    tx_expect_len.delete();
    tx_expect_rx_id.delete();
    tx_types.delete();
    tx_types.push_back(tx_type_programmed);
    tx_line_type.delete();
    tx_watch_waiting = 0;
    for (int i = 0; i < 4; i++) begin
      tx_req_pipe[i] = 2'b00;
    end
  endfunction

  function automatic void tx_header_done();
    logic [15:0] pli;
    int kind;
    kind = judge_header(tx_header, pli);
    if (kind != HEADER_EXACT) begin
      fail($sformatf("TX core header %08h at line byte %0d is not exact", tx_header, tx_header_pos));
      tx_phase = 2;
      return;
    end
    if (tx_watch_waiting > 0 && tx_expect_len.size() >= tx_watch_waiting) begin
      if (pli == 0) begin
        if (tx_watch_frames > 0) begin
          tx_watch_idles++;
        end
      end else begin
        if (tx_watch_frames == 0) begin
          tx_watch_first = tx_header_pos;
        end
        tx_watch_last = tx_header_pos;
        tx_watch_frames++;
      end
    end
    if (pli == 0) begin
      tx_idle_bytes += 4;
      if (tx_header_pos + 4 <= tx_limit) begin
        tx_idles_strict++;
      end
      if (tx_header_pos < tx_limit) begin
        tx_idles_loose++;
      end
      return;
    end
    if (pli < 5) begin
      fail($sformatf("TX sent a frame of PLI %0d at line byte %0d", pli, tx_header_pos));
      tx_phase = 2;
      return;
    end
    if (tx_header_pos + 4 <= tx_limit) begin
      tx_frames_strict++;
    end
    if (tx_header_pos < tx_limit) begin
      tx_frames_loose++;
    end
    if (tx_off_from >= 0 && tx_header_pos > tx_off_from && tx_header_pos < tx_off_to) begin
      fail($sformatf("TX started a frame at line byte %0d while disabled (bytes %0d to %0d)",
                     tx_header_pos, tx_off_from, tx_off_to));
    end
    if (tx_expect_len.size() == 0) begin
      fail($sformatf("TX sent a frame of %0d bytes at line byte %0d that was not offered",
                     pli - 4, tx_header_pos));
      tx_phase = 2;
      return;
    end
    if (tx_expect_len[0] != int'(pli) - 4) begin
      fail($sformatf("TX frame at line byte %0d has %0d bytes, expected %0d",
                     tx_header_pos, pli - 4, tx_expect_len[0]));
      tx_phase = 2;
      return;
    end
    tx_pli = pli;
    tx_payload_index = 0;
    tx_phase = 1;

    // Looped back, the RX line counts bytes exactly as the TX line does
    if (tx_expect_rx_id[0] >= 0) begin
      rx_client_start(tx_expect_rx_id[0], tx_header_pos + 8);
      rx_room_frame(tx_expect_rx_id[0], tx_header_pos + 8, int'(pli) - 4);
    end
  endfunction

  function automatic void tx_type_check();
    int found;
    tx_line_type[tx_frames_line + 1] = tx_type_found;
    if (tx_thec_found != crc16(tx_type_found)) begin
      fail($sformatf("TX tHEC %04h for type %04h at line byte %0d", tx_thec_found, tx_type_found,
                     tx_header_pos));
    end
    found = -1;
    for (int i = 0; i < tx_types.size(); i++) begin
      if (found < 0 && tx_types[i] == tx_type_found) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("TX frame at line byte %0d carries type %04h, expected %04h",
                     tx_header_pos, tx_type_found, tx_types[0]));
      return;
    end
    for (int i = 0; i < found; i++) begin
      void'(tx_types.pop_front());
    end
  endfunction

  function automatic void tx_line_byte(input logic [7:0] value);
    logic [7:0] clear;
    logic [7:0] wanted;
    if (tx_phase == 0) begin
      if (tx_header_bytes == 0) begin
        tx_header_pos = tx_line_pos;
      end
      tx_header = {tx_header[23:0], value};
      tx_header_bytes++;
      if (tx_header_bytes == 4) begin
        tx_header_bytes = 0;
        tx_header_done();
      end
    end else if (tx_phase == 1) begin
      clear = descramble_byte(value, tx_descramble);
      case (tx_payload_index)
        0: tx_type_found[15:8] = clear;
        1: tx_type_found[7:0] = clear;
        2: tx_thec_found[15:8] = clear;
        3: begin
          tx_thec_found[7:0] = clear;
          tx_type_check();
        end
        default: begin
          wanted = tx_expect_data.pop_front();
          if (clear != wanted) begin
            fail($sformatf("TX frame at line byte %0d, client byte %0d is %02h, expected %02h",
                           tx_header_pos, tx_payload_index - 4, clear, wanted));
            tx_phase = 2;
          end
        end
      endcase
      tx_payload_index++;
      if (tx_phase == 1 && tx_payload_index == tx_pli) begin
        void'(tx_expect_len.pop_front());
        void'(tx_expect_rx_id.pop_front());
        tx_frames_checked++;
        tx_frames_line++;
        tx_phase = 0;
      end
    end
    tx_line_pos++;
    if (rx_mode == RX_LOOP && tx_line_pos % 32 == 0) begin
      rx_room_beat(tx_line_pos / 32 - 1, cycle);
    end
  endfunction

  function automatic logic [1:0] tx_next_request();
    int draw;
    case (tx_req_mode)
      REQ_FULL: return 2'b11;
      REQ_RANDOM: begin
        draw = $urandom_range(99, 0);
        if (draw < tx_req_full_pct) begin
          return 2'b11;
        end
        if (draw < tx_req_full_pct + tx_req_half_pct) begin
          return 2'b01;
        end
        if (draw < tx_req_full_pct + tx_req_half_pct + tx_req_illegal_pct) begin
          return 2'b10;
        end
        return 2'b00;
      end
      REQ_SLOW: return (cycle % tx_slow_period == 0) ? 2'b01 : 2'b00;
      REQ_STOP: return (tx_requested % 32 != 0) ? 2'b01 : 2'b00;
      default: return 2'b00;
    endcase
  endfunction

  // Answer check: the request driven in cycle t is answered in cycle t + 4
  always @(negedge core_clk) begin : framer_tx
    logic [1:0] seen;
    logic [1:0] expected;
    logic [1:0] request;
    logic [255:0] data;
    seen = framer_tx_valid;
    data = framer_tx_data;
    expected = tx_req_pipe[3];
    if (expected == 2'b10) begin
      expected = 2'b00;
    end
    if (core_rst_n && core_high_edges >= 8) begin
      if (seen !== expected) begin
        fail($sformatf("framer_tx_valid is %b, request 4 cycles earlier was %b", seen, tx_req_pipe[3]));
      end
      if (!seen[0] && data[127:0] !== '0) begin
        fail("framer_tx_data bytes 0-15 not zero with their valid bit low");
      end
      if (!seen[1] && data[255:128] !== '0) begin
        fail("framer_tx_data bytes 16-31 not zero with their valid bit low");
      end
      if (expected[0]) begin
        for (int i = 0; i < 16; i++) begin
          tx_line_byte(data[8 * i +: 8]);
        end
      end
      if (expected[1]) begin
        for (int i = 16; i < 32; i++) begin
          tx_line_byte(data[8 * i +: 8]);
        end
      end
    end
    for (int i = 3; i > 0; i--) begin
      tx_req_pipe[i] = tx_req_pipe[i - 1];
    end
    request = 2'b00;
    if (core_rst_n && core_high_edges + 1 >= tx_req_first) begin
      request = tx_next_request();
    end
    if (request == 2'b11) begin
      tx_requested += 32;
    end else if (request == 2'b01) begin
      tx_requested += 16;
    end
    tx_req_pipe[0] = request;
    framer_tx_req = request;
    if (tx_expect_len.size() > tx_max_outstanding) begin
      tx_max_outstanding = tx_expect_len.size();
    end
  end

  // Client TX master

  int           tx_job_bytes [$];
  int           tx_job_error_beat [$];
  bit           tx_job_keep_zero [$];
  bit           tx_run;
  int           tx_valid_pct;
  bit           tx_active;
  bit           tx_holding;
  byte unsigned tx_frame [];
  int           tx_frame_bytes;
  int           tx_frame_beats;
  int           tx_frame_beat;
  int           tx_frame_error_beat;
  bit           tx_frame_keep_zero;
  int           tx_good_frames;
  int           tx_errored_frames;
  int           tx_oversize_frames;
  longint       tx_accepted_beats;
  bit           loopback;

  function automatic void tx_job(input int bytes, input int error_beat, input bit keep_zero);
    tx_job_bytes.push_back(bytes);
    tx_job_error_beat.push_back(error_beat);
    tx_job_keep_zero.push_back(keep_zero);
  endfunction

  function automatic void tx_load_job();
    tx_frame_bytes = tx_job_bytes.pop_front();
    tx_frame_error_beat = tx_job_error_beat.pop_front();
    tx_frame_keep_zero = tx_job_keep_zero.pop_front();
    tx_frame_beats = (tx_frame_bytes + 31) / 32;
    if (tx_frame_keep_zero) begin
      tx_frame_bytes = tx_frame_beats * 32;
    end
    tx_frame = new[tx_frame_bytes];
    for (int i = 0; i < tx_frame_bytes; i++) begin
      tx_frame[i] = 8'($urandom);
    end
    tx_frame_beat = 0;
    tx_active = 1'b1;
  endfunction

  function automatic void tx_frame_done();
    bit errored;
    errored = tx_frame_error_beat >= 0 || tx_frame_keep_zero;
    if (tx_frame_beats > 512) begin
      tx_oversize_frames++;
    end else if (errored) begin
      tx_errored_frames++;
    end else begin
      tx_good_frames++;
      for (int i = 0; i < tx_frame_bytes; i++) begin
        tx_expect_data.push_back(tx_frame[i]);
      end
      tx_expect_len.push_back(tx_frame_bytes);
      tx_expect_rx_id.push_back(loopback ? rx_expect_next : -1);
      if (loopback) begin
        rx_expect_frame(tx_frame, tx_frame_bytes, 1'b0);
      end
    end
    tx_active = 1'b0;
  endfunction

  function automatic void tx_drive_beat();
    logic [255:0] data;
    int last_bytes;
    for (int i = 0; i < 32; i++) begin
      int index;
      index = tx_frame_beat * 32 + i;
      data[8 * i +: 8] = (index < tx_frame_bytes) ? tx_frame[index] : 8'($urandom);
    end
    client_tx_tdata = data;
    client_tx_tvalid = 1'b1;
    client_tx_tuser = (tx_frame_beat == tx_frame_error_beat);
    if (tx_frame_beat == tx_frame_beats - 1) begin
      last_bytes = tx_frame_bytes - 32 * (tx_frame_beats - 1);
      client_tx_tlast = 1'b1;
      client_tx_tkeep = tx_frame_keep_zero ? 32'h0 : keep_mask(last_bytes);
    end else begin
      client_tx_tlast = 1'b0;
      client_tx_tkeep = $urandom;
    end
  endfunction

  // Offer a beat, or hold the one not taken; a transfer happens at the next rising edge
  always @(negedge core_clk) begin : client_tx
    if (!core_rst_n) begin
      tx_active = 1'b0;
      tx_holding = 1'b0;
    end
    if (!tx_holding) begin
      if (!tx_active && tx_run && core_rst_n && tx_job_bytes.size() > 0) begin
        tx_load_job();
      end
      if (tx_active && $urandom_range(99, 0) < tx_valid_pct) begin
        tx_drive_beat();
      end else begin
        client_tx_tvalid = 1'b0;
        client_tx_tdata = {8{$urandom}};
        client_tx_tlast = 1'($urandom);
        client_tx_tuser = 1'b0;
        client_tx_tkeep = $urandom;
      end
    end
    tx_holding = client_tx_tvalid && client_tx_tready !== 1'b1;
    if (client_tx_tvalid && client_tx_tready === 1'b1 && core_rst_n) begin
      tx_accepted_beats++;
      tx_frame_beat++;
      if (tx_frame_beat == tx_frame_beats) begin
        tx_frame_done();
      end
    end
  end

  // RX line source and framer RX driver

  localparam int RX_QUIET = 0;
  localparam int RX_GEN = 1;
  localparam int RX_FILE = 2;
  localparam int RX_LOOP = 3;
  localparam int RX_AFTER_RESET = 4;

  int           rx_mode;
  int           rx_first_cycle;
  bit           rx_early_beat;
  int           rx_full_pct;
  int           rx_half_pct;
  bit           rx_auto_idle;
  byte unsigned rx_line [$];
  int           rx_explicit;
  bit           rx_filling;
  logic [42:0]  rx_scramble;
  longint       rx_line_sent;
  logic [255:0] rx_file_mem [0:4095];
  longint       rx_file_bytes;
  longint       rx_file_pos;
  int           rx_idles_sent;
  int           rx_hunt_starts;
  int           rx_frames_sent;
  int           rx_discards_sent;
  logic [15:0]  rx_type;
  logic [15:0]  rx_old_type;

  byte unsigned rx_expect_data [$];
  int           rx_expect_len [$];
  bit           rx_expect_drop_ok [$];
  longint       rx_expect_beat [$];
  longint       rx_expect_start [$];
  longint       rx_kept_start;
  longint       rx_expect_base;
  longint       rx_expect_next;
  bit           rx_drop_ok;
  longint       rx_line_mark [$];
  longint       rx_line_pos;
  longint       rx_shift_beat;
  int           rx_shift_drops;
  int           rx_allowed_drops;

  // Keep or drop decisions that the bench works out from the backlog's room, one per good frame
  localparam int BACKLOG_WORDS = 4;
  localparam int PREDICT_NONE = 0;
  localparam int PREDICT_KEEP = 1;
  localparam int PREDICT_ROOM = 2;
  localparam int PREDICT_SHIFT = 3;

  int           rx_expect_predict [$];
  longint       rx_room_id [$];
  longint       rx_room_start [$];
  int           rx_room_len [$];
  int           rx_room_entries [longint];
  int           rx_room_held;
  longint       rx_room_cycle;
  longint       rx_room_shift_beat;
  int           rx_room_drops;
  string        rx_room_note [longint];
  int           rx_room_outcome [longint];

  // An RX overflow that the bench allowed but did not order may have set the interrupt cause
  bit           rx_overflow_may;
  logic [3:0]   irq_enable_written = '0;

  // Each expected frame has an id; rx_expect_base is the id at the head of the queue
  function automatic void rx_expect_frame(input byte unsigned data [], input int bytes, input bit drop_ok);
    for (int i = 0; i < bytes; i++) begin
      rx_expect_data.push_back(data[i]);
    end
    rx_expect_len.push_back(bytes);
    rx_expect_drop_ok.push_back(drop_ok);
    rx_expect_beat.push_back(-1);
    rx_expect_start.push_back(-1);
    rx_expect_predict.push_back(PREDICT_NONE);
    rx_expect_next++;
  endfunction

  // Words that a kept frame writes into the backlog in a beat; each word goes in with the beat
  // that holds its last byte
  function automatic int rx_frame_words(input longint start, input int bytes, input longint beat);
    int words;
    longint last;
    words = 0;
    for (int first = 0; first < bytes; first += 32) begin
      last = start + ((first + 32 < bytes) ? first + 32 : bytes) - 1;
      if (last / 32 == beat) begin
        words++;
      end
    end
    return words;
  endfunction

  // Note a good frame for the keep or drop decision, in line order
  function automatic void rx_room_frame(input longint id, input longint start, input int bytes);
    rx_room_id.push_back(id);
    rx_room_start.push_back(start);
    rx_room_len.push_back(bytes);
  endfunction

  // A line beat has reached the RX port. Drain the backlog by one word in each cycle since the
  // last beat, judge the frames whose payload header ends in this beat, and write its words.
  function automatic void rx_room_beat(input longint beat, input longint at_cycle);
    bit drain;
    int free;
    int own;
    int written;
    int outcome;
    longint id;
    longint start;
    int bytes;
    if (rx_room_cycle >= 0 && at_cycle - rx_room_cycle > 1) begin
      rx_room_held -= int'(at_cycle - rx_room_cycle - 1);
      if (rx_room_held < 0) begin
        rx_room_held = 0;
      end
    end
    rx_room_cycle = at_cycle;
    drain = rx_room_held > 0;
    free = BACKLOG_WORDS - rx_room_held + int'(drain);
    while (rx_room_id.size() > 0 && (rx_room_start[0] - 1) / 32 <= beat) begin
      id = rx_room_id.pop_front();
      start = rx_room_start.pop_front();
      bytes = rx_room_len.pop_front();
      own = rx_frame_words(start, bytes, beat);
      written = (rx_room_entries.exists(beat) ? rx_room_entries[beat] : 0) + own;
      if (!(free > written && written <= 2)) begin
        outcome = PREDICT_ROOM;
      end else if (start % 32 != 0 && start / 32 == rx_room_shift_beat) begin
        outcome = PREDICT_SHIFT;
      end else begin
        outcome = PREDICT_KEEP;
        if (start % 32 != 0) begin
          rx_room_shift_beat = start / 32;
        end
        for (longint b = beat; b <= (start + bytes - 1) / 32; b++) begin
          own = rx_frame_words(start, bytes, b);
          if (own > 0) begin
            rx_room_entries[b] = (rx_room_entries.exists(b) ? rx_room_entries[b] : 0) + own;
          end
        end
      end
      rx_room_outcome[id] = outcome;
      rx_room_note[id] = $sformatf("judged in line beat %0d at cycle %0d, client bytes from line byte %0d, backlog %0d words held, %0d free after the drain, %0d written in the beat",
                                   beat, at_cycle, start, rx_room_held, free, written);
      if (id >= rx_expect_base && id < rx_expect_next) begin
        rx_expect_predict[id - rx_expect_base] = outcome;
      end
    end
    rx_room_held += (rx_room_entries.exists(beat) ? rx_room_entries[beat] : 0) - int'(drain);
    rx_room_entries.delete(beat);
  endfunction

  function automatic void rx_room_clear();
    rx_room_id.delete();
    rx_room_start.delete();
    rx_room_len.delete();
    rx_room_entries.delete();
    rx_room_outcome.delete();
    rx_room_held = 0;
    rx_room_cycle = -1;
    rx_room_shift_beat = -1;
  endfunction

  // Note where a frame's client bytes begin on the RX line, counted from the core reset. Only one
  // new frame's client bytes may begin in a beat, unless they begin at its byte 0 and need no shift.
  function automatic void rx_client_start(input longint id, input longint position);
    if (id >= rx_expect_base && id < rx_expect_next) begin
      rx_expect_beat[id - rx_expect_base] = (position % 32 == 0) ? -1 : position / 32;
      rx_expect_start[id - rx_expect_base] = position;
    end
  endfunction

  // A frame is barred when the backlog has no room for it, or when its client bytes begin in the
  // beat where a kept frame's already did
  function automatic bit rx_barred(input int ahead);
    return rx_expect_predict[ahead] == PREDICT_ROOM || rx_expect_predict[ahead] == PREDICT_SHIFT;
  endfunction

  function automatic void rx_line_clear();
    rx_line.delete();
    rx_line_mark.delete();
    rx_explicit = 0;
  endfunction

  function automatic void rx_push_marked(input logic [7:0] value, input longint mark);
    rx_line.push_back(value);
    rx_line_mark.push_back(mark);
    if (!rx_filling) begin
      rx_explicit++;
    end
  endfunction

  function automatic void rx_push(input logic [7:0] value);
    rx_push_marked(value, -1);
  endfunction

  function automatic void rx_put_word(input logic [31:0] word);
    for (int i = 3; i >= 0; i--) begin
      rx_push(word[8 * i +: 8]);
    end
  endfunction

  function automatic void rx_put_idles(input int count);
    for (int i = 0; i < count; i++) begin
      rx_put_word(core_header(16'h0000));
    end
    rx_idles_sent += count;
  endfunction

  function automatic void rx_put_zeros(input int count);
    for (int i = 0; i < count; i++) begin
      rx_push(8'h00);
    end
  endfunction

  localparam int FRAME_GOOD = 0;
  localparam int FRAME_THEC = 1;
  localparam int FRAME_OTHER_TYPE = 2;
  localparam int FRAME_CONTROL = 3;
  localparam int FRAME_UNCOUNTED = 4;
  localparam int FRAME_OLD_TYPE = 5;

  function automatic void rx_put_broken_idle();
    int first;
    int second;
    first = $urandom_range(31, 0);
    second = (first + $urandom_range(31, 1)) % 32;
    rx_put_word(core_header(16'h0000) ^ (32'h1 << first) ^ (32'h1 << second));
  endfunction

  // Control frames take bytes as their PLI; the others are counted as the RX path must count them
  function automatic void rx_put_frame(input int bytes, input int fault);
    byte unsigned data [];
    logic [15:0] pli;
    logic [15:0] type_value;
    logic [15:0] thec;
    logic [7:0] area [4];
    logic [7:0] line_byte;
    int area_bytes;
    type_value = rx_type;
    if (fault == FRAME_OTHER_TYPE) begin
      type_value = rx_type ^ 16'h0100;
    end else if (fault == FRAME_OLD_TYPE) begin
      type_value = rx_old_type;
    end
    thec = crc16(type_value);
    if (fault == FRAME_THEC) begin
      thec = thec ^ (16'h1 << $urandom_range(15, 0));
    end
    area[0] = type_value[15:8];
    area[1] = type_value[7:0];
    area[2] = thec[15:8];
    area[3] = thec[7:0];
    if (fault == FRAME_CONTROL) begin
      pli = 16'(bytes);
      area_bytes = bytes;
      bytes = 0;
    end else begin
      pli = 16'(bytes + 4);
      area_bytes = 4;
    end
    if (fault == FRAME_GOOD) begin
      rx_room_frame(rx_expect_next, rx_line_pos + rx_line.size() + 8, bytes);
    end
    rx_put_word(core_header(pli));
    // Take each scrambled byte into a variable first: the state is an inout argument
    for (int i = 0; i < area_bytes; i++) begin
      line_byte = scramble_byte(area[i], rx_scramble);
      rx_push(line_byte);
    end
    data = new[bytes];
    for (int i = 0; i < bytes; i++) begin
      data[i] = 8'($urandom);
      line_byte = scramble_byte(data[i], rx_scramble);
      rx_push_marked(line_byte, (i == 0 && fault == FRAME_GOOD) ? rx_expect_next : -1);
    end
    if (fault == FRAME_GOOD) begin
      rx_frames_sent++;
      rx_expect_frame(data, bytes, rx_drop_ok);
    end else if (fault != FRAME_UNCOUNTED) begin
      rx_discards_sent++;
    end
  endfunction

  function automatic logic [7:0] rx_next_byte();
    longint mark;
    if (rx_mode == RX_FILE) begin
      logic [255:0] word;
      logic [7:0] value;
      if (rx_file_pos >= rx_file_bytes) begin
        return 8'h00;
      end
      word = rx_file_mem[rx_file_pos / 32];
      value = word[8 * (rx_file_pos % 32) +: 8];
      rx_file_pos++;
      rx_line_pos++;
      return value;
    end
    // Fill with idles only once everything the run queued has gone
    if (rx_line.size() == 0) begin
      if (rx_auto_idle) begin
        rx_filling = 1'b1;
        rx_put_idles(8);
        rx_filling = 1'b0;
      end else begin
        // Count the zeros too, since the design takes them as line bytes and places beats by them
        rx_line_pos++;
        return 8'h00;
      end
    end
    if (rx_explicit > 0) begin
      rx_explicit--;
    end
    mark = rx_line_mark.pop_front();
    if (mark >= 0) begin
      rx_client_start(mark, rx_line_pos);
    end
    rx_line_pos++;
    return rx_line.pop_front();
  endfunction

  always @(negedge core_clk) begin : framer_rx
    logic [1:0] valid;
    logic [255:0] data;
    int draw;
    data = {8{$urandom}};
    valid = 2'b00;
    if (rx_mode == RX_LOOP) begin
      valid = framer_tx_valid;
      data = framer_tx_data;
    end else if (rx_mode == RX_AFTER_RESET) begin

      // Send whole beats from the given cycle after the core reset, and a beat of idles before it if asked
      if (core_rst_n && core_high_edges + 1 == rx_first_cycle - 1 && rx_early_beat) begin
        valid = 2'b11;
        for (int i = 0; i < 8; i++) begin
          data[32 * i +: 32] = {<<8{core_header(16'h0000)}};
        end
      end else if (core_rst_n && core_high_edges + 1 >= rx_first_cycle) begin
        valid = 2'b11;
        for (int i = 0; i < 32; i++) begin
          data[8 * i +: 8] = rx_next_byte();
        end
        rx_line_sent += 32;
      end
    end else if (rx_mode != RX_QUIET) begin
      draw = $urandom_range(99, 0);
      if (draw < rx_full_pct) begin
        valid = 2'b11;
      end else if (draw < rx_full_pct + rx_half_pct) begin
        valid = 2'b01;
      end else if (draw < rx_full_pct + rx_half_pct + 2) begin
        valid = 2'b10;
      end

      // Send a whole beat in every cycle until the core is surely out of reset. The bytes it ignores
      // are then a whole number of beats, and the bench knows each line byte's place in its beat.
      // The beats held in the delineator's pipeline when the reset ends then always carry headers.
      if (!(core_rst_n && core_high_edges >= 8)) begin
        valid = 2'b11;
      end
      if (valid == 2'b01 || valid == 2'b11) begin
        for (int i = 0; i < 16; i++) begin
          data[8 * i +: 8] = rx_next_byte();
        end
        rx_line_sent += 16;
      end
      if (valid == 2'b11) begin
        for (int i = 16; i < 32; i++) begin
          data[8 * i +: 8] = rx_next_byte();
        end
        rx_line_sent += 16;
      end

      // A beat is complete once its last byte is sent
      if (rx_mode == RX_GEN && core_rst_n && (valid == 2'b01 || valid == 2'b11) && rx_line_pos % 32 < ((valid == 2'b11) ? 32 : 16) &&
          rx_line_pos >= 32) begin
        rx_room_beat(rx_line_pos / 32 - 1, cycle);
      end
    end
    if (!core_rst_n) begin
      rx_line_pos = 0;
    end
    framer_rx_valid = valid;
    framer_rx_data = data;
  end

  // Client RX slave and RX checker

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  int           rx_ready_mode;
  int           rx_ready_pct;
  byte unsigned rx_got [$];
  bit           rx_pending;
  logic [255:0] rx_pending_data;
  logic [31:0]  rx_pending_keep;
  logic         rx_pending_last;
  logic         rx_pending_user;
  int           rx_delivered;
  int           rx_cut;
  int           rx_skipped;
  int           rx_expect_index;
  longint       rx_beats;
  int           rx_first_skip;
  int           rx_cut_bytes;

  function automatic void rx_drop_expected();
    int bytes;
    rx_expect_index++;
    rx_expect_base++;
    bytes = rx_expect_len.pop_front();
    void'(rx_expect_drop_ok.pop_front());
    void'(rx_expect_beat.pop_front());
    void'(rx_expect_start.pop_front());
    void'(rx_expect_predict.pop_front());
    rx_room_note.delete(rx_expect_base - 1);
    for (int i = 0; i < bytes; i++) begin
      void'(rx_expect_data.pop_front());
    end
  endfunction

  // Compare a delivered frame with the expected frame that starts at a byte of the queue
  function automatic bit rx_matches(input int start, input int bytes, input logic cut);
    if (cut) begin
      if (rx_got.size() >= bytes || rx_got.size() % 32 != 0 || rx_got.size() == 0) begin
        return 1'b0;
      end
    end else if (rx_got.size() != bytes) begin
      return 1'b0;
    end
    for (int i = 0; i < rx_got.size(); i++) begin
      if (rx_got[i] != rx_expect_data[start + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Name the expected frame that a wrong delivery starts like
  function automatic void rx_explain();
    int start;
    int same;
    start = 0;
    for (int ahead = 0; ahead < rx_expect_len.size(); ahead++) begin
      same = 0;
      while (same < rx_got.size() && same < rx_expect_len[ahead] && rx_got[same] == rx_expect_data[start + same]) begin
        same++;
      end
      if (same >= 4 || (same == rx_got.size() && same > 0)) begin
        note($sformatf("  it starts like expected frame %0d of %0d bytes (%0d bytes agree)", rx_expect_index + ahead,
                       rx_expect_len[ahead], same));
      end
      start += rx_expect_len[ahead];
    end
  endfunction

  // Drop an expected frame that did not come; it counts in RX_OVERFLOW
  function automatic void rx_skip_expected();
    longint id;
    id = rx_expect_base;
    if (rx_expect_predict[0] == PREDICT_SHIFT) begin
      rx_shift_drops++;
      rx_overflow_may = 1'b1;
    end else if (rx_expect_predict[0] == PREDICT_ROOM) begin
      rx_room_drops++;
      rx_overflow_may = 1'b1;
    end else if (rx_expect_drop_ok[0]) begin
      rx_allowed_drops++;
      rx_overflow_may = 1'b1;
    end else begin
      fail($sformatf("RX frame %0d of %0d bytes was not delivered, although the backlog had room (%s; the last kept frame's client bytes from line byte %0d)",
                     rx_expect_index, rx_expect_len[0], rx_room_note.exists(id) ? rx_room_note[id] : "not judged",
                     rx_kept_start));
    end
    if (rx_first_skip < 0) begin
      rx_first_skip = rx_expect_index;
    end
    rx_drop_expected();
    rx_skipped++;
  endfunction

  // Drop the expected frames at the tail that the shifter rule bars
  function automatic void rx_skip_barred_tail();
    bit barred;
    barred = 1'b1;
    for (int ahead = 0; ahead < rx_expect_len.size(); ahead++) begin
      barred &= rx_barred(ahead);
    end
    while (barred && rx_expect_len.size() > 0) begin
      rx_skip_expected();
    end
  endfunction

  // True while an expected frame can still arrive
  function automatic bit rx_waiting();
    for (int ahead = 0; ahead < rx_expect_len.size(); ahead++) begin
      if (!rx_barred(ahead)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Match a delivered frame; skipping frames does not change which beat is taken, so barred
  // frames are known before the search
  function automatic void rx_frame_done(input logic cut);
    int found;
    int barred_match;
    int start;
    string what;
    what = cut ? " cut short" : "";
    found = -1;
    barred_match = -1;
    start = 0;
    for (int ahead = 0; ahead < rx_expect_len.size(); ahead++) begin
      if (rx_matches(start, rx_expect_len[ahead], cut)) begin
        if (!rx_barred(ahead)) begin
          found = ahead;
          break;
        end
        if (barred_match < 0) begin
          barred_match = ahead;
        end
      end
      start += rx_expect_len[ahead];
    end
    if (found < 0 && barred_match >= 0) begin
      if (!rx_expect_drop_ok[barred_match]) begin
        fail($sformatf("RX frame %0d of %0d bytes was delivered, but %s (%s)", rx_expect_index + barred_match,
                       rx_expect_len[barred_match],
                       (rx_expect_predict[barred_match] == PREDICT_ROOM) ? "the backlog had no room for it" :
                       "its client bytes begin in the beat of a kept frame's",
                       rx_room_note.exists(rx_expect_base + barred_match) ? rx_room_note[rx_expect_base + barred_match] : "not judged"));
      end
      found = barred_match;
    end
    if (found < 0) begin
      fail($sformatf("RX delivered a frame of %0d bytes%s that matches no expected frame (next expected: %0d of %0d bytes)",
                     rx_got.size(), what, rx_expect_index,
                     (rx_expect_len.size() > 0) ? rx_expect_len[0] : 0));
      rx_explain();
    end else begin
      for (int i = 0; i < found; i++) begin
        rx_skip_expected();
      end
      if (rx_expect_beat[0] >= 0) begin
        rx_shift_beat = rx_expect_beat[0];
      end
      rx_kept_start = rx_expect_start[0];
      rx_drop_expected();
      rx_delivered++;
      if (cut) begin
        rx_cut++;
        rx_cut_bytes = rx_got.size();
      end
    end
    rx_got.delete();
  endfunction

  // Choose tready for this cycle; a beat is taken at the next rising edge when both are high
  always @(negedge core_clk) begin : client_rx
    logic valid;
    logic [31:0] keep;
    case (rx_ready_mode)
      READY_ALWAYS: client_rx_tready = 1'b1;
      READY_RANDOM: client_rx_tready = $urandom_range(99, 0) < rx_ready_pct;
      default: client_rx_tready = 1'b0;
    endcase
    valid = client_rx_tvalid;
    keep = client_rx_tkeep;
    if (!core_settled()) begin
      rx_got.delete();
      rx_pending = 1'b0;
    end else begin
      if (rx_pending) begin
        if (valid !== 1'b1) begin
          fail("client_rx_tvalid fell before its beat was taken");
        end else if (client_rx_tdata !== rx_pending_data || keep !== rx_pending_keep ||
                     client_rx_tlast !== rx_pending_last || client_rx_tuser !== rx_pending_user) begin
          fail("client RX outputs changed while a beat waited for tready");
        end
      end
      if (valid === 1'b1 && client_rx_tready) begin
        rx_beats++;
        if (!client_rx_tlast) begin
          if (keep !== 32'hFFFF_FFFF) begin
            fail($sformatf("client_rx_tkeep %08h on a beat that is not last", keep));
          end
          if (client_rx_tuser !== 1'b0) begin
            fail("client_rx_tuser on a beat that is not last");
          end
          for (int i = 0; i < 32; i++) begin
            rx_got.push_back(client_rx_tdata[8 * i +: 8]);
          end
        end else begin
          if (keep == 32'h0 || (keep & (keep + 32'h1)) != 32'h0) begin
            fail($sformatf("client_rx_tkeep %08h on a last beat is not a run from byte 0", keep));
          end
          for (int i = 0; i < 32; i++) begin
            if (keep[i]) begin
              rx_got.push_back(client_rx_tdata[8 * i +: 8]);
            end
          end
          rx_frame_done(client_rx_tuser);
        end
      end
      rx_pending = valid === 1'b1 && !client_rx_tready;
      rx_pending_data = client_rx_tdata;
      rx_pending_keep = keep;
      rx_pending_last = client_rx_tlast;
      rx_pending_user = client_rx_tuser;
    end
  end

  // Core reset effects on the bench's expectations

  function automatic void core_reset_hook();
    tx_checker_reset();
    rx_expect_data.delete();
    rx_expect_len.delete();
    rx_expect_drop_ok.delete();
    rx_expect_beat.delete();
    rx_expect_start.delete();
    rx_expect_predict.delete();
    rx_expect_base = rx_expect_next;
    rx_shift_beat = -1;
    rx_room_clear();
    rx_line_clear();
    rx_scramble = '0;
  endfunction

  // Register port master and monitor

  logic reg_ack_seen = 1'b0;
  realtime reg_ack_rose = 0.0;

  // Note the core cycle at each reg_clk edge, and the one at which the last request was registered
  longint reg_edge_cycle = 0;
  longint reg_request_cycle = 0;

  always @(posedge reg_clk) begin
    reg_edge_cycle = cycle;
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    bit is_counter;
    is_counter = !write && addr >= ADDR_COUNTER && addr < ADDR_COUNTER + 11;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_reset_in_access = !reg_settled();
    core_reset_in_access = !core_rst_n || core_high_edges < 40;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;

      // The register block flips its request toggle at the edge that ends cycle c + 1
      if (waited == 2) begin
        reg_request_cycle = reg_edge_cycle;
      end
      if (reg_ack === 1'b1) begin
        reg_ack_rose = $realtime - 2.5ns;
        break;
      end
      if (waited > 4000) begin
        fail($sformatf("register access to %02h not acknowledged", addr));
        break;
      end
    end
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    if (!reg_reset_in_access) begin
      if (!is_counter && waited != 2) begin
        fail($sformatf("access to %02h acknowledged in cycle c + %0d, not c + 2", addr, waited));
      end
      if (is_counter && !core_reset_in_access && (waited < 6 || waited > 7)) begin
        fail($sformatf("counter read %02h acknowledged in cycle c + %0d, not c + 6 or c + 7", addr, waited));
      end
    end
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
    if (addr == ADDR_IRQ_ENABLE) begin
      irq_enable_written = wdata[3:0];
    end
    if (addr == ADDR_IRQ_STATUS && wdata[1]) begin
      rx_overflow_may = 1'b0;
    end
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    reg_rd(addr, rdata);
    if (rdata !== value) begin
      fail($sformatf("register %02h reads %08h, expected %08h", addr, rdata, value));
    end
  endtask

  task automatic counter_read(input int index, output logic [31:0] value);
    reg_rd(ADDR_COUNTER + 8'(index), value);
  endtask

  task automatic counter_expect(input int index, input longint low, input longint high);
    logic [31:0] value;
    counter_read(index, value);
    if (value < low || value > high) begin
      if (low == high) begin
        fail($sformatf("counter %0d reads %0d, expected %0d", index, value, low));
      end else begin
        fail($sformatf("counter %0d reads %0d, expected %0d to %0d", index, value, low, high));
      end
    end
  endtask

  // Acknowledge length, read data outside acknowledges, acknowledge without request
  always @(negedge reg_clk) begin : reg_monitor
    if (reg_settled()) begin
      if (reg_ack === 1'b1 && reg_ack_seen) begin
        fail("reg_ack high for more than one cycle");
      end
      if (reg_ack === 1'b1 && !reg_req) begin
        fail("reg_ack without a request");
      end
      if (!(reg_ack === 1'b1 && !reg_write) && reg_rdata !== '0) begin
        fail($sformatf("reg_rdata %08h outside a read acknowledge", reg_rdata));
      end
    end
    reg_ack_seen = reg_ack === 1'b1;
  end

  // Common steps

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // Drop both resets before the first clock edge, so that the synchronizers see a falling edge
  task automatic start_run(input real reset_ns);
    #0.1ns;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reset_ns * 1ns);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_core(45);
  endtask

  task automatic core_reset_pulse(input real reset_ns);
    rx_overflow_may = 1'b0;
    core_rst_n = 1'b0;
    #(reset_ns * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input real reset_ns);
    irq_enable_written = '0;
    reg_rst_n = 1'b0;
    #(reset_ns * 1ns);
    reg_rst_n = 1'b1;
  endtask

  // Write the payload type and note it for the TX checker
  task automatic set_type(input logic [15:0] value);
    reg_wr(ADDR_PAYLOAD_TYPE, {16'h0, value});
    tx_type_programmed = value;
    tx_types.push_back(value);
  endtask

  task automatic wait_until_tx_sent(input int limit);
    int waited;
    waited = 0;
    while ((tx_expect_len.size() > 0 || tx_job_bytes.size() > 0 || tx_active) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("TX still holds %0d frames and %0d jobs after %0d cycles", tx_expect_len.size(),
                     tx_job_bytes.size(), limit));
    end
  endtask

  // Stop the framer on a beat boundary, read the TX build counters, then check them on the line
  task automatic check_tx_build_counts();
    logic [31:0] idles;
    logic [31:0] frames;
    int saved_mode;
    longint target;
    saved_mode = tx_req_mode;
    tx_req_mode = REQ_STOP;
    wait_core(80);
    tx_limit = tx_requested + 32 * 6;
    counter_read(CNT_TX_IDLES, idles);
    counter_read(CNT_TX_FRAMES, frames);
    target = tx_limit + 8;
    tx_req_mode = REQ_FULL;
    while (tx_line_pos < target) begin
      @(posedge core_clk);
    end
    if (idles < tx_idles_strict || idles > tx_idles_loose) begin
      fail($sformatf("TX_IDLES reads %0d, the line shows %0d to %0d built", idles, tx_idles_strict,
                     tx_idles_loose));
    end
    if (frames < tx_frames_strict || frames > tx_frames_loose) begin
      fail($sformatf("TX_FRAMES reads %0d, the line shows %0d to %0d built", frames, tx_frames_strict,
                     tx_frames_loose));
    end
    note($sformatf("TX build counters: %0d idles, %0d frames", idles, frames));
    tx_limit = 64'h7fff_ffff_ffff_ffff;
    tx_req_mode = saved_mode;
  endtask

  // End the RX stream with zeros (one loss of sync) and wait for every frame
  task automatic rx_flush(input int limit);
    int waited;
    rx_auto_idle = 1'b0;
    rx_put_zeros(64);
    waited = 0;
    while ((rx_line.size() > 0 || rx_waiting()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(200);
    while (rx_expect_len.size() > 0 && (rx_expect_drop_ok[0] || rx_barred(0))) begin
      rx_skip_expected();
    end
    if (rx_expect_len.size() > 0) begin
      fail($sformatf("%0d RX frames were never delivered", rx_expect_len.size()));
    end
  endtask

  // Compare the RX counters with the stream sent since the core reset
  task automatic check_rx_counts(input int losses);
    counter_expect(CNT_RX_FRAMES, rx_delivered, rx_delivered);
    // A frame allowed to drop counts either as an overflow or, around a type change, as a discard
    counter_expect(CNT_RX_OVERFLOW, rx_skipped - rx_allowed_drops + rx_cut, rx_skipped + rx_cut);
    counter_expect(CNT_RX_DISCARDS, rx_discards_sent, rx_discards_sent + rx_allowed_drops);
    counter_expect(CNT_RX_IDLES, rx_idles_sent - rx_hunt_starts, rx_idles_sent - rx_hunt_starts);
    counter_expect(CNT_RX_CORRECTED, 0, 0);
    counter_expect(CNT_RX_UNCORRECTABLE, losses, losses);
    counter_expect(CNT_RX_SYNC_LOSSES, losses, losses);
    if (rx_delivered + rx_skipped != rx_frames_sent) begin
      fail($sformatf("RX sent %0d frames, %0d delivered and %0d dropped", rx_frames_sent, rx_delivered,
                     rx_skipped));
    end
    note($sformatf("RX: %0d frames sent, %0d delivered (%0d cut short), %0d dropped (%0d for backlog room, %0d behind another frame's shift, %0d allowed), %0d discarded",
                   rx_frames_sent, rx_delivered, rx_cut, rx_skipped, rx_room_drops, rx_shift_drops, rx_allowed_drops,
                   rx_discards_sent));
  endtask

  function automatic void rx_counts_clear();
    rx_idles_sent = 0;
    rx_hunt_starts = 0;
    rx_frames_sent = 0;
    rx_discards_sent = 0;
    rx_delivered = 0;
    rx_cut = 0;
    rx_skipped = 0;
    rx_shift_drops = 0;
    rx_room_drops = 0;
    rx_allowed_drops = 0;
    rx_expect_index = 0;
    rx_first_skip = -1;
    rx_cut_bytes = 0;
  endfunction

  // Start a generated RX stream with idles, so that HUNT finds an idle first
  task automatic rx_start(input int full_pct, input int half_pct, input int idles);
    rx_scramble = '0;
    rx_line_clear();
    rx_put_idles(idles);
    rx_hunt_starts++;
    rx_full_pct = full_pct;
    rx_half_pct = half_pct;
    rx_auto_idle = 1'b1;
    rx_mode = RX_GEN;
  endtask

  // Resume after a flush: HUNT finds the first idle again
  task automatic rx_resume();
    rx_line_clear();
    rx_put_idles(16);
    rx_hunt_starts++;
    rx_auto_idle = 1'b1;
  endtask

  task automatic wait_rx_room(input int bytes);
    while (rx_explicit > bytes) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_tx_room(input int jobs);
    while (tx_job_bytes.size() > jobs) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_rx_drained(input int limit);
    int waited;
    waited = 0;
    while ((rx_explicit > 0 || rx_waiting()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    rx_skip_barred_tail();
  endtask

  // Runs

  bit           feeding;
  int           case_full_pct = 35;
  int           case_half_pct = 25;
  logic [255:0] rx_frames_mem [0:4095];
  logic [31:0]  rx_case_mem [0:15];

  function automatic int random_size(input int max_bytes);
    int draw;
    draw = $urandom_range(99, 0);
    if (draw < 40) begin
      return $urandom_range(64, 1);
    end
    if (draw < 70) begin
      return $urandom_range(512, 65);
    end
    if (draw < 90) begin
      return $urandom_range(1500, 513);
    end
    return $urandom_range(max_bytes, 1501);
  endfunction

  // Queue a random client frame, errored now and then
  function automatic void tx_random_job(input int max_bytes, input int error_pct);
    int bytes;
    int draw;
    bytes = random_size(max_bytes);
    draw = $urandom_range(99, 0);
    if (draw < error_pct / 2) begin
      tx_job(bytes, $urandom_range((bytes + 31) / 32 - 1, 0), 1'b0);
    end else if (draw < error_pct) begin
      tx_job(bytes, -1, 1'b1);
    end else begin
      tx_job(bytes, -1, 1'b0);
    end
  endfunction

  task automatic check_irq(input logic expected);
    wait_reg(4);
    if (irq === 1'b1 && !expected && rx_overflow_may && irq_enable_written[1]) begin
      note("irq is high from an RX overflow that the traffic allowed");
    end else if (irq !== expected) begin
      fail($sformatf("irq is %b, expected %b", irq, expected));
    end
  endtask

  task automatic irq_status_expect(input logic [3:0] value);
    logic [31:0] rdata;
    logic [3:0] mask;
    mask = rx_overflow_may ? 4'b1101 : 4'b1111;
    reg_rd(ADDR_IRQ_STATUS, rdata);
    if (rdata[31:4] !== '0 || (rdata[3:0] & mask) !== (value & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h", ADDR_IRQ_STATUS, rdata, {28'h0, value}));
    end
  endtask

  // Send a marker frame after the FIFO has drained and wait for everything before it
  task automatic rx_marker(input int limit);
    bit saved;
    saved = rx_drop_ok;
    wait_rx_room(0);
    rx_put_idles(200);
    rx_drop_ok = 1'b0;
    rx_put_frame($urandom_range(200, 1), FRAME_GOOD);
    rx_drop_ok = saved;
    wait_rx_drained(limit);
    if (rx_expect_len.size() > 0) begin
      fail($sformatf("%0d RX frames still expected after the marker", rx_expect_len.size()));
    end
  endtask

  // workload: full rate both ways, throughput figure

  task automatic run_workload();
    longint tx_bytes_begin;
    longint tx_idles_begin;
    longint rx_bytes_begin;
    longint tx_bytes;
    longint rx_bytes;
    int window;
    int frames;
    real tx_rate;
    real rx_rate;
    start_run(60.0);
    rx_type = 16'h0001;
    rx_ready_mode = READY_ALWAYS;
    tx_req_mode = REQ_FULL;
    tx_valid_pct = 100;
    tx_run = 1'b1;
    rx_start(100, 0, 16);
    feeding = 1'b1;
    frames = 0;
    fork
      while (feeding) begin
        if (tx_job_bytes.size() < 4) begin
          tx_job(1500, -1, 1'b0);
        end
        if (rx_line.size() < 6000) begin
          rx_put_frame(1500, FRAME_GOOD);
          frames++;
          if (frames % 4 == 0) begin
            rx_put_idles($urandom_range(64, 8));
          end
        end
        @(posedge core_clk);
      end
    join_none
    note("warming up");
    wait_core(1500);
    window = 4000;
    tx_bytes_begin = tx_line_pos;
    tx_idles_begin = tx_idle_bytes;
    rx_bytes_begin = rx_line_sent;
    wait_core(window);
    tx_bytes = (tx_line_pos - tx_bytes_begin) - (tx_idle_bytes - tx_idles_begin);
    rx_bytes = rx_line_sent - rx_bytes_begin;
    note($sformatf("window of %0d cycles: TX %0d frame bytes, %0d idle bytes; RX %0d line bytes", window,
                   tx_bytes, tx_idle_bytes - tx_idles_begin, rx_bytes));
    feeding = 1'b0;
    wait_until_tx_sent(20000);
    check_tx_build_counts();
    counter_expect(CNT_TX_ERRORED, 0, 0);
    counter_expect(CNT_TX_OVERFLOW, 0, 0);
    rx_flush(20000);
    check_rx_counts(1);
    tx_rate = 9.0 * real'(tx_bytes) / real'(window);
    rx_rate = (rx_skipped + rx_cut == 0) ? 9.0 * real'(rx_bytes) / real'(window) : 0.0;
    note($sformatf("TX %0.1f Gb/s, RX %0.1f Gb/s", tx_rate, rx_rate));
    $display("FIGURE throughput_gbps %0.1f", (tx_rate < rx_rate) ? tx_rate : rx_rate);
  endtask

  // tx_mix: TX lengths, errors, disable, oversize frames, queue fill

  task automatic run_tx_mix();
    longint beats_before;
    longint accepted;
    logic [31:0] value;
    start_run(60.0);
    set_type(16'($urandom));
    wait_core(60);
    tx_run = 1'b1;
    tx_valid_pct = 70;
    tx_req_mode = REQ_RANDOM;
    tx_req_full_pct = 45;
    tx_req_half_pct = 30;
    tx_req_illegal_pct = 5;

    note("random lengths and errored frames, TX disabled in the middle");
    for (int i = 0; i < 240; i++) begin
      wait_tx_room(6);
      tx_random_job(2000, 10);
      if (i == 100) begin
        fork
          begin
            reg_wr(ADDR_CONTROL, 32'h2);
            tx_off_from = tx_requested + 32 * 6 + 32 * 24;
            tx_off_to = 64'h7fff_ffff_ffff_ffff;
            wait_core(1500);
            tx_off_to = tx_requested;
            reg_wr(ADDR_CONTROL, 32'h3);
          end
        join_none
      end
    end
    wait_until_tx_sent(40000);
    tx_off_from = -1;

    note("a 20,000-byte frame between good ones");
    tx_req_mode = REQ_FULL;
    tx_valid_pct = 100;
    tx_job(300, -1, 1'b0);
    tx_job(20000, -1, 1'b0);
    tx_job(300, -1, 1'b0);
    wait_until_tx_sent(5000);

    note("64 more oversize frames");
    for (int i = 0; i < 64; i++) begin
      wait_tx_room(1);
      tx_job(16385 + $urandom_range(600, 0), (i % 8 == 3) ? 2 : -1, 1'b0);
      tx_job($urandom_range(100, 1), -1, 1'b0);
    end
    wait_until_tx_sent(60000);
    if (tx_oversize_frames != 65) begin
      fail($sformatf("%0d oversize frames offered, 65 planned", tx_oversize_frames));
    end

    note("a full FIFO of good frames behind a stopped framer");
    tx_req_mode = REQ_STOP;
    wait_core(100);
    beats_before = tx_accepted_beats;
    for (int i = 0; i < 20; i++) begin
      tx_job(1000, -1, 1'b0);
    end
    wait_core(1500);
    accepted = tx_accepted_beats - beats_before;
    note($sformatf("%0d words taken with the framer stopped", accepted));
    if (accepted < 496 || accepted > 530) begin
      fail($sformatf("%0d words taken with the framer stopped, the FIFO holds 512", accepted));
    end
    tx_req_mode = REQ_FULL;
    wait_until_tx_sent(10000);

    note("back-to-back 64-byte frames against a slow framer");
    tx_req_mode = REQ_SLOW;
    tx_slow_period = 4;
    tx_max_outstanding = 0;
    for (int i = 0; i < 150; i++) begin
      wait_tx_room(4);
      tx_job(64, -1, 1'b0);
    end
    wait_tx_room(0);
    note($sformatf("at most %0d frames waited in TX", tx_max_outstanding));

    // Beyond the 64 queue entries a few popped frames sit in the encapsulator and the gearbox
    if (tx_max_outstanding < 60 || tx_max_outstanding > 76) begin
      fail($sformatf("at most %0d frames waited, the queue holds 64", tx_max_outstanding));
    end
    tx_req_mode = REQ_RANDOM;
    tx_job(64, -1, 1'b0);
    wait_until_tx_sent(20000);

    check_tx_build_counts();
    counter_expect(CNT_TX_ERRORED, tx_errored_frames, tx_errored_frames);
    counter_expect(CNT_TX_OVERFLOW, tx_oversize_frames, tx_oversize_frames);
    counter_expect(CNT_RX_FRAMES, 0, 0);
    reg_rd(ADDR_IRQ_STATUS, value);
    if (value !== 32'h4) begin
      fail($sformatf("IRQ_STATUS reads %08h after oversize frames, expected 00000004", value));
    end
    note($sformatf("TX: %0d good, %0d errored, %0d oversize frames", tx_good_frames, tx_errored_frames,
                   tx_oversize_frames));
  endtask

  // rx_headers: the model's line streams

  task automatic play_case(input string name, input int full_pct, input int half_pct);
    int index;
    int frames;
    int bytes;
    logic [31:0] value;
    $readmemh({"tests/cases/", name, "_line.hex"}, rx_file_mem);
    $readmemh({"tests/cases/", name, "_frames.hex"}, rx_frames_mem);
    $readmemh({"tests/cases/", name, "_expect.hex"}, rx_case_mem);
    if ($isunknown(rx_case_mem[0]) || rx_case_mem[0] == 0) begin
      fail($sformatf("case %s: no line beats read from tests/cases/%s_expect.hex", name, name));
      return;
    end
    set_type(rx_case_mem[1][15:0]);
    wait_core(60);
    index = 0;
    frames = 0;
    forever begin
      bytes = int'(rx_frames_mem[index][15:0]);
      index++;
      if (bytes == 0) begin
        break;
      end
      for (int i = 0; i < bytes; i++) begin
        rx_expect_data.push_back(rx_frames_mem[index + i / 32][8 * (i % 32) +: 8]);
      end
      rx_expect_len.push_back(bytes);
      rx_expect_drop_ok.push_back(1'b0);
      rx_expect_beat.push_back(-1);
      rx_expect_start.push_back(-1);
      rx_expect_predict.push_back(PREDICT_NONE);
      rx_expect_next++;
      index += (bytes + 31) / 32;
      frames++;
    end
    if (frames != int'(rx_case_mem[2])) begin
      fail($sformatf("case %s: %0d frames read, %0d listed", name, frames, rx_case_mem[2]));
    end
    note($sformatf("case %s: %0d beats, %0d frames", name, rx_case_mem[0], frames));
    rx_file_bytes = 32 * longint'(rx_case_mem[0]);
    rx_file_pos = 0;
    rx_full_pct = full_pct;
    rx_half_pct = half_pct;
    rx_mode = RX_FILE;
    while (rx_file_pos < rx_file_bytes) begin
      @(posedge core_clk);
    end
    wait_rx_drained(5000);
    wait_core(300);
    if (rx_expect_len.size() > 0) begin
      fail($sformatf("case %s: %0d frames not delivered", name, rx_expect_len.size()));
    end
    for (int n = CNT_RX_FRAMES; n <= CNT_RX_SYNC_LOSSES; n++) begin
      counter_expect(n, rx_case_mem[3 + n], rx_case_mem[3 + n]);
    end
    reg_rd(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("STATUS shows RX_SYNC after the stream ended in zeros");
    end
    irq_status_expect({rx_case_mem[3 + CNT_RX_UNCORRECTABLE] != 0, 1'b0, rx_case_mem[3 + CNT_RX_OVERFLOW] != 0,
                       rx_case_mem[3 + CNT_RX_SYNC_LOSSES] != 0});
    rx_mode = RX_QUIET;
  endtask

  task automatic run_rx_headers();
    start_run(60.0);
    rx_ready_mode = READY_RANDOM;
    rx_ready_pct = 90;
    play_case("rx_headers", case_full_pct, case_half_pct);
    note("core reset between the cases");
    core_reset_pulse(40.0);
    wait_core(45);

    // The model works out the backlog's room in this case for one beat a cycle
    play_case("rx_frames", 100, 0);
  endtask

  // rx_rates: short frames beyond one word a cycle, idle runs, a stalled client

  task automatic run_rx_rates();
    int delivered_before;
    int sent_before;
    int dropped_before;
    start_run(60.0);
    rx_type = 16'($urandom);
    set_type(rx_type);
    wait_core(60);
    rx_ready_mode = READY_ALWAYS;
    rx_start(70, 0, 16);

    note("one-byte frames at 70% fill");
    rx_drop_ok = 1'b0;
    delivered_before = rx_delivered;
    for (int i = 0; i < 1500; i++) begin
      wait_rx_room(2048);
      rx_put_frame(1, FRAME_GOOD);
    end
    rx_marker(5000);
    note($sformatf("%0d of 1500 one-byte frames delivered", rx_delivered - delivered_before - 1));
    if (rx_delivered - delivered_before < 150) begin
      fail("fewer than one in ten one-byte frames delivered");
    end

    note("65-byte frames on a full line");
    rx_full_pct = 100;
    delivered_before = rx_delivered;
    for (int i = 0; i < 400; i++) begin
      wait_rx_room(2048);
      rx_put_frame(65, FRAME_GOOD);
    end
    rx_marker(5000);
    note($sformatf("%0d of 400 65-byte frames delivered", rx_delivered - delivered_before - 1));
    if (rx_delivered - delivered_before < 200) begin
      fail("fewer than half of the 65-byte frames delivered");
    end

    note("idle runs at 75% fill, nothing may be lost");
    rx_drop_ok = 1'b0;
    rx_full_pct = 75;
    for (int i = 0; i < 80; i++) begin
      wait_rx_room(2048);
      rx_put_idles($urandom_range(200, 16));
      rx_put_frame($urandom_range(1500, 40), FRAME_GOOD);
    end
    rx_marker(8000);

    note("1,500-byte frames while the client holds tready low");
    rx_drop_ok = 1'b1;
    rx_full_pct = 100;
    rx_ready_mode = READY_HOLD;
    sent_before = rx_frames_sent;
    dropped_before = rx_skipped + rx_cut;
    for (int i = 0; i < 16; i++) begin
      rx_put_frame(1500, FRAME_GOOD);
    end
    wait_rx_room(0);
    wait_core(300);
    rx_ready_mode = READY_ALWAYS;
    rx_marker(5000);
    note($sformatf("%0d frames cut short, %0d dropped so far", rx_cut, rx_skipped));
    if (rx_skipped + rx_cut - dropped_before < 4) begin
      fail("a full FIFO lost fewer than four 1,500-byte frames of sixteen");
    end

    note("PLI 4 frames, control frames and payload header faults at 70% fill");
    rx_drop_ok = 1'b0;
    rx_full_pct = 70;
    for (int i = 0; i < 30; i++) begin
      wait_rx_room(2048);
      rx_put_frame(4, FRAME_CONTROL);
      rx_put_frame($urandom_range(300, 1), FRAME_GOOD);
      rx_put_frame(1 + i % 3, FRAME_CONTROL);
      rx_put_idles(2);
      if (i % 5 == 0) begin
        rx_put_frame(40, FRAME_THEC);
        rx_put_frame(40, FRAME_OTHER_TYPE);
      end
      rx_put_frame($urandom_range(100, 1), FRAME_GOOD);
    end
    rx_marker(5000);

    note("a 20,000-byte frame through the FIFO");
    rx_put_frame(20000, FRAME_GOOD);
    rx_put_idles(8);
    rx_put_frame(64, FRAME_GOOD);
    rx_flush(20000);
    check_rx_counts(1);
    irq_status_expect(4'b1011);
  endtask

  // fifo_pauses: random read pauses on both FIFOs at full write rate

  task automatic run_fifo_pauses();
    int frames;
    start_run(60.0);
    rx_type = 16'($urandom);
    set_type(rx_type);
    wait_core(60);
    tx_run = 1'b1;
    tx_valid_pct = 100;
    tx_req_mode = REQ_RANDOM;
    tx_req_full_pct = 40;
    tx_req_half_pct = 35;
    tx_req_illegal_pct = 0;
    rx_ready_mode = READY_RANDOM;
    rx_drop_ok = 1'b1;
    rx_start(100, 0, 16);
    note("both FIFOs written at full rate, read with random pauses");
    frames = 0;
    for (int i = 0; i < 300; i++) begin
      wait_tx_room(4);
      if (i % 50 < 10) begin
        tx_job($urandom_range(32, 1), -1, 1'b0);
      end else begin
        tx_random_job(1500, 0);
      end
      if (i % 40 == 0) begin
        rx_ready_pct = (i % 80 == 0) ? 55 : 90;
        tx_req_full_pct = (i % 80 == 0) ? 20 : 60;
      end
      while (rx_line.size() < 4096) begin
        rx_put_frame((frames % 3 == 0) ? $urandom_range(1500, 200) : 1500, FRAME_GOOD);
        frames++;
      end
      @(posedge core_clk);
    end
    rx_ready_pct = 95;
    rx_marker(10000);

    note("a full RX FIFO holding a few long frames");
    rx_ready_mode = READY_HOLD;
    rx_drop_ok = 1'b1;
    for (int i = 0; i < 6; i++) begin
      rx_put_frame(4000, FRAME_GOOD);
    end
    for (int i = 0; i < 40; i++) begin
      rx_put_frame($urandom_range(64, 1), FRAME_GOOD);
      rx_put_idles(1);
    end
    wait_rx_room(0);
    wait_core(200);
    rx_ready_mode = READY_RANDOM;
    rx_ready_pct = 70;
    rx_marker(10000);
    for (int i = 0; i < 40; i++) begin
      rx_drop_ok = 1'b0;
      rx_put_frame($urandom_range(300, 1), FRAME_GOOD);
      rx_put_idles(30);
    end

    tx_req_mode = REQ_FULL;
    wait_until_tx_sent(40000);
    check_tx_build_counts();
    rx_ready_mode = READY_ALWAYS;
    rx_flush(20000);
    check_rx_counts(1);
  endtask

  // registers: reset values, masks, payload type rewrites, interrupts

  task automatic check_tx_frames_read();
    logic [31:0] value;
    int low;
    int high;
    low = tx_frames_line;
    counter_read(CNT_TX_FRAMES, value);
    high = tx_good_frames;
    if (value < low || value > high) begin
      fail($sformatf("TX_FRAMES reads %0d during traffic, expected %0d to %0d", value, low, high));
    end
  endtask

  // Read TX_IDLES while the framer asks for 32 bytes in every cycle and no client frame waits, so
  // that the count grows by exactly 8 in each core cycle. Every read must then return the count at
  // the same number of core cycles after its request toggle, whichever way the toggle flips.
  task automatic check_snapshot_cycle();
    logic [31:0] value;
    longint offset;
    longint lowest;
    longint highest;
    tx_req_mode = REQ_FULL;
    wait_core(300);
    for (int i = 0; i < 8; i++) begin
      counter_read(CNT_TX_IDLES, value);
      offset = longint'(value) - 8 * reg_request_cycle;
      if (i == 0 || offset < lowest) begin
        lowest = offset;
      end
      if (i == 0 || offset > highest) begin
        highest = offset;
      end
      note($sformatf("TX_IDLES reads %0d, requested at core cycle %0d, offset %0d", value, reg_request_cycle, offset));
    end
    if (highest - lowest > 8) begin
      fail($sformatf("TX_IDLES snapshots lie %0d to %0d idles from their requests, more than one core cycle apart",
                     lowest, highest));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] previous;
    logic [15:0] next_type;
    start_run(60.0);

    note("reset values");
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CONTROL, 32'h3);
    reg_expect(ADDR_PAYLOAD_TYPE, 32'h1);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    for (int n = 0; n < 11; n++) begin
      counter_expect(n, (n == CNT_TX_IDLES) ? 48 : 0, (n == CNT_TX_IDLES) ? 48 : 0);
    end

    note("unlisted addresses and bits");
    for (int a = 6; a < 16; a++) begin
      reg_expect(8'(a), 32'h0);
    end
    reg_expect(8'h1B, 32'h0);
    reg_expect(8'h1F, 32'h0);
    reg_expect(8'h20, 32'h0);
    reg_expect(8'h83, 32'h0);
    reg_expect(8'hFF, 32'h0);
    reg_wr(8'h06, 32'hFFFF_FFFF);
    reg_wr(8'h1B, 32'hFFFF_FFFF);
    reg_wr(8'hFF, 32'hFFFF_FFFF);
    reg_wr(ADDR_ID, 32'h0);
    reg_wr(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_wr(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_wr(ADDR_COUNTER + 8'(CNT_TX_FRAMES), 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CONTROL, 32'h3);
    reg_expect(ADDR_PAYLOAD_TYPE, 32'h1);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    counter_expect(CNT_TX_FRAMES, 0, 0);
    reg_wr(ADDR_CONTROL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CONTROL, 32'h0);
    reg_wr(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h3);
    reg_wr(ADDR_IRQ_ENABLE, 32'hFFFF_FFF0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    reg_wr(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'hF);
    reg_wr(ADDR_IRQ_ENABLE, 32'h0);
    reg_wr(ADDR_PAYLOAD_TYPE, 32'hABCD_1234);
    tx_types.push_back(16'h1234);
    tx_type_programmed = 16'h1234;
    reg_expect(ADDR_PAYLOAD_TYPE, 32'h0000_1234);
    rx_type = 16'h1234;

    note("counter snapshot cycle");
    check_snapshot_cycle();

    note("RX_SYNC and RX_ENABLE");
    rx_ready_mode = READY_RANDOM;
    rx_ready_pct = 80;
    rx_start(60, 20, 16);
    wait_core(200);
    reg_rd(ADDR_STATUS, value);
    if (value !== 32'h1) begin
      fail($sformatf("STATUS reads %08h in SYNC, expected 00000001", value));
    end
    reg_wr(ADDR_CONTROL, 32'h1);
    wait_core(40);
    for (int i = 0; i < 10; i++) begin
      rx_put_frame($urandom_range(200, 1), FRAME_UNCOUNTED);
      rx_put_idles(4);
    end
    wait_rx_room(0);
    wait_core(100);
    reg_wr(ADDR_CONTROL, 32'h3);
    wait_core(40);
    for (int i = 0; i < 10; i++) begin
      rx_put_frame($urandom_range(200, 1), FRAME_GOOD);
      rx_put_idles(4);
    end
    wait_rx_drained(5000);

    note("payload type rewritten in mid-traffic");
    tx_run = 1'b1;
    tx_valid_pct = 80;
    tx_req_mode = REQ_RANDOM;
    tx_req_full_pct = 60;
    tx_req_half_pct = 20;
    feeding = 1'b1;
    fork
      while (feeding) begin
        if (tx_job_bytes.size() < 3) begin
          tx_random_job(1500, 5);
        end
        @(posedge core_clk);
      end
    join_none
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 12; i++) begin
        rx_put_frame($urandom_range(600, 1), FRAME_GOOD);
        rx_put_idles($urandom_range(6, 0));
      end
      check_tx_frames_read();
      wait_rx_room(0);
      wait_core(20);
      rx_old_type = rx_type;
      next_type = 16'($urandom);
      if (k == 3) begin
        set_type(16'($urandom));
      end
      set_type(next_type);
      reg_expect(ADDR_PAYLOAD_TYPE, {16'h0, next_type});
      wait_core(60);
      rx_type = next_type;
      rx_put_frame($urandom_range(100, 1), FRAME_OLD_TYPE);
    end
    wait_rx_drained(5000);
    feeding = 1'b0;
    wait_until_tx_sent(20000);
    check_tx_frames_read();

    note("interrupts: sync loss and header error pairs");
    reg_wr(ADDR_IRQ_ENABLE, 32'hF);
    check_irq(1'b0);
    counter_read(CNT_RX_SYNC_LOSSES, previous);
    rx_put_idles(8);
    rx_put_broken_idle();
    rx_put_idles(2);
    rx_put_broken_idle();
    rx_put_idles(16);
    rx_hunt_starts += 2;
    wait_rx_room(0);
    wait_core(100);
    irq_status_expect(4'b1001);
    check_irq(1'b1);
    counter_expect(CNT_RX_SYNC_LOSSES, previous + 2, previous + 2);
    reg_wr(ADDR_IRQ_STATUS, 32'h1);
    irq_status_expect(4'b1000);
    check_irq(1'b1);
    reg_wr(ADDR_IRQ_STATUS, 32'h8);
    irq_status_expect(4'b0000);
    check_irq(1'b0);
    wait_reg(20);
    irq_status_expect(4'b0000);

    note("interrupts: RX overflow pair");
    rx_ready_mode = READY_HOLD;
    rx_drop_ok = 1'b1;
    rx_full_pct = 100;
    for (int i = 0; i < 20; i++) begin
      rx_put_frame(1000, FRAME_GOOD);
    end
    wait_rx_room(0);
    wait_core(200);
    irq_status_expect(4'b0010);
    reg_wr(ADDR_IRQ_STATUS, 32'h2);
    irq_status_expect(4'b0000);
    wait_reg(20);
    irq_status_expect(4'b0000);
    check_irq(1'b0);
    counter_read(CNT_RX_OVERFLOW, previous);
    rx_put_frame(1, FRAME_GOOD);
    rx_put_frame(1, FRAME_GOOD);
    wait_rx_room(0);
    wait_core(100);
    irq_status_expect(4'b0010);
    check_irq(1'b1);
    counter_expect(CNT_RX_OVERFLOW, previous + 2, previous + 2);

    note("interrupts: events while the clear is in progress");
    feeding = 1'b1;
    fork
      while (feeding) begin
        if (rx_line.size() < 64) begin
          rx_put_frame(1, FRAME_GOOD);
        end
        @(posedge core_clk);
      end
    join_none
    wait_core(100);
    reg_wr(ADDR_IRQ_STATUS, 32'h2);
    wait_core(200);
    feeding = 1'b0;
    irq_status_expect(4'b0010);
    check_irq(1'b1);
    rx_ready_mode = READY_ALWAYS;
    rx_marker(5000);
    reg_wr(ADDR_IRQ_STATUS, 32'h2);
    irq_status_expect(4'b0000);

    note("interrupts: TX overflow and the enables");
    tx_req_mode = REQ_FULL;
    tx_valid_pct = 100;
    tx_job(16400, -1, 1'b0);
    tx_job(100, -1, 1'b0);
    wait_until_tx_sent(5000);
    irq_status_expect(4'b0100);
    reg_wr(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(1'b0);
    reg_wr(ADDR_IRQ_ENABLE, 32'h4);
    check_irq(1'b1);
    reg_wr(ADDR_IRQ_STATUS, 32'h4);
    irq_status_expect(4'b0000);
    check_irq(1'b0);

    check_tx_build_counts();
    counter_expect(CNT_TX_ERRORED, tx_errored_frames, tx_errored_frames);
    counter_expect(CNT_TX_OVERFLOW, 1, 1);
    rx_flush(20000);
    check_rx_counts(3);
  endtask

  // resets: each domain alone and both, at the minimum length, across transfers

  // The run starts from the simulator's default state, because the RTL's assertions would fire
  // before reset acts from a random one. A random start state is instead made by resetting in
  // the middle of random traffic, as every reset after the first one does. Gate-level runs cover
  // random and all-ones starts on the netlists.

  // Reset the bench's view after a core reset
  task automatic after_core_reset();
    rx_counts_clear();
    rx_mode = RX_QUIET;
  endtask

  // Check that line bytes sent during a core reset left no trace in the RX path
  // The framer must have been quiet since the reset ended, so the delineator is still in HUNT
  // and has accepted no header.
  task automatic check_rx_after_reset();
    logic [31:0] value;
    reg_rd(ADDR_STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("STATUS reads %08h after a core reset with no line bytes since, expected 00000000", value));
    end
    counter_expect(CNT_RX_IDLES, 0, 0);
  endtask

  task automatic quick_traffic(input int frames);
    logic [31:0] value;
    for (int i = 0; i < frames; i++) begin
      tx_job($urandom_range(300, 1), -1, 1'b0);
      rx_put_frame($urandom_range(300, 1), FRAME_GOOD);
      rx_put_idles(2);
    end
    wait_until_tx_sent(10000);
    wait_rx_drained(10000);
    if (rx_expect_len.size() > 0) begin
      fail($sformatf("%0d RX frames not delivered after the reset, the first of %0d bytes", rx_expect_len.size(),
                     rx_expect_len[0]));
      counter_read(CNT_RX_OVERFLOW, value);
      note($sformatf("RX_OVERFLOW reads %0d", value));
    end
  endtask

  // First transfers after a reset at its minimum length. Cycle n ends with the nth rising edge after
  // the reset input rises, and the framer asks from cycle 33 in every run (tx_req_first).
  localparam int RX_FIRST = 5;
  localparam int TX_READY_FIRST = 6;
  localparam int REG_FIRST = 4;

  task automatic check_first_cycles();
    int ready_cycle;
    int ack_cycle;
    logic [31:0] value;

    note("first cycles after a core reset");
    tx_req_mode = REQ_FULL;
    tx_run = 1'b1;
    tx_valid_pct = 100;
    rx_ready_mode = READY_ALWAYS;
    core_reset_pulse(40.0);
    after_core_reset();
    rx_line_clear();
    rx_scramble = '0;
    rx_put_idles(16);
    rx_hunt_starts++;
    rx_auto_idle = 1'b0;
    rx_first_cycle = RX_FIRST;
    rx_early_beat = 1'b1;
    rx_mode = RX_AFTER_RESET;
    tx_job(100, -1, 1'b0);
    ready_cycle = 0;
    while (core_high_edges < 40) begin
      @(negedge core_clk);
      if (ready_cycle == 0 && client_tx_tready === 1'b1) begin
        ready_cycle = core_high_edges + 1;
      end
    end
    if (ready_cycle != TX_READY_FIRST) begin
      fail($sformatf("client_tx_tready first high in cycle %0d after the core reset, expected %0d", ready_cycle,
                     TX_READY_FIRST));
    end
    wait_until_tx_sent(2000);
    wait_rx_drained(2000);
    wait_core(200);
    rx_mode = RX_QUIET;

    // The early beat of idles in cycle RX_FIRST - 1 would add 8 idles, and a lost first beat would remove 8
    check_rx_counts(1);
    counter_expect(CNT_TX_FRAMES, 1, 1);

    note("first cycles after a register reset");
    for (int early = 1; early >= 0; early--) begin
      reg_reset_pulse(40.0);
      while (reg_high_edges + 1 != REG_FIRST - early) begin
        @(negedge reg_clk);
      end
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDR_ID;
      ack_cycle = 0;
      while (ack_cycle == 0) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) begin
          ack_cycle = reg_high_edges + 1;
          value = reg_rdata;
        end
        if (reg_high_edges > 40) begin
          break;
        end
      end
      if (ack_cycle != REG_FIRST + 2 || value !== ID_VALUE) begin
        fail($sformatf("a read of ID driven from cycle %0d after the register reset is acknowledged in cycle %0d with %08h, expected cycle %0d",
                       REG_FIRST - early, ack_cycle, value, REG_FIRST + 2));
      end
      @(negedge reg_clk);
      reg_req = 1'b0;
      wait_reg(4);
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [15:0] type_a;
    logic [15:0] type_b;
    realtime fall_time;
    realtime rise_time;
    realtime ack_time;

    note("both resets together at 40 ns");
    start_run(40.0);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CONTROL, 32'h3);
    reg_expect(ADDR_PAYLOAD_TYPE, 32'h1);
    type_a = 16'($urandom);
    set_type(type_a);
    rx_type = type_a;
    wait_core(60);
    tx_run = 1'b1;
    tx_valid_pct = 80;
    tx_req_mode = REQ_RANDOM;
    tx_req_full_pct = 50;
    tx_req_half_pct = 30;
    rx_ready_mode = READY_RANDOM;
    rx_ready_pct = 90;
    rx_start(60, 20, 16);
    quick_traffic(20);

    note("core reset alone in mid-traffic");
    reg_wr(ADDR_IRQ_ENABLE, 32'hF);
    rx_put_broken_idle();
    rx_put_idles(8);
    tx_job(100, 1, 1'b0);
    for (int i = 0; i < 20; i++) begin
      tx_job($urandom_range(1500, 1), -1, 1'b0);
      rx_put_frame($urandom_range(1500, 1), FRAME_GOOD);
    end
    wait_core(300);
    irq_status_expect(4'b1001);
    check_irq(1'b1);
    fork
      core_reset_pulse(200.0);
      begin
        wait_core(60);
        reg_expect(ADDR_CONTROL, 32'h3);
        reg_rd(ADDR_STATUS, value);
        if (value[1] !== 1'b1) begin
          fail($sformatf("STATUS reads %08h during a core reset", value));
        end
      end
    join
    after_core_reset();
    tx_job(500, -1, 1'b0);
    wait_core(60);
    check_rx_after_reset();
    rx_start(60, 20, 64);
    counter_expect(CNT_TX_ERRORED, 0, 0);
    irq_status_expect(4'b0000);
    check_irq(1'b0);
    quick_traffic(20);
    check_tx_build_counts();
    rx_flush(10000);
    check_rx_counts(1);

    note("register reset alone in mid-traffic");
    rx_resume();
    wait_core(100);
    irq_status_expect(4'b1001);
    check_irq(1'b1);
    for (int i = 0; i < 10; i++) begin
      tx_job($urandom_range(1500, 1), -1, 1'b0);
    end

    // The core switches to the default type at a frame boundary once the register side is back
    tx_type_programmed = 16'h0001;
    tx_types.push_back(16'h0001);
    fork
      reg_reset_pulse(40.0);
      begin
        wait_reg(2);
        reg_expect(ADDR_CONTROL, 32'h3);
      end
    join
    reg_expect(ADDR_PAYLOAD_TYPE, 32'h1);
    check_irq(1'b0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    irq_status_expect(4'b1001);
    wait_core(100);
    rx_old_type = rx_type;
    rx_type = 16'h0001;
    rx_put_frame(50, FRAME_OLD_TYPE);
    quick_traffic(10);
    counter_expect(CNT_TX_FRAMES, tx_frames_line, tx_frames_line);

    note("two payload type writes, then a core reset alone");
    type_a = 16'($urandom);
    type_b = 16'($urandom);
    set_type(type_a);
    set_type(type_b);
    core_reset_pulse(40.0);
    after_core_reset();
    wait_core(45);
    rx_type = type_b;
    rx_start(60, 20, 16);
    reg_expect(ADDR_PAYLOAD_TYPE, {16'h0, type_b});
    quick_traffic(5);

    note("a counter read pending across a core reset, in each cycle of the transfer");
    tx_req_mode = REQ_FULL;
    for (int k = 0; k < 12; k++) begin
      int previous;
      tx_job(40, -1, 1'b0);
      wait_until_tx_sent(2000);
      wait_core(20);
      previous = tx_frames_line;
      fork
        begin
          counter_read(CNT_TX_FRAMES, value);
          ack_time = reg_ack_rose;
        end
        begin
          wait_reg(k);
          #((k * 0.41) * 1ns);
          core_reset_pulse(40.0);
          rise_time = $realtime;
        end
      join
      if (ack_time < rise_time && value !== 32'(previous)) begin
        fail($sformatf("counter read acknowledged previous the reset ended reads %0d, expected %0d", value,
                       previous));
      end
      if (ack_time >= rise_time && value !== 32'h0) begin
        fail($sformatf("counter read pending across a core reset returns %0d, expected 0", value));
      end
      after_core_reset();
      wait_core(45);
    end
    rx_start(60, 20, 16);

    note("resets at the minimum length in each cycle of a transfer");
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 8; k++) begin
        logic [15:0] written;
        logic [31:0] read_type;
        int previous;
        realtime ack_edge;
        written = 16'($urandom);
        previous = rx_delivered;
        fork
          begin
            if (k % 2 == 0) begin
              reg_wr(ADDR_PAYLOAD_TYPE, {16'h0, written});
            end else begin
              counter_read(CNT_RX_FRAMES, value);
            end
            ack_time = reg_ack_rose;
          end
          begin
            wait_reg(k / 2);
            #((k * 0.63) * 1ns);
            fall_time = $realtime;
            if (kind == 0) begin
              reg_reset_pulse(40.0);
            end else begin
              fork
                core_reset_pulse(40.0);
                reg_reset_pulse(40.0);
              join
            end
            rise_time = $realtime;
          end
        join
        if (kind == 1) begin
          after_core_reset();
        end
        wait_core(100);

        // A write whose acknowledge rose before the reset acted is undone by it
        ack_edge = reg_ack_rose;
        reg_rd(ADDR_PAYLOAD_TYPE, read_type);
        if (k % 2 == 0) begin
          if (ack_edge < fall_time && read_type !== 32'h1) begin
            fail($sformatf("PAYLOAD_TYPE reads %08h after a reset that followed its write", read_type));
          end
          if (ack_edge > fall_time + 12.0ns && read_type !== {16'h0, written}) begin
            fail($sformatf("PAYLOAD_TYPE reads %08h, the write held across the reset was %04h (reset at %0.2f ns, acknowledge at %0.2f ns)",
                           read_type, written, fall_time, ack_edge));
          end
          if (read_type !== 32'h1 && read_type !== {16'h0, written}) begin
            fail($sformatf("PAYLOAD_TYPE reads %08h after a reset", read_type));
          end
        end else begin
          if (read_type !== 32'h1) begin
            fail($sformatf("PAYLOAD_TYPE reads %08h after a register reset", read_type));
          end
          if (kind == 0 && value !== 32'(previous)) begin
            fail($sformatf("RX_FRAMES reads %0d across a register reset, expected %0d", value, previous));
          end
          if (kind == 1 && ack_time < rise_time && value !== 32'(previous)) begin
            fail($sformatf("RX_FRAMES read previous the resets reads %0d, expected %0d", value, previous));
          end
          if (kind == 1 && ack_time >= rise_time && value !== 32'h0) begin
            fail($sformatf("RX_FRAMES read across both resets reads %0d, expected 0", value));
          end
        end
        tx_type_programmed = read_type[15:0];
        tx_types.push_back(tx_type_programmed);
        rx_old_type = rx_type;
        rx_type = tx_type_programmed;
        reg_expect(ADDR_IRQ_ENABLE, 32'h0);
        if (kind == 1) begin
          irq_status_expect(4'b0000);
          rx_start(60, 20, 16);
        end
        check_irq(1'b0);
        quick_traffic(2);
      end
    end
    check_tx_build_counts();
    rx_flush(10000);

    check_first_cycles();
  endtask

  // loopback: the TX line fed back to RX

  task automatic run_loopback();
    logic [15:0] type_value;
    start_run(60.0);
    type_value = 16'($urandom);
    set_type(type_value);
    wait_core(60);
    loopback = 1'b1;
    rx_mode = RX_LOOP;
    rx_ready_mode = READY_RANDOM;
    rx_ready_pct = 85;
    tx_req_mode = REQ_RANDOM;
    tx_req_full_pct = 35;
    tx_req_half_pct = 35;
    tx_req_illegal_pct = 5;
    tx_valid_pct = 50;
    tx_run = 1'b1;
    note("random frames through TX and back through RX");
    for (int i = 0; i < 300; i++) begin
      wait_tx_room(4);
      tx_random_job(2000, 8);
    end
    wait_until_tx_sent(40000);
    wait_rx_drained(20000);
    if (rx_expect_len.size() > 0) begin
      fail($sformatf("%0d looped frames not delivered", rx_expect_len.size()));
    end
    if (rx_delivered + rx_skipped != tx_good_frames || rx_skipped != rx_shift_drops + rx_room_drops || rx_cut != 0) begin
      fail($sformatf("%0d frames looped, %0d delivered (%0d cut short), %0d dropped, %0d of them behind another frame's shift",
                     tx_good_frames, rx_delivered, rx_cut, rx_skipped, rx_shift_drops));
    end
    counter_expect(CNT_TX_FRAMES, tx_good_frames, tx_good_frames);
    counter_expect(CNT_RX_FRAMES, rx_delivered, rx_delivered);
    counter_expect(CNT_TX_ERRORED, tx_errored_frames, tx_errored_frames);
    counter_expect(CNT_RX_OVERFLOW, rx_skipped, rx_skipped);
    counter_expect(CNT_RX_DISCARDS, 0, 0);
    counter_expect(CNT_RX_CORRECTED, 0, 0);
    counter_expect(CNT_RX_UNCORRECTABLE, 0, 0);
    counter_expect(CNT_RX_SYNC_LOSSES, 0, 0);
    note($sformatf("%0d frames looped back, %0d delivered, %0d dropped for backlog room, %0d behind another frame's shift, %0d errored frames not sent",
                   tx_good_frames, rx_delivered, rx_room_drops, rx_shift_drops, tx_errored_frames));
  endtask

  // rx_keep: the byte shifter after a drop for room, and one free FIFO word behind a stalled client

  localparam int RX_FIFO_WORDS = 512;
  localparam int RX_EGRESS_WORDS = 4;
  localparam int RX_QUEUE_ENTRIES = 256;

  // Work out the frames kept whole and cut short behind a stalled client. A frame is kept with a
  // free queue entry and one free FIFO word. The egress takes the first words, and a frame whose
  // last word has left for the egress holds no entry.
  function automatic void rx_stalled_expect(input int sizes [$], output int whole, output int cut,
                                            output int cut_bytes);
    int stored;
    int entries;
    int words;
    int free;
    whole = 0;
    cut = 0;
    cut_bytes = 0;
    stored = 0;
    entries = 0;
    foreach (sizes[i]) begin
      words = (sizes[i] + 31) / 32;
      free = RX_FIFO_WORDS + RX_EGRESS_WORDS - stored;
      if (entries < RX_QUEUE_ENTRIES && free > 0) begin
        if (words > free) begin
          cut++;
          cut_bytes = 32 * free;
          words = free;
        end else begin
          whole++;
        end
        stored += words;
        if (stored > RX_EGRESS_WORDS) begin
          entries++;
        end
      end
    end
  endfunction

  task automatic rx_stalled_case(input int first_bytes, input int first_frames, input int second_bytes,
                                 input int second_frames);
    int sizes [$];
    int whole;
    int cut;
    int cut_bytes;
    int delivered_before;
    int cut_before;
    int index_before;
    int got_whole;
    int got_cut;
    string what;
    logic [31:0] overflow_before;
    logic [31:0] value;
    for (int i = 0; i < first_frames; i++) begin
      sizes.push_back(first_bytes);
    end
    for (int i = 0; i < second_frames; i++) begin
      sizes.push_back(second_bytes);
    end
    rx_stalled_expect(sizes, whole, cut, cut_bytes);
    what = (second_frames > 0) ? $sformatf("%0d frames of %0d bytes and %0d of %0d bytes", first_frames, first_bytes,
                                           second_frames, second_bytes) :
                                 $sformatf("%0d frames of %0d bytes", first_frames, first_bytes);
    note($sformatf("%s with client_rx_tready low, %0d should stay whole and %0d be cut short", what, whole, cut));
    counter_read(CNT_RX_OVERFLOW, overflow_before);
    delivered_before = rx_delivered;
    cut_before = rx_cut;
    index_before = rx_expect_index + rx_expect_len.size();
    rx_first_skip = -1;
    rx_cut_bytes = 0;

    // Hold tready low, send every frame with a beat of idles behind it, then release tready
    rx_ready_mode = READY_HOLD;
    rx_drop_ok = 1'b1;
    rx_put_idles(8);
    foreach (sizes[i]) begin
      rx_put_frame(sizes[i], FRAME_GOOD);
      rx_put_idles(8);
    end
    wait_rx_room(0);
    wait_core(200);
    rx_ready_mode = READY_ALWAYS;
    rx_marker(4000);

    got_cut = rx_cut - cut_before;
    got_whole = rx_delivered - delivered_before - 1 - got_cut;
    if (got_whole != whole || got_cut != cut) begin
      fail($sformatf("%s behind a held client_rx_tready: %0d delivered whole and %0d cut short, expected %0d whole and %0d cut short",
                     what, got_whole, got_cut, whole, cut));
    end else if (cut > 0 && rx_cut_bytes != cut_bytes) begin
      fail($sformatf("%s behind a held client_rx_tready: the frame cut short has %0d bytes, expected %0d", what,
                     rx_cut_bytes, cut_bytes));
    end
    if (rx_first_skip >= 0 && rx_first_skip - index_before != whole + cut) begin
      fail($sformatf("%s behind a held client_rx_tready: frame %0d of them was dropped, expected the first %0d kept",
                     what, rx_first_skip - index_before + 1, whole + cut));
    end
    counter_read(CNT_RX_OVERFLOW, value);
    if (value - overflow_before != sizes.size() - whole) begin
      fail($sformatf("%s behind a held client_rx_tready: RX_OVERFLOW rose by %0d, expected %0d", what,
                     value - overflow_before, sizes.size() - whole));
    end
  endtask

  task automatic run_rx_keep();
    int sizes [7] = '{4, 12, 4, 12, 4, 4, 40};
    longint first_id;
    logic [31:0] value;
    start_run(60.0);
    rx_type = 16'h0001;
    set_type(rx_type);
    wait_core(60);
    rx_ready_mode = READY_ALWAYS;
    rx_drop_ok = 1'b0;

    // Run the shifter case first, because its frames are placed by line byte from the core reset.
    // The frames start at line byte 664, so that beats 21 to 23 each begin with a 4-byte frame.
    note("short frames after 166 idles, the sixth dropped for room in line beat 23");
    rx_start(100, 0, 166);
    first_id = rx_expect_next;
    foreach (sizes[i]) begin
      rx_put_frame(sizes[i], FRAME_GOOD);
    end
    wait_rx_room(0);
    wait_core(200);

    // Check that the bench judges the frames as the keep or drop table does
    if (!rx_room_outcome.exists(first_id + 5) || rx_room_outcome[first_id + 5] != PREDICT_ROOM ||
        !rx_room_outcome.exists(first_id + 6) || rx_room_outcome[first_id + 6] != PREDICT_KEEP) begin
      fail("the bench does not judge the 4-byte frame in line beat 23 dropped for room and the 40-byte frame after it kept");
    end
    if (rx_delivered != 6) begin
      fail($sformatf("%0d of the 7 frames delivered, expected 6 (only the 4-byte frame whose client bytes begin at byte 12 of line beat 23 dropped, for room)",
                     rx_delivered));
    end
    counter_read(CNT_RX_OVERFLOW, value);
    if (value != 1) begin
      fail($sformatf("RX_OVERFLOW reads %0d, expected 1", value));
    end
    rx_flush(2000);
    check_rx_counts(1);

    // Reset the core alone before the stalled client cases, so that they start from an empty RX
    // path and cleared counters, and a frame lost above cannot be taken for one of theirs
    core_reset_pulse(40.0);
    after_core_reset();
    wait_core(60);
    rx_start(100, 0, 8);
    rx_stalled_case(64, 300, 0, 0);
    rx_stalled_case(33, 300, 0, 0);
    rx_stalled_case(160, 120, 0, 0);
    rx_stalled_case(96, 171, 20, 6);
    rx_flush(4000);
    check_rx_counts(1);
  endtask

  // tx_type: every frame built after a payload type load carries the new type

  // Find the first frame on the line from a frame number on whose type differs from the value
  function automatic int line_type_mismatch(input int first, input logic [15:0] value, output string seen);
    for (int frame = first; frame <= tx_frames_line; frame++) begin
      if (!tx_line_type.exists(frame) || tx_line_type[frame] !== value) begin
        seen = tx_line_type.exists(frame) ? $sformatf("TX frame %0d carries type %04h, expected %04h", frame,
                                                      tx_line_type[frame], value) :
                                            $sformatf("TX frame %0d was not seen on the line", frame);
        return frame;
      end
    end
    return 0;
  endfunction

  task automatic run_tx_type();
    logic [15:0] type_value;
    logic [31:0] built;
    int first;
    int waited;
    int bad_trials;
    int sizes [6];
    string seen;
    string example;
    start_run(60.0);
    set_type(16'h0001);
    wait_core(60);
    tx_run = 1'b1;
    tx_valid_pct = 100;

    note("type loads while 40 frames wait and the framer asks in 10% of cycles");
    tx_req_mode = REQ_RANDOM;
    tx_req_full_pct = 5;
    tx_req_half_pct = 5;
    tx_req_illegal_pct = 0;
    feeding = 1'b1;
    fork
      while (feeding) begin
        if (tx_expect_len.size() + tx_job_bytes.size() + int'(tx_active) < 40) begin
          tx_job($urandom_range(100, 20), -1, 1'b0);
        end
        @(posedge core_clk);
      end
    join_none
    while (tx_expect_len.size() < 40) begin
      @(posedge core_clk);
    end

    // Frame n + 1 is built after the snapshot of n, which follows the load
    type_value = 16'h0001;
    bad_trials = 0;
    for (int trial = 0; trial < 15; trial++) begin
      type_value = type_value + 16'h1357;
      set_type(type_value);
      counter_read(CNT_TX_FRAMES, built);
      first = int'(built) + 1;
      waited = 0;
      while (tx_frames_line < first && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (line_type_mismatch(first, type_value, seen) != 0) begin
        if (bad_trials == 0) begin
          example = $sformatf("trial %0d: %s, and TX_FRAMES read %0d two reg_clk cycles after the write's acknowledge", trial,
                              seen, built);
        end
        bad_trials++;
      end
    end
    if (bad_trials > 0) begin
      fail($sformatf("PAYLOAD_TYPE written with frames waiting: a frame built after the load carries an earlier type in %0d of 15 trials, expected none (first in %s)",
                     bad_trials, example));
    end
    feeding = 1'b0;
    tx_req_mode = REQ_FULL;
    wait_until_tx_sent(4000);

    note("type loads while TX is disabled with frames waiting");
    bad_trials = 0;
    for (int trial = 0; trial < 8; trial++) begin
      sizes[0] = $urandom_range(700, 600);
      for (int i = 1; i < 6; i++) begin
        sizes[i] = $urandom_range(200, 150);
      end
      foreach (sizes[i]) begin
        tx_job(sizes[i], -1, 1'b0);
      end

      // Disable while the long frame is on the line and the short ones behind it are stored
      wait_core(30 + 2 * trial);
      reg_wr(ADDR_CONTROL, 32'h2);
      tx_off_from = tx_requested + 32 * 6 + 32 * 24;
      tx_off_to = 64'h7fff_ffff_ffff_ffff;
      wait_core(150);
      type_value = type_value + 16'h1357;
      set_type(type_value);
      wait_core(150);
      tx_off_to = tx_requested;
      first = tx_frames_line + 1;
      reg_wr(ADDR_CONTROL, 32'h3);
      wait_until_tx_sent(4000);
      tx_off_from = -1;
      note($sformatf("trial %0d: %0d frames waited through the pause", trial, tx_frames_line - first + 1));
      if (tx_frames_line < first) begin
        fail($sformatf("trial %0d: no frame waited through the pause", trial));
      end
      if (line_type_mismatch(first, type_value, seen) != 0) begin
        if (bad_trials == 0) begin
          example = $sformatf("trial %0d: %s, and frame %0d was the first sent after the pause", trial, seen, first);
        end
        bad_trials++;
      end
    end
    if (bad_trials > 0) begin
      fail($sformatf("PAYLOAD_TYPE written while TX_ENABLE was low: a frame sent after the pause carries the type from before it in %0d of 8 trials, expected none (first in %s)",
                     bad_trials, example));
    end
    check_tx_build_counts();
    counter_expect(CNT_TX_FRAMES, tx_frames_line, tx_frames_line);
  endtask

  // tx_rate: short frames on a full line leave one every (c + 8) / 32 cycles

  localparam int RATE_WAITING = 24;

  // Measure while at least RATE_WAITING frames wait; the line takes 32 bytes in every cycle
  task automatic rate_window_begin();
    tx_watch_frames = 0;
    tx_watch_idles = 0;
    tx_watch_first = 0;
    tx_watch_last = 0;
    tx_watch_waiting = RATE_WAITING;
  endtask

  // A frame of c bytes takes (c + 8) / 32 line beats and ceil(c / 32) FIFO words, and the FIFO
  // gives at most one word a cycle. Idle frames may only fill the line where the words bind.
  task automatic rate_window_end(input int bytes, input int min_frames);
    real per_frame;
    real line_beats;
    real expected;
    int words;
    tx_watch_waiting = 0;
    line_beats = real'(bytes + 8) / 32.0;
    words = (bytes + 31) / 32;
    expected = (line_beats > real'(words)) ? line_beats : real'(words);
    per_frame = (tx_watch_frames > 1) ? real'(tx_watch_last - tx_watch_first) / 32.0 / real'(tx_watch_frames - 1) : 0.0;
    note($sformatf("%0d-byte frames: %0d frames and %0d idle frames while %0d frames waited, one frame every %0.2f cycles (%0.2f line beats, %0d words)",
                   bytes, tx_watch_frames, tx_watch_idles, RATE_WAITING, per_frame, line_beats, words));
    if (tx_watch_frames < min_frames) begin
      fail($sformatf("%0d-byte frames: only %0d frames left while %0d frames waited, expected at least %0d",
                     bytes, tx_watch_frames, RATE_WAITING, min_frames));
    end else if ((line_beats >= real'(words) && tx_watch_idles > 0) || per_frame > expected + 0.01 ||
                 per_frame < expected - 0.01) begin
      fail($sformatf("%0d-byte frames on a full line: %0d frames and %0d idle frames while frames waited, one frame every %0.2f cycles; expected one every %0.2f cycles%s",
                     bytes, tx_watch_frames, tx_watch_idles, per_frame, expected,
                     (line_beats >= real'(words)) ? " and no idle frame" : ""));
    end
  endtask

  task automatic run_tx_rate();
    int waited;
    int sizes [7] = '{32, 96, 128, 1, 24, 33, 56};
    start_run(60.0);
    set_type(16'h0001);
    wait_core(60);
    tx_req_mode = REQ_FULL;
    tx_valid_pct = 100;
    tx_run = 1'b1;

    note("500 back-to-back 64-byte frames");
    rate_window_begin();
    for (int i = 0; i < 500; i++) begin
      tx_job(64, -1, 1'b0);
    end
    wait_until_tx_sent(5000);
    rate_window_end(64, 100);

    // Fill the queue with TX disabled, then measure while the client keeps offering
    foreach (sizes[k]) begin
      note($sformatf("%0d-byte frames from a full queue", sizes[k]));
      reg_wr(ADDR_CONTROL, 32'h2);
      for (int i = 0; i < 120; i++) begin
        tx_job(sizes[k], -1, 1'b0);
      end
      waited = 0;
      while (client_tx_tready !== 1'b0 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      rate_window_begin();
      reg_wr(ADDR_CONTROL, 32'h3);
      wait_until_tx_sent(5000);
      rate_window_end(sizes[k], 60);
    end
    check_tx_build_counts();
    counter_expect(CNT_TX_FRAMES, tx_good_frames, tx_good_frames);
  endtask

  // Main

  initial begin : main
    int watchdog_us;
    errors = 0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    tx_req_mode = REQ_OFF;
    tx_req_full_pct = 50;
    tx_req_half_pct = 25;
    tx_req_illegal_pct = 0;
    tx_slow_period = 4;
    tx_type_programmed = 16'h0001;
    tx_checker_reset();
    tx_frames_checked = 0;
    tx_max_outstanding = 0;
    tx_run = 1'b0;
    tx_valid_pct = 100;
    tx_active = 1'b0;
    tx_holding = 1'b0;
    tx_good_frames = 0;
    tx_errored_frames = 0;
    tx_oversize_frames = 0;
    tx_accepted_beats = 0;
    loopback = 1'b0;
    rx_mode = RX_QUIET;
    rx_full_pct = 100;
    rx_half_pct = 0;
    rx_auto_idle = 1'b1;
    rx_explicit = 0;
    rx_filling = 1'b0;
    rx_scramble = '0;
    rx_line_sent = 0;
    rx_line_pos = 0;
    rx_expect_base = 0;
    rx_expect_next = 0;
    rx_shift_beat = -1;
    rx_room_clear();
    rx_kept_start = -1;
    rx_file_bytes = 0;
    rx_file_pos = 0;
    rx_type = 16'h0001;
    rx_old_type = 16'h0001;
    rx_drop_ok = 1'b0;
    rx_counts_clear();
    rx_ready_mode = READY_ALWAYS;
    rx_ready_pct = 100;
    rx_pending = 1'b0;
    rx_beats = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("progress=%d", progress_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("case_full=%d", case_full_pct));
    void'($value$plusargs("case_half=%d", case_half_pct));
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
        finish_run();
      end
    join_none
    $display("[%s] start, core period %0.4f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "tx_mix": run_tx_mix();
      "rx_headers": run_rx_headers();
      "rx_rates": run_rx_rates();
      "fifo_pauses": run_fifo_pauses();
      "registers": run_registers();
      "resets": run_resets();
      "loopback": run_loopback();
      "rx_keep": run_rx_keep();
      "tx_type": run_tx_type();
      "tx_rate": run_tx_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("done: %0d TX frames checked on the line, %0d RX frames delivered", tx_frames_checked,
                   rx_delivered));
    finish_run();
  end

endmodule
