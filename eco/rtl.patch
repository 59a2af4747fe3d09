diff -ruN a/rtl/alpm_command_decode.sv b/rtl/alpm_command_decode.sv
--- a/rtl/alpm_command_decode.sv	2026-12-24 22:08:10.548756791 +0000
+++ b/rtl/alpm_command_decode.sv	2026-12-24 22:08:10.556218546 +0000
@@ -6,6 +6,7 @@
   output logic        malformed,
   output logic        insert,
   output logic        epoch,
+  output logic        stats,
   output logic [7:0]  tag,
   output logic [5:0]  length,
   output logic [11:0] vrf,
@@ -20,6 +21,8 @@
   logic        prefix_bad;
   logic        route_bad;
   logic        epoch_bad;
+  logic        stats_bad;
+  logic        other_bad;
 
   assign opcode = beat[63:60];
   assign tag = beat[59:52];
@@ -29,6 +32,7 @@
 
   assign insert = opcode == CMD_INSERT;
   assign epoch = opcode == CMD_EPOCH;
+  assign stats = opcode == CMD_STATS;
   assign route_command = insert || opcode == CMD_DELETE;
 
   // route commands
@@ -41,6 +45,10 @@
   // epoch command: value in bits 15:0, the rest zero
   assign epoch_bad = beat[51:16] != 36'd0;
 
-  assign malformed = link_malformed || (route_command ? route_bad : !epoch || epoch_bad);
+  // stats command: opcode and tag alone
+  assign stats_bad = beat[51:0] != 52'd0;
+
+  assign other_bad = epoch ? epoch_bad : !stats || stats_bad;
+  assign malformed = link_malformed || (route_command ? route_bad : other_bad);
 
 endmodule
diff -ruN a/rtl/alpm_pkg.sv b/rtl/alpm_pkg.sv
--- a/rtl/alpm_pkg.sv	2026-12-24 22:08:10.549166399 +0000
+++ b/rtl/alpm_pkg.sv	2026-12-24 22:08:10.556447736 +0000
@@ -26,6 +26,7 @@
   localparam logic [3:0] CMD_INSERT = 4'd1;
   localparam logic [3:0] CMD_DELETE = 4'd2;
   localparam logic [3:0] CMD_EPOCH = 4'd3;
+  localparam logic [3:0] CMD_STATS = 4'd4;
 
   // response status codes
   localparam logic [3:0] STATUS_INSERTED = 4'd0;
@@ -40,6 +41,10 @@
   localparam logic [3:0] STATUS_NO_SPLIT = 4'd9;
   localparam logic [3:0] STATUS_CUT = 4'd10;
   localparam logic [3:0] STATUS_EPOCH = 4'd11;
+  localparam logic [3:0] STATUS_STATS = 4'd12;
+
+  // statistics counts
+  localparam int COUNT_BITS = 48;
 
   // response record kinds
   localparam logic [1:0] RECORD_ROUTE = 2'd1;
diff -ruN a/rtl/alpm_result_select.sv b/rtl/alpm_result_select.sv
--- a/rtl/alpm_result_select.sv	2026-12-24 22:08:10.549274231 +0000
+++ b/rtl/alpm_result_select.sv	2026-12-24 22:08:10.556569945 +0000
@@ -18,7 +18,9 @@
   output logic                        res_valid,
   output logic                        res_hit,
   output logic [INDEX_BITS-1:0]       res_index,
-  output logic [5:0]                  res_length
+  output logic [5:0]                  res_length,
+
+  output logic                        hit_event
 );
 
   logic [1:0]           partition;
@@ -35,9 +37,11 @@
     if (core_reset) begin
       res_valid <= 1'b0;
       res_hit <= 1'b0;
+      hit_event <= 1'b0;
     end else begin
       res_valid <= side_valid;
       res_hit <= side_valid && hit;
+      hit_event <= res_valid && res_hit;
     end
   end
 
