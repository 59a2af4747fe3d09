--- a/rtl/alpm_sequencer.sv
+++ b/rtl/alpm_sequencer.sv
@@ -686,10 +686,29 @@
   assign stats_send = state == SEND && stats_reply;
   assign stats_count = response_beat == 3'd1 ? lookup_count : hit_count;
 
+  // full answers since the last stats header or core reset
+  localparam logic [3:0] REVISION = 4'd1;
+
+  logic full_answer;
+  logic full_seen;
+
+  // WORD_FULL, TABLE_FULL and NO_SPLIT are the only codes that the sequencer sets with both pairs
+  // of status bits unequal (CUT, 10, is the response port's alone), and this decode is the one that
+  // the spare gates build.
+  assign full_answer = (status[3] ^ status[2]) && (status[1] ^ status[0]);
+
+  // The flag is held by logic on the ungated clock and cleared by the synchronous core reset, since
+  // the spare scan flip-flop that carries it has neither an enable nor a reset pin. The header
+  // takes the old value at the edge that clears it.
+  always_ff @(posedge core_clk) begin
+    full_seen <= !core_reset && !stats_reply && (full_seen || full_answer);
+  end
+
   always_comb begin
     logic [7:0] reply_tag;
     reply_tag = status == STATUS_CORE_RESET ? 8'd0 : command_tag;
-    reply_next = {status, reply_tag, 1'b0, response_beats, new_flag, new_flag ? new_bucket : 10'd0, 21'd0, epoch_reply ? epoch_value : 16'd0};
+    reply_next = {status, reply_tag, 1'b0, response_beats, new_flag, new_flag ? new_bucket : 10'd0,
+                  stats_reply && full_seen, stats_reply ? REVISION : 4'd0, 16'd0, epoch_reply ? epoch_value : 16'd0};
     if (state == SEND) begin
       reply_next = '0;
       for (int b = 0; b < (ENTRIES + 1) / 2; b++) begin
