--- a/tb/alpm_tb.sv
+++ b/tb/alpm_tb.sv
@@ -26,6 +26,8 @@
   localparam bit [3:0] ST_EPOCH = 4'd11;
   localparam bit [3:0] ST_STATS = 4'd12;
 
+  localparam bit [3:0] REVISION = 4'd1;
+
   localparam bit [1:0] KIND_ROUTE = 2'd1;
   localparam bit [1:0] KIND_COPY = 2'd2;
   localparam bit [1:0] KIND_MOVED = 2'd3;
@@ -169,6 +171,14 @@
   longint stats_lookups = -1;
   longint stats_hits = -1;
 
+  // values that FULL_SEEN may have at the next STATS header
+  bit full_seen_may_be_0 = 1'b1;
+  bit full_seen_may_be_1 = 1'b0;
+  bit full_seen_reported = 1'b0;
+  bit full_seen_log[$];
+  int full_seen_count = 0;
+  bit responses_formed = 1'b0;
+
   // the first three errors of each kind are printed, numbers aside
   function automatic void fail(string message);
     string kind = "";
@@ -295,6 +305,8 @@
     resend_needed = 1'b0;
     epoch_value = '0;
     epoch_known = 1'b1;
+    full_seen_may_be_0 = 1'b1;
+    full_seen_may_be_1 = 1'b0;
   endfunction
 
   function automatic int bucket_of(int index);
@@ -1052,11 +1064,19 @@
       fail($sformatf("stats command: status %0d, expected STATS", header[63:60]));
       return;
     end