diff -ruN a/rtl/alpm_sequencer.sv b/rtl/alpm_sequencer.sv
--- a/rtl/alpm_sequencer.sv	2026-12-24 22:08:10.549333543 +0000
+++ b/rtl/alpm_sequencer.sv	2026-12-24 22:08:17.809191627 +0000
@@ -12,6 +12,9 @@
   input  logic        rsp_ready,
   output logic [63:0] rsp_data,
   output logic        rsp_last,
+  output logic        stats_sample,
+  input  logic [COUNT_BITS-1:0] lookup_count,
+  input  logic [COUNT_BITS-1:0] hit_count,
   output logic        slot_valid,
   output logic [2:0]  slot_op,
   output logic [11:0] slot_vrf,
@@ -113,6 +116,7 @@
   logic        command_bad;
   logic        command_insert;
   logic        command_epoch;
+  logic        command_stats;
   logic [7:0]  command_tag;
   logic [5:0]  route_length;
   logic [11:0] route_vrf;
@@ -126,6 +130,7 @@
     .malformed(command_bad),
     .insert(command_insert),
     .epoch(command_epoch),
+    .stats(command_stats),
     .tag(command_tag),
     .length(route_length),
     .vrf(route_vrf),
@@ -671,25 +676,39 @@
     end
   end
 
+  // A stats reply sends the two snapshots as its count beats. The beat of every other reply is
+  // kept as a net of its own (keep), so that the functional ECO on the routed top leaves the logic
+  // that forms it as it is and adds only the select after it.
+  logic                  stats_reply;
+  logic                  stats_send;
+  logic [COUNT_BITS-1:0] stats_count;
+  (* keep *) logic [63:0] reply_next;
+
+  assign stats_reply = status == STATUS_STATS;
+  assign stats_send = state == SEND && stats_reply;
+  assign stats_count = response_beat == 3'd1 ? lookup_count : hit_count;
+
   always_comb begin
     logic [7:0] reply_tag;
     reply_tag = status == STATUS_CORE_RESET ? 8'd0 : command_tag;
-    response_next = {status, reply_tag, 1'b0, response_beats, new_flag, new_flag ? new_bucket : 10'd0, 21'd0, epoch_reply ? epoch_value : 16'd0};
+    reply_next = {status, reply_tag, 1'b0, response_beats, new_flag, new_flag ? new_bucket : 10'd0, 21'd0, epoch_reply ? epoch_value : 16'd0};
     if (state == SEND) begin
