--- a/tb/elgon_gfpm_tb.sv
+++ b/tb/elgon_gfpm_tb.sv
@@ -736,6 +736,9 @@
   int           rx_discards_sent;
   logic [15:0]  rx_type;
   logic [15:0]  rx_old_type;
+  int           rx_pattern_beats;
+  int           rx_pattern_period;
+  int           rx_pattern_phase;
 
   byte unsigned rx_expect_data [$];
   int           rx_expect_len [$];
@@ -775,6 +778,16 @@
   bit           rx_overflow_may;
   logic [3:0]   irq_enable_written = '0;
 
+  // Step an even pattern that is true in beats cycles of every period
+  function automatic bit pattern_step(inout int phase, input int beats, input int period);
+    phase += beats;
+    if (phase >= period) begin
+      phase -= period;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   // Each expected frame has an id; rx_expect_base is the id at the head of the queue
   function automatic void rx_expect_frame(input byte unsigned data [], input int bytes, input bit drop_ok);
     for (int i = 0; i < bytes; i++) begin
@@ -880,6 +893,9 @@
     if (id >= rx_expect_base && id < rx_expect_next) begin
       rx_expect_beat[id - rx_expect_base] = (position % 32 == 0) ? -1 : position / 32;
       rx_expect_start[id - rx_expect_base] = position;
+      if (hold_check) begin
+        hold_expect_release(id, position + longint'(hold_release_bytes(rx_expect_len[id - rx_expect_base])) - 1);
+      end
     end
   endfunction
 
@@ -1066,6 +1082,11 @@
         valid = 2'b10;
       end
 
+      // Replace the draw by an evenly spread pattern of whole beats when one is set
+      if (rx_pattern_period > 0) begin
+        valid = pattern_step(rx_pattern_phase, rx_pattern_beats, rx_pattern_period) ? 2'b11 : 2'b00;
+      end
+
       // Send a whole beat in every cycle until the core is surely out of reset. The bytes it ignores
       // are then a whole number of beats, and the bench knows each line byte's place in its beat.
       // The beats held in the delineator's pipeline when the reset ends then always carry headers.
@@ -1090,6 +1111,9 @@
           rx_line_pos >= 32) begin
         rx_room_beat(rx_line_pos / 32 - 1, cycle);
       end
+      if (hold_check) begin
+        hold_line_sent();
+      end
     end
     if (!core_rst_n) begin
       rx_line_pos = 0;
@@ -1103,9 +1127,13 @@
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_HOLD = 2;
+  localparam int READY_PATTERN = 3;
 
   int           rx_ready_mode;
   int           rx_ready_pct;
+  int           rx_ready_beats;
+  int           rx_ready_period;
+  int           rx_ready_phase;
   byte unsigned rx_got [$];
   bit           rx_pending;
   logic [255:0] rx_pending_data;
@@ -1280,6 +1308,7 @@
     case (rx_ready_mode)
       READY_ALWAYS: client_rx_tready = 1'b1;
       READY_RANDOM: client_rx_tready = $urandom_range(99, 0) < rx_ready_pct;
+      READY_PATTERN: client_rx_tready = pattern_step(rx_ready_phase, rx_ready_beats, rx_ready_period);
       default: client_rx_tready = 1'b0;
     endcase
     valid = client_rx_tvalid;
@@ -1287,6 +1316,7 @@
     if (!core_settled()) begin
       rx_got.delete();
       rx_pending = 1'b0;
