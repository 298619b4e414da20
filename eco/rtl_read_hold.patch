--- a/rtl/rx_fifo.sv
+++ b/rtl/rx_fifo.sv
@@ -150,6 +150,17 @@
   logic [FIFO_COLUMNS-1:0] read_go_column;
   logic       words_ready_next;
   logic       credits_left_next;
+  logic [10:0] frame_word_next;
+  logic       start_ok;
+  logic       start_ok_next;
+
+  // Hold the first word of a frame until its end is stored or START_WORDS of
+  // its words are, so that the client does not run dry in mid-frame. The
+  // frame queue counts the stored frames, and head_valid is high while that
+  // count is not zero. A frame without a stored end is then the only frame
+  // in the FIFO, so every stored word is its own and the hold always ends.
+  // The term joins the word rule, and is registered ahead with it.
+  localparam int START_WORDS = 12;
 
   logic read_go;
   logic read_last;
@@ -160,7 +171,10 @@
 
   assign stored_next = stored_words + word_arrived - read_go;
   assign credits_next = credits - read_go + out_credit;
-  assign words_ready_next = head_valid_next ? (stored_next != 10'd0) : (stored_next > 10'd1);
+  assign frame_word_next = read_go ? (read_last ? 11'd0 : frame_word + 1'b1) : frame_word;
+  assign start_ok = (frame_word != 11'd0) | head_valid | (stored_words >= 10'(START_WORDS));
+  assign start_ok_next = (frame_word_next != 11'd0) | head_valid_next | (stored_next >= 10'(START_WORDS));
+  assign words_ready_next = start_ok_next & (head_valid_next ? (stored_next != 10'd0) : (stored_next > 10'd1));
   assign credits_left_next = credits_next != 3'd0;
 
   always_ff @(posedge clk) begin
@@ -176,16 +190,16 @@
       credits <= credits_next;
       words_ready <= words_ready_next;
       credits_left <= credits_left_next;
+      frame_word <= frame_word_next;
       if (read_go) begin
         read_ptr <= read_ptr + 1'b1;
-        frame_word <= read_last ? 11'd0 : frame_word + 1'b1;
       end
     end
   end
 
   // The flags equal the rules that they stand for
   assert property (@(posedge clk) disable iff (rst_local)
-    words_ready == (head_valid ? (stored_words != 10'd0) : (stored_words > 10'd1)));
+    words_ready == (start_ok & (head_valid ? (stored_words != 10'd0) : (stored_words > 10'd1))));
   assert property (@(posedge clk) disable iff (rst_local) credits_left == (credits != 3'd0));
 
   // Copy the flags into each column