-      response_next = '0;
+      reply_next = '0;
       for (int b = 0; b < (ENTRIES + 1) / 2; b++) begin
         if (response_beat == 3'(b + 1)) begin
           if (4'(2 * b) < record_count) begin
-            response_next[31:0] = records[2 * b];
+            reply_next[31:0] = records[2 * b];
           end
           if (2 * b + 1 < ENTRIES && 4'(2 * b + 1) < record_count) begin
-            response_next[63:32] = records[2 * b + 1];
+            reply_next[63:32] = records[2 * b + 1];
           end
         end
       end
     end
   end
 
+  assign response_next = stats_send ? {(64 - COUNT_BITS)'(0), stats_count} : reply_next;
+
   assign response_load = state == RESET_REPLY || state == REPLY || (state == SEND && rsp_ready && !rsp_last);
 
   clock_gate u_response_gate (
@@ -727,6 +746,7 @@
   always_ff @(posedge core_clk) begin
     slot_valid <= 1'b0;
     update_valid <= 4'd0;
+    stats_sample <= 1'b0;
 
     if (readback_valid) begin
       readback_rank_q <= readback_beat;
@@ -798,6 +818,11 @@
         end else if (command_epoch) begin
           status <= STATUS_EPOCH;
           state <= REPLY;
+        end else if (command_stats) begin
+          status <= STATUS_STATS;
+          record_count <= 4'd4;
+          stats_sample <= 1'b1;
+          state <= REPLY;
         end else begin
           state <= READ_KEY;
         end
@@ -1122,6 +1147,7 @@
       update_valid <= 4'd0;
       rsp_valid <= 1'b0;
       rsp_last <= 1'b0;
+      stats_sample <= 1'b0;
       readback_valid_q <= 1'b0;
       capture_home <= 1'b0;
       capture_other <= 1'b0;
diff -ruN a/rtl/alpm_stats_counter.sv b/rtl/alpm_stats_counter.sv
--- a/rtl/alpm_stats_counter.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/alpm_stats_counter.sv	2026-12-24 22:08:10.556993980 +0000
@@ -0,0 +1,52 @@
+module alpm_stats_counter
+  import alpm_pkg::*;
+(
+  input  logic                  core_clk,
+  input  logic                  core_reset,
+  input  logic                  scan_en,
+  input  logic                  event_valid,
+  input  logic                  sample,
+  output logic [COUNT_BITS-1:0] snapshot
+);
+
+  // Each gate clocks one slice of twelve registers, because the gates are added after the clock
+  // tree is built and get no tree of their own.
+  localparam int SLICE = 12;
+  localparam int SLICES = COUNT_BITS / SLICE;
+
+  logic [COUNT_BITS-1:0] count;
+  logic [COUNT_BITS-1:0] count_next;
+  logic [SLICES-1:0]     count_clk;
+  logic [SLICES-1:0]     snapshot_clk;
+
+  assign count_next = core_reset ? '0 : count + COUNT_BITS'(1);
+
+  for (genvar s = 0; s < SLICES; s++) begin : g_slice
+    // free-running count, cleared only by the core reset
+    clock_gate u_count_gate (
+      .clk         (core_clk),
+      .enable      (event_valid),
+      .reset       (core_reset),
+      .test_enable (scan_en),
+      .gated_clk   (count_clk[s])
+    );
+
+    always_ff @(posedge count_clk[s]) begin
+      count[s*SLICE +: SLICE] <= count_next[s*SLICE +: SLICE];
+    end
+
+    // snapshot for one stats reply
+    clock_gate u_snapshot_gate (
+      .clk         (core_clk),
+      .enable      (sample),
+      .reset       (1'b0),
+      .test_enable (scan_en),
+      .gated_clk   (snapshot_clk[s])
+    );
+
+    always_ff @(posedge snapshot_clk[s]) begin
+      snapshot[s*SLICE +: SLICE] <= count[s*SLICE +: SLICE];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/alpm_top.sv b/rtl/alpm_top.sv
--- a/rtl/alpm_top.sv	2026-12-24 22:08:10.549689620 +0000
+++ b/rtl/alpm_top.sv	2026-12-24 22:08:10.557110609 +0000
@@ -138,6 +138,12 @@
   logic [9:0]                side_bucket;
   logic [11:0]               side_vrf;
 
+  // statistics
+  logic                      stats_sample;
+  logic                      hit_event;
+  logic [COUNT_BITS-1:0]     lookup_count;
+  logic [COUNT_BITS-1:0]     hit_count;
+
   // scan chains
   logic [3:0][3:0]           partition_scan_in;
   logic [3:0][3:0]           partition_scan_out;
@@ -180,6 +186,9 @@
     .rsp_ready       (rsp_ready),
     .rsp_data        (rsp_data),
     .rsp_last        (rsp_last),
+    .stats_sample    (stats_sample),
+    .lookup_count    (lookup_count),
+    .hit_count       (hit_count),
     .slot_valid      (slot_valid),
     .slot_op         (slot_op),
     .slot_vrf        (slot_vrf),
@@ -481,7 +490,27 @@
     .res_valid    (res_valid),
     .res_hit      (res_hit),
     .res_index    (res_index),
-    .res_length   (res_length)
+    .res_length   (res_length),
+    .hit_event    (hit_event)
+  );
+
+  // lookup and hit counts, sampled together for a stats reply
+  alpm_stats_counter u_lookup_count (
+    .core_clk    (core_clk),
+    .core_reset  (core_reset),
+    .scan_en     (scan_en),
+    .event_valid (key_stage_key),
+    .sample      (stats_sample),
+    .snapshot    (lookup_count)
+  );
+
+  alpm_stats_counter u_hit_count (
+    .core_clk    (core_clk),
+    .core_reset  (core_reset),
+    .scan_en     (scan_en),
+    .event_valid (hit_event),
+    .sample      (stats_sample),
+    .snapshot    (hit_count)
   );
 
 endmodule