+      hold_frame_clear();
     end else begin
       if (rx_pending) begin
         if (valid !== 1'b1) begin
@@ -1296,6 +1326,9 @@
           fail("client RX outputs changed while a beat waited for tready");
         end
       end
+      if (hold_check) begin
+        hold_watch(valid, client_rx_tready, client_rx_tlast);
+      end
       if (valid === 1'b1 && client_rx_tready) begin
         rx_beats++;
         if (!client_rx_tlast) begin
@@ -1328,6 +1361,108 @@
     end
   end
 
+  // RX read hold checks
+
+  // The first beat of a frame may appear only once its end or its first 12 words are stored.
+  // Counted from the cycle in which the bench drives the byte that completes them, seven
+  // clock edges lie on the shortest path to the client pins: the framer pin register, the two
+  // RX write-bus stages, the macro write, the macro read, the read data register beside the
+  // macro and the client pin register. The delineator and extractor stages come on top, but
+  // their number is not specified, so the bound is loose.
+  localparam int HOLD_WORDS = 12;
+  localparam int HOLD_MIN_CYCLES = 7;
+  localparam int HOLD_REPORTS = 4;
+
+  bit           hold_check;
+  longint       hold_release_id [$];
+  longint       hold_release_pos [$];
+  longint       hold_release_cycle [longint];
+  bit           hold_in_frame;
+  bit           hold_shown;
+  bit           hold_dry;
+  int           hold_beat;
+  int           hold_frames;
+  int           hold_underruns;
+  int           hold_early;
+  longint       hold_min_wait;
+  longint       hold_max_wait;
+
+  function automatic int hold_release_bytes(input int bytes);
+    return (bytes < HOLD_WORDS * 32) ? bytes : HOLD_WORDS * 32;
+  endfunction
+
+  function automatic void hold_expect_release(input longint id, input longint position);
+    hold_release_id.push_back(id);
+    hold_release_pos.push_back(position);
+  endfunction
+
+  // Note the cycle in which each frame's releasing byte went to the framer pins
+  function automatic void hold_line_sent();
+    while (hold_release_pos.size() > 0 && hold_release_pos[0] < rx_line_pos) begin
+      hold_release_cycle[hold_release_id.pop_front()] = cycle;
+      void'(hold_release_pos.pop_front());
+    end
+  endfunction
+
+  function automatic void hold_frame_clear();
+    hold_in_frame = 1'b0;
+    hold_shown = 1'b0;
+    hold_dry = 1'b0;
+    hold_beat = 0;
+  endfunction
+
+  function automatic void hold_watch(input logic valid, input logic ready, input logic last);
+    longint id;
+    longint waited;
+    int bytes;
+    bytes = (rx_expect_len.size() > 0) ? rx_expect_len[0] : 0;
+
+    // Check that tvalid stays high from a frame's first transfer to its last
+    if (hold_in_frame && valid !== 1'b1 && !hold_dry) begin
+      hold_dry = 1'b1;
+      hold_underruns++;
+      if (hold_underruns <= HOLD_REPORTS) begin
+        fail($sformatf("underrun: client_rx_tvalid fell in mid-frame after beat %0d of RX frame %0d (%0d bytes)",
+                       hold_beat, rx_expect_index, bytes));
+      end
+    end
+
+    // Check when the frame's first beat appears
+    if (!hold_shown && valid === 1'b1 && bytes > 0) begin
+      hold_shown = 1'b1;
+      id = rx_expect_base;
+      waited = hold_release_cycle.exists(id) ? cycle - hold_release_cycle[id] : -1;
+      hold_release_cycle.delete(id);
+      if (waited >= 0 && (hold_min_wait < 0 || waited < hold_min_wait)) begin
+        hold_min_wait = waited;
+      end
+      if (waited > hold_max_wait) begin
+        hold_max_wait = waited;
+      end
+      if (waited < HOLD_MIN_CYCLES) begin
+        hold_early++;
+        if (hold_early <= HOLD_REPORTS) begin
+          if (waited < 0) begin
+            fail($sformatf("RX frame %0d (%0d bytes) shows its first beat before client byte %0d has reached the framer pins",
+                           rx_expect_index, bytes, hold_release_bytes(bytes) - 1));
+          end else begin
+            fail($sformatf("RX frame %0d (%0d bytes) shows its first beat %0d cycles after client byte %0d reached the framer pins, at least %0d expected",
+                           rx_expect_index, bytes, waited, hold_release_bytes(bytes) - 1, HOLD_MIN_CYCLES));
+          end
+        end
+      end
+    end
+
+    if (valid === 1'b1 && ready) begin
+      hold_beat++;
+      hold_in_frame = !last;
+      if (last) begin
+        hold_frames++;
+        hold_frame_clear();
+      end
+    end
+  endfunction
+
   // Core reset effects on the bench's expectations
 
   function automatic void core_reset_hook();
@@ -3102,6 +3237,63 @@
     counter_expect(CNT_TX_FRAMES, tx_good_frames, tx_good_frames);
   endtask
 
+  // eco_hold: container near the client rate, and a client that reads at the same rate
+
+  task automatic run_eco_hold();
+    int lengths [16] = '{1500, 64, 1500, 200, 383, 384, 385, 1500, 100, 9000, 1000, 65, 300, 1500, 60, 700};
+    int frame;
+    start_run(60.0);
+    rx_type = 16'($urandom);
+    set_type(rx_type);
+    wait_core(60);
+
+    // Take 25 whole beats in every 36 cycles on each side (200 Gb/s), out of phase
+    rx_pattern_beats = 25;
+    rx_pattern_period = 36;
+    rx_pattern_phase = 0;
+    rx_ready_beats = 25;
+    rx_ready_period = 36;
+    rx_ready_phase = 17;
+    rx_ready_mode = READY_PATTERN;
+    rx_drop_ok = 1'b0;
+    hold_check = 1'b1;
+    rx_start(0, 0, 16);
+
+    // Run the last pass at 100 Gb/s, where the 12th word comes long after the first ones.
+    // Every fourth frame follows the one before with no idle frame between them.
+    frame = 0;
+    for (int pass = 0; pass < 3; pass++) begin
+      if (pass == 2) begin
+        rx_pattern_period = 72;
+        rx_ready_period = 72;
+      end
+      note($sformatf("pass %0d: frames of 60 to 9,000 bytes, 25 beats in every %0d cycles on the line and at the client",
+                     pass, rx_pattern_period));
+      foreach (lengths[i]) begin
+        rx_put_frame(lengths[i], FRAME_GOOD);
+        if (frame % 4 != 3) begin
+          rx_put_idles(2 + 6 * (frame % 5));
+        end
+        frame++;
+      end
+      wait_rx_drained(20000);
+    end
+    rx_flush(20000);
+    check_rx_counts(1);
+
+    note($sformatf("%0d frames, %0d with an underrun, %0d shown before the hold could end; first beats %0d to %0d cycles after the releasing byte",
+                   hold_frames, hold_underruns, hold_early, hold_min_wait, hold_max_wait));
+    if (hold_frames != frame || rx_delivered != frame) begin
+      fail($sformatf("%0d frames sent, %0d delivered, %0d seen by the hold checks", frame, rx_delivered, hold_frames));
+    end
+    if (hold_underruns > 0) begin
+      fail($sformatf("underrun in mid-frame in %0d of %0d frames", hold_underruns, hold_frames));
+    end
+    if (hold_early > 0) begin
+      fail($sformatf("first beat before the hold could end in %0d of %0d frames", hold_early, hold_frames));
+    end
+  endtask
+
   // Main
 
   initial begin : main
@@ -3151,6 +3343,19 @@
     rx_counts_clear();
     rx_ready_mode = READY_ALWAYS;
     rx_ready_pct = 100;
+    rx_ready_beats = 0;
+    rx_ready_period = 1;
+    rx_ready_phase = 0;
+    rx_pattern_beats = 0;
+    rx_pattern_period = 0;
+    rx_pattern_phase = 0;
+    hold_check = 1'b0;
+    hold_frame_clear();
+    hold_frames = 0;
+    hold_underruns = 0;
+    hold_early = 0;
+    hold_min_wait = -1;
+    hold_max_wait = -1;
     rx_pending = 1'b0;
     rx_beats = 0;
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -3182,6 +3387,7 @@
       "rx_keep": run_rx_keep();
       "tx_type": run_tx_type();
       "tx_rate": run_tx_rate();
+      "eco_hold": run_eco_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     note($sformatf("done: %0d TX frames checked on the line, %0d RX frames delivered", tx_frames_checked,