-    if (header[51:48] != 4'd2 || header[47:0] != 0 || beats.size() != 3) begin
-      fail($sformatf("STATS response 0x%016h with %0d beats: header must give N = 2 and bits 47:0 zero", header,
-                     beats.size()));
+    if (header[51:48] != 4'd2 || header[47:37] != 0 || header[35:32] != REVISION || header[31:0] != 0 ||
+        beats.size() != 3) begin
+      fail($sformatf("STATS response 0x%016h with %0d beats: header must give N = 2, revision %0d and bits 47:37 and 31:0 zero",
+                     header, beats.size(), REVISION));
       return;
     end
+    full_seen_reported = header[36];
+    full_seen_log.push_back(header[36]);
+    full_seen_count += header[36];
+    if (header[36] ? !full_seen_may_be_1 : !full_seen_may_be_0)
+      fail($sformatf("STATS header 0x%016h has FULL_SEEN %0d, expected %0d", header, header[36], !header[36]));
+    full_seen_may_be_0 = 1'b1;
+    full_seen_may_be_1 = 1'b0;
     if (beats[1][63:48] != 0 || beats[2][63:48] != 0)
       fail($sformatf("STATS count beats 0x%016h 0x%016h have bits 63:48 set", beats[1], beats[2]));
     stats_lookups = longint'(beats[1][47:0]);
@@ -1118,6 +1138,10 @@
     command = cmd_queue.pop_front();
     last_status = status;
     status_count[status]++;
+    if (status inside {ST_WORD_FULL, ST_TABLE_FULL, ST_NO_SPLIT}) begin
+      full_seen_may_be_0 = 1'b0;
+      full_seen_may_be_1 = 1'b1;
+    end
     if (command.kind != CMD_RAW && tag != command.beats[0][59:52])
       fail($sformatf("response tag 0x%0h, expected 0x%0h", tag, command.beats[0][59:52]));
     if (status == ST_STATS && command.kind != CMD_STATS)
@@ -1148,8 +1172,11 @@
   endfunction
 
   function automatic void check_header(bit [63:0] header);
-    if (header[36:16] != 0 || (header[63:60] != ST_EPOCH && header[15:0] != 0) || (!header[47] && header[46:37] != 0))
+    if (header[31:16] != 0 || (header[63:60] != ST_EPOCH && header[15:0] != 0) || (!header[47] && header[46:37] != 0) ||
+        (header[63:60] != ST_STATS && header[36:32] != 0))
       fail($sformatf("response header 0x%016h has reserved bits set", header));
+    if (header[63:60] == ST_STATS && header[35:32] != REVISION)
+      fail($sformatf("STATS header 0x%016h gives revision %0d, expected %0d", header, header[35:32], REVISION));
     if (header[63:60] > ST_STATS || header[63:60] == ST_CUT)
       fail($sformatf("response header 0x%016h has an unknown status", header));
     if (header[63:60] == ST_CORE_RESET && header[59:0] != 0)
@@ -1275,7 +1302,41 @@
   always @(negedge mgmt_rst_n)
     management_reset();
 
+  // The lost commands ran in order up to one of them, so FULL_SEEN may be what it would be after any of them. A
+  // response that was begun, or that a test knows was formed, shows that its command ran.
+  function automatic void lost_full_seen();
+    bit may_be_0 = full_seen_may_be_0;
+    bit may_be_1 = full_seen_may_be_1;
+    bit after_0 = 1'b0;
+    bit after_1 = 1'b0;
+    int ran = 0;
+    if (!rsp_stale && cmd_queue.size() > 0 && (rx_beats.size() > 0 || rsp_hold))
+      ran = 1;
+    if (responses_formed)
+      ran = cmd_queue.size();
+    if (ran == 0) begin
+      after_0 = may_be_0;
+      after_1 = may_be_1;
+    end
+    foreach (cmd_queue[i]) begin
+      if (cmd_queue[i].kind == CMD_STATS) begin
+        may_be_0 = 1'b1;
+        may_be_1 = 1'b0;
+      end else if (cmd_queue[i].kind inside {CMD_INSERT, CMD_PROBE, CMD_RAW}) begin
+        may_be_1 = 1'b1;
+      end
+      if (i + 1 >= ran) begin
+        after_0 |= may_be_0;
+        after_1 |= may_be_1;
+      end
+    end
+    full_seen_may_be_0 = after_0;
+    full_seen_may_be_1 = after_1;
+    responses_formed = 1'b0;
+  endfunction
+
   function automatic void management_reset();
+    lost_full_seen();
     rsp_hold = 1'b0;
     stats_open = 0;
     rx_beats.delete();
@@ -2602,6 +2663,236 @@
       fail($sformatf("%0d hits at the end, the last burst alone gives 40", port_hits));
   endtask
 
+  // FULL_SEEN and the design revision
+
+  task automatic expect_full_seen(bit value, string what);
+    if (last_status != ST_STATS)
+      fail($sformatf("%s: status %0d, expected STATS", what, last_status));
+    else if (full_seen_reported != value)
+      fail($sformatf("%s: FULL_SEEN %0d, expected %0d", what, full_seen_reported, value));
+  endtask
+
+  task automatic check_full_seen(bit value, string what);
+    check_status(stats_command(), ST_STATS, what);
+    expect_full_seen(value, what);
+  endtask
+
+  // the flags of the STATS responses since the log was emptied, oldest first
+  task automatic expect_full_seen_log(bit expected[$], string what);
+    string seen = "";
+    string wanted = "";
+    foreach (full_seen_log[i])
+      seen = {seen, $sformatf("%0d", full_seen_log[i])};
+    foreach (expected[i])
+      wanted = {wanted, $sformatf("%0d", expected[i])};
+    if (seen != wanted)
+      fail($sformatf("%s: FULL_SEEN of the STATS responses %s, expected %s", what, seen, wanted));
+    full_seen_log.delete();
+  endtask
+
+  // a word with two VRFs' /10 pivots, where a third VRF's /10 is answered WORD_FULL
+  task automatic word_full_setup(bit [9:0] region, output route_t third);
+    route_t first = make_route(12'h0e5, 10, {region, 22'h0});
+    route_t second = make_route(12'h4e5, 10, {region, 22'h0});
+    third = make_route(12'h8e5, 10, {region, 22'h0});
+    check_status(insert_command(first), ST_INSERTED, "first VRF of a word");
+    check_status(insert_command(second), ST_INSERTED, "second VRF of a word");
+    key_pool.push_back(first);
+    key_pool.push_back(second);
+  endtask
+
+  task automatic test_full_seen();
+    localparam bit [9:0] WORD_REGION = 10'h1c4;
+    localparam bit [9:0] CROWD_REGION = 10'h2d9;
+    localparam int MALFORMED_BITS[8] = '{0, 16, 32, 33, 35, 36, 37, 51};
+    route_t word_full;
+    route_t crowd[$];
+    route_t no_split;
+    real round_trip;
+    int points;
+    int cuts_before;
+    model_on = 1'b1;
+    key_vrfs = '{12'h0e5, 12'h4e5, 12'h8e5, 12'h000};
+    key_regions = '{WORD_REGION, CROWD_REGION};
+    check_full_seen(1'b0, "stats after power-up");
+
+    // TABLE_FULL, once and twice, with one /10 in every word
+    for (int word = 0; word < BUCKETS; word++)
+      send(insert_command(make_route(12'h000, 10, {10'(word), 22'h0})));
+    wait_commands(200000);
+    if (used_buckets != BUCKETS)
+      fail($sformatf("%0d of %0d buckets in use after a /10 in every word", used_buckets, BUCKETS));
+    check_full_seen(1'b0, "stats with every bucket taken");
+    check_status(insert_command(make_route(12'h0e5, 10, {WORD_REGION, 22'h0})), ST_TABLE_FULL, "TABLE_FULL");
+    check_full_seen(1'b1, "stats after TABLE_FULL");
+    check_full_seen(1'b0, "second stats after TABLE_FULL");
+    check_status(insert_command(make_route(12'h0e5, 10, {WORD_REGION, 22'h0})), ST_TABLE_FULL, "TABLE_FULL");
+    check_status(insert_command(make_route(12'h0e5, 11, {CROWD_REGION, 22'h0})), ST_TABLE_FULL, "TABLE_FULL");
+    check_full_seen(1'b1, "stats after two TABLE_FULL answers");
+    check_full_seen(1'b0, "second stats after two TABLE_FULL answers");
+    check_status(insert_command(make_route(12'h0e5, 10, {WORD_REGION, 22'h0})), ST_TABLE_FULL, "TABLE_FULL");
+    core_reset();
+    check_full_seen(1'b0, "stats after TABLE_FULL and a core reset");
+
+    // WORD_FULL and NO_SPLIT, each just before a STATS command
+    key_rate = 30;
+    word_full_setup(WORD_REGION, word_full);
+    for (int i = 0; i < 8; i++)
+      crowd.push_back(make_route(12'h0e5, 24, split_dst(CROWD_REGION, 9'h0a6, i + 1)));
+    no_split = make_route(12'h0e5, 24, split_dst(CROWD_REGION, 9'h0a6, 12));
+    fill_word(crowd);
+    check_full_seen(1'b0, "stats before any full answer");
+    check_status(insert_command(word_full), ST_WORD_FULL, "WORD_FULL");
+    check_full_seen(1'b1, "stats after WORD_FULL");
+    check_full_seen(1'b0, "second stats after WORD_FULL");
+    check_status(insert_command(no_split), ST_NO_SPLIT, "NO_SPLIT");
+    check_full_seen(1'b1, "stats after NO_SPLIT");
+    check_full_seen(1'b0, "second stats after NO_SPLIT");
+
+    // queued back to back: full then STATS, STATS then full then STATS, two full and one STATS
+    full_seen_log.delete();
+    send(insert_command(word_full));
+    send(stats_command());
+    send(stats_command());
+    send(stats_command());
+    send(insert_command(no_split));
+    send(stats_command());
+    send(insert_command(no_split));
+    send(insert_command(word_full));
+    send(stats_command());
+    send(stats_command());
+    wait_commands();
+    expect_full_seen_log('{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0}, "full answers and STATS commands back to back");
+
+    // other answers leave the flag as it is
+    check_status(insert_command(crowd[3]), ST_DUPLICATE, "DUPLICATE");
+    check_status(delete_command(no_split), ST_NOT_FOUND, "NOT_FOUND");
+    check_status(epoch_command(16'h2121), ST_EPOCH, "epoch");
+    check_status(malformed_command(4), ST_MALFORMED, "malformed insert");
+    check_full_seen(1'b0, "stats after answers that are not full");
+    check_status(insert_command(word_full), ST_WORD_FULL, "WORD_FULL");
+    check_status(insert_command(crowd[5]), ST_DUPLICATE, "DUPLICATE");
+    check_status(delete_command(crowd[7]), ST_DELETED, "delete after WORD_FULL");
+    check_status(insert_command(crowd[7]), ST_INSERTED, "insert after WORD_FULL");
+    check_full_seen(1'b1, "stats after WORD_FULL and later answers");
+
+    // a malformed STATS command clears nothing, and its header has 0 in bits 36:32
+    check_status(insert_command(no_split), ST_NO_SPLIT, "NO_SPLIT");
+    foreach (MALFORMED_BITS[i])
+      check_status(stats_command(52'h1 << MALFORMED_BITS[i]), ST_MALFORMED, "stats with a bit of 51:0 set");
+    check_status(stats_command('1), ST_MALFORMED, "stats with bits 51:0 set");
+    begin
+      Command command = stats_command();
+      command.kind = CMD_MALFORMED;
+      command.lasts[0] = 1'b0;
+      command.beats.push_back(command.beats[0]);
+      command.lasts.push_back(1'b1);
+      check_status(command, ST_MALFORMED, "stats in two beats");
+    end
+    check_full_seen(1'b1, "stats after malformed STATS commands");
+    check_full_seen(1'b0, "second stats after malformed STATS commands");
+
+    // A management reset keeps the flag, and loses the flag of a STATS response that was formed.
+    check_status(insert_command(word_full), ST_WORD_FULL, "WORD_FULL");
+    pulse_reset(1'b0, 1'b1);
+    check_full_seen(1'b1, "stats after WORD_FULL and a management reset");
+    check_status(insert_command(no_split), ST_NO_SPLIT, "NO_SPLIT");
+    stats_through_reset(1'b0, 1'b1);
+    expect_full_seen(1'b1, "stats in the first cycle after a management reset");
+
+    check_status(insert_command(word_full), ST_WORD_FULL, "WORD_FULL");
+    rsp_ready_rate = 0;
+    send(epoch_command(16'h3131));
+    send(stats_command());
+    wait_for(rsp_hold, 2000, "the epoch response to be offered");
+    core_cycles(400);
+    responses_formed = 1'b1;
+    pulse_reset(1'b0, 1'b1);
+    rsp_ready_rate = 100;
+    check_full_seen(1'b0, "stats after a management reset dropped a STATS response");
+    settle_unsettled();
+
+    rsp_ready_rate = 0;
+    send(stats_command());
+    send(insert_command(word_full));
+    wait_for(rsp_hold, 2000, "the STATS header to be offered");
+    core_cycles(400);
+    responses_formed = 1'b1;
+    pulse_reset(1'b0, 1'b1);
+    rsp_ready_rate = 100;
+    check_full_seen(1'b1, "stats after a management reset dropped a STATS response and a later WORD_FULL");
+    settle_unsettled();
+    check_full_seen(1'b1, "stats after WORD_FULL sent again");
+    check_full_seen(1'b0, "second stats after WORD_FULL sent again");
+
+    // STATS response cut by a core reset: its header carried the flag, which the reset clears
+    check_status(insert_command(no_split), ST_NO_SPLIT, "NO_SPLIT");
+    rsp_ready_rate = 0;
+    send(stats_command());
+    wait_for(rsp_hold, 2000, "the STATS header to be offered");
+    if (rsp_tdata[63:60] != ST_STATS || rsp_tdata[36:32] != {1'b1, REVISION})
+      fail($sformatf("offered STATS header 0x%016h, expected FULL_SEEN 1 and revision %0d", rsp_tdata, REVISION));
+    mgmt_cycles(4);
+    cuts_before = cut_responses;
+    fork
+      pulse_reset(1'b1, 1'b0);
+      begin
+        #(RESET_NS / 2.0);
+        rsp_ready_rate = 100;
+      end
+    join
+    wait_core_ready();
+    if (cut_responses != cuts_before + 1 || cut_length != 2)
+      fail($sformatf("%0d CUT beats after a core reset cut a STATS response, expected 1 after the header (%0d beats)",
+                     cut_responses - cuts_before, cut_length));
+    check_full_seen(1'b0, "stats after a core reset cut a STATS response");
+
+    // STATS waiting through a core reset after a full answer
+    key_pool.delete();
+    word_full_setup(WORD_REGION, word_full);
+    check_status(insert_command(word_full), ST_WORD_FULL, "WORD_FULL");
+    stats_through_reset(1'b1, 1'b0);
+    expect_full_seen(1'b0, "stats in the first cycle after a core reset");
+
+    // core reset at each core_clk edge from the acceptance of a WORD_FULL command to past its response
+    key_pool.delete();
+    word_full_setup(WORD_REGION, word_full);
+    begin
+      Command command = insert_command(word_full);
+      real start;
+      send(command);
+      wait_accepted(command, 1);
+      start = $realtime;
+      wait_commands();
+      expect_status(ST_WORD_FULL, "WORD_FULL");
+      round_trip = last_response_time - start;
+    end
+    points = int'(round_trip / core_period) + 8;
+    $display("WORD_FULL round trip %0.1f ns, %0d core reset points", round_trip, points);
+    core_reset();
+    for (int point = 0; point < points; point++) begin
+      Command command;
+      key_pool.delete();
+      word_full_setup(WORD_REGION, word_full);
+      command = insert_command(word_full);
+      send(command);
+      wait_accepted(command, 1);
+      core_cycles(point);
+      #(0.25 * core_period);
+      pulse_reset(1'b1, 1'b0);
+      wait_core_ready();
+      check_full_seen(1'b0, $sformatf("stats after a core reset %0d core cycles after a WORD_FULL command", point));
+    end
+
+    // the flag set again after the sweep
+    key_pool.delete();
+    word_full_setup(WORD_REGION, word_full);
+    check_status(insert_command(word_full), ST_WORD_FULL, "WORD_FULL after the sweep");
+    check_full_seen(1'b1, "stats after the sweep");
+    key_rate = 0;
+    wait_keys();
+  endtask
+
   // run control
 
   task automatic power_up();
@@ -2629,7 +2920,7 @@
           counts = {counts, $sformatf(" %0d:%0d", status, status_count[status])};
       $display("responses by status:%s", counts);
     end
-    $display("%0d STATS responses checked", stats_checked);
+    $display("%0d STATS responses checked, %0d with FULL_SEEN", stats_checked, full_seen_count);
     if (error_count > 0) begin
       $display("%0d errors", error_count);
       $display("BENCH FAIL");
@@ -2664,6 +2955,7 @@
       "backpressure": test_backpressure();
       "partitions": test_partitions();
       "stats": test_stats();
+      "full_seen": test_full_seen();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     core_cycles(20);
