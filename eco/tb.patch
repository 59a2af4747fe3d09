diff -ruN a/tb/alpm_stats_wrap_tb.sv b/tb/alpm_stats_wrap_tb.sv
--- a/tb/alpm_stats_wrap_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/alpm_stats_wrap_tb.sv	2026-12-24 22:45:23.092535664 +0000
@@ -0,0 +1,209 @@
+`timescale 1ns/1ps
+
+module alpm_stats_wrap_tb;
+
+  localparam int COUNT_BITS = 48;
+  localparam longint START = (longint'(1) << COUNT_BITS) - 5;
+  localparam bit [11:0] VRF = 12'h001;
+  localparam bit [31:0] PREFIX = 32'h0a01_0000;
+
+  logic        core_clk = 1'b0;
+  logic        core_rst_n = 1'b0;
+  logic        mgmt_clk = 1'b0;
+  logic        mgmt_rst_n = 1'b0;
+  logic        key_valid = 1'b0;
+  wire         key_ready;
+  logic [11:0] key_vrf = '0;
+  logic [31:0] key_dst = '0;
+  wire         res_valid;
+  wire         res_hit;
+  wire  [12:0] res_index;
+  wire  [5:0]  res_length;
+  logic        cfg_tvalid = 1'b0;
+  wire         cfg_tready;
+  logic [63:0] cfg_tdata = '0;
+  logic        cfg_tlast = 1'b0;
+  wire         rsp_tvalid;
+  logic        rsp_tready = 1'b1;
+  wire  [63:0] rsp_tdata;
+  wire         rsp_tlast;
+  wire  [8:0]  scan_out;
+
+  alpm_top dut (
+    .core_clk   (core_clk),
+    .core_rst_n (core_rst_n),
+    .mgmt_clk   (mgmt_clk),
+    .mgmt_rst_n (mgmt_rst_n),
+    .key_valid  (key_valid),
+    .key_ready  (key_ready),
+    .key_vrf    (key_vrf),
+    .key_dst    (key_dst),
+    .res_valid  (res_valid),
+    .res_hit    (res_hit),
+    .res_index  (res_index),
+    .res_length (res_length),
+    .cfg_tvalid (cfg_tvalid),
+    .cfg_tready (cfg_tready),
+    .cfg_tdata  (cfg_tdata),
+    .cfg_tlast  (cfg_tlast),
+    .rsp_tvalid (rsp_tvalid),
+    .rsp_tready (rsp_tready),
+    .rsp_tdata  (rsp_tdata),
+    .rsp_tlast  (rsp_tlast),
+    .scan_en    (1'b0),
+    .scan_mode  (1'b0),
+    .scan_in    (9'h000),
+    .scan_out   (scan_out)
+  );
+
+  int modulus_bits = COUNT_BITS;
+  int errors = 0;
+  int hits_seen = 0;
+  bit [64:0] received[$];
+
+  always #0.5 core_clk = ~core_clk;
+
+  initial begin
+    #0.37;
+    forever #1.25 mgmt_clk = ~mgmt_clk;
+  end
+
+  // ports are driven and read at falling edges, clear of the rising edges that sample them
+  always @(negedge core_clk)
+    if (res_valid === 1'b1 && res_hit === 1'b1)
+      hits_seen++;
+
+  always @(negedge mgmt_clk)
+    if (rsp_tvalid === 1'b1 && rsp_tready)
+      received.push_back({rsp_tlast, rsp_tdata});
+
+  function automatic void fail(string message);
+    errors++;
+    $display("ERROR %0.3f ns: %s", $realtime, message);
+  endfunction
+
+  task automatic send_command(bit [63:0] data);
+    @(negedge mgmt_clk);
+    cfg_tdata = data;
+    cfg_tlast = 1'b1;
+    cfg_tvalid = 1'b1;
+    while (cfg_tready !== 1'b1)
+      @(negedge mgmt_clk);
+    @(negedge mgmt_clk);
+    cfg_tvalid = 1'b0;
+  endtask
+
+  task automatic receive_response(output bit [63:0] beats[$]);
+    int waited = 0;
+    beats.delete();
+    forever begin
+      @(negedge mgmt_clk);
+      while (received.size() > 0) begin
+        bit [64:0] beat = received.pop_front();
+        beats.push_back(beat[63:0]);
+        if (beat[64])
+          return;
+      end
+      waited++;
+      if (waited > 4000) begin
+        fail("no response");
+        return;
+      end
+    end
+  endtask
+
+  task automatic send_key(bit [31:0] dst);
+    @(negedge core_clk);
+    key_vrf = VRF;
+    key_dst = dst;
+    key_valid = 1'b1;
+    while (key_ready !== 1'b1)
+      @(negedge core_clk);
+    @(negedge core_clk);
+    key_valid = 1'b0;
+  endtask
+
+  // every third key misses the /16
+  task automatic send_keys(int count, output int hits);
+    hits = 0;
+    for (int i = 0; i < count; i++) begin
+      send_key(i % 3 == 1 ? 32'h0b00_0000 | 32'(i) : PREFIX | 32'(i));
+      hits += i % 3 != 1;
+    end
+    repeat (20) @(negedge core_clk);
+  endtask
+
+  function automatic bit [63:0] expected_count(longint events);
+    longint unsigned total = longint'(START) + events;
+    if (modulus_bits < 64)
+      total = total & ((longint'(1) << modulus_bits) - 1);
+    return 64'(total);
+  endfunction
+
+  task automatic check_stats(bit [7:0] tag, longint lookups, longint hits, string what);
+    bit [63:0] beats[$];
+    send_command({4'd4, tag, 52'h0});
+    receive_response(beats);
+    if (beats.size() != 3 || beats[0] != {4'd12, tag, 4'd2, 48'h0}) begin
+      fail($sformatf("%s: response of %0d beats, header 0x%016h", what, beats.size(),
+                     beats.size() > 0 ? beats[0] : 64'h0));
+      return;
+    end
+    $display("%s: %0d lookups and %0d hits", what, beats[1], beats[2]);
+    if (beats[1] != expected_count(lookups) || beats[2] != expected_count(hits))
+      fail($sformatf("%s: expected %0d lookups and %0d hits", what, expected_count(lookups), expected_count(hits)));
+  endtask
+
+  initial begin
+    bit [63:0] beats[$];
+    int hits_first;
+    int hits_second;
+    void'($value$plusargs("modulus_bits=%d", modulus_bits));
+    fork
+      begin
+        #200000;
+        fail("watchdog");
+        $display("STATS WRAP FAIL");
+        $finish;
+      end
+    join_none
+
+    // reset, index clear and CORE_RESET
+    #40;
+    core_rst_n = 1'b1;
+    mgmt_rst_n = 1'b1;
+    receive_response(beats);
+    if (beats.size() != 1 || beats[0][63:60] != 4'd7)
+      fail("no CORE_RESET response after the reset");
+
+    // one /16, so that keys can hit
+    send_command({4'd1, 8'd1, 2'b00, 6'd16, VRF, PREFIX});
+    receive_response(beats);
+    if (beats.size() == 0 || beats[0][63:60] != 4'd0)
+      fail("insert of the /16 not INSERTED");
+
+    // Both counts are forced to five events below the wrap. This reaches inside dut, which the sign-off
+    // bench must not do, so it is done only here.
+    @(negedge core_clk);
+    force dut.u_lookup_count.count = START[COUNT_BITS-1:0];
+    force dut.u_hit_count.count = START[COUNT_BITS-1:0];
+    @(negedge core_clk);
+    release dut.u_lookup_count.count;
+    release dut.u_hit_count.count;
+    check_stats(8'h10, 0, 0, "preloaded");
+
+    send_keys(3, hits_first);
+    check_stats(8'h11, 3, hits_first, "before the wrap");
+    send_keys(9, hits_second);
+    check_stats(8'h12, 12, hits_first + hits_second, "after the wrap");
+    if (hits_seen != hits_first + hits_second)
+      fail($sformatf("%0d hits at the port, %0d expected", hits_seen, hits_first + hits_second));
+
+    if (errors == 0)
+      $display("STATS WRAP PASS");
+    else
+      $display("STATS WRAP FAIL");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/alpm_tb.sv b/tb/alpm_tb.sv
--- a/tb/alpm_tb.sv	2026-12-24 22:45:23.087660761 +0000
+++ b/tb/alpm_tb.sv	2026-12-24 23:01:22.359551566 +0000
@@ -23,6 +23,7 @@
   localparam bit [3:0] ST_NO_SPLIT = 4'd9;
   localparam bit [3:0] ST_CUT = 4'd10;
   localparam bit [3:0] ST_EPOCH = 4'd11;
+  localparam bit [3:0] ST_STATS = 4'd12;
 
   localparam bit [1:0] KIND_ROUTE = 2'd1;
   localparam bit [1:0] KIND_COPY = 2'd2;
@@ -36,6 +37,7 @@
   localparam int CMD_PROBE = 3;
   localparam int CMD_RAW = 4;
   localparam int CMD_EPOCH = 5;
+  localparam int CMD_STATS = 6;
 
   localparam int ROUTE_PRESENT = 1;
   localparam int ROUTE_PENDING = 2;
@@ -123,7 +125,7 @@
     route_t route;
     bit [7:0] tag;
     bit cut;
-    bit tracked;
+    longint accept_edge;
     bit [63:0] beats[$];
     bit lasts[$];
   endclass
@@ -153,6 +155,19 @@
 
   int error_kinds [string];
 
+  // lookup and hit counts seen at the ports since the last core reset
+  longint port_lookups = 0;
+  longint port_hits = 0;
+  longint history_lookups[$];
+  longint history_hits[$];
+  longint history_first_edge = 0;
+  int stats_open = 0;
+  longint stats_last_edge = 0;
+  longint stats_header_edge = 0;
+  int stats_checked = 0;
+  longint stats_lookups = -1;
+  longint stats_hits = -1;
+
   // the first three errors of each kind are printed, numbers aside
   function automatic void fail(string message);
     string kind = "";
@@ -527,6 +542,17 @@
     longint edge_number = core_cycle + 1;
     key_accept = 1'b0;
 
+    // counts before this edge, kept only while a STATS response is awaited
+    if (stats_open == 0) begin
+      history_lookups.delete();
+      history_hits.delete();
+    end else begin
+      if (history_lookups.size() == 0)
+        history_first_edge = edge_number;
+      history_lookups.push_back(port_lookups);
+      history_hits.push_back(port_hits);
+    end
+
     if (judging) begin
       if (core_rst_n !== 1'b1 && key_ready !== 1'b0)
         fail("key_ready high while core_rst_n is low");
@@ -538,9 +564,13 @@
 
     if (core_rst_n === 1'b1 && key_valid && key_ready === 1'b1 && key_current != null) begin
       key_accept = 1'b1;
+      port_lookups++;
       accept_key(key_current, edge_number);
     end
 
+    if (core_rst_n === 1'b1 && res_valid === 1'b1 && res_hit === 1'b1)
+      port_hits++;
+
     if (waiting_first_ready && key_ready === 1'b1) begin
       waiting_first_ready = 1'b0;
       clear_cycles_seen = int'(edge_number - release_edge);
@@ -629,7 +659,6 @@
     command.tag = 8'(tag_counter);
     tag_counter++;
     command.cut = 1'b0;
-    command.tracked = 1'b1;
     return command;
   endfunction
 
@@ -654,6 +683,14 @@
     return command;
   endfunction
 
+  // any of bits 51:0 set makes it malformed
+  function automatic Command stats_command(bit [51:0] extra = '0);
+    Command command = new_command(extra == 0 ? CMD_STATS : CMD_MALFORMED, '0);
+    command.beats.push_back({4'd4, command.tag, extra});
+    command.lasts.push_back(1'b1);
+    return command;
+  endfunction
+
   function automatic Command probe_command(route_t route);
     Command command = insert_command(route);
     command.kind = CMD_PROBE;
@@ -717,7 +754,10 @@
     mgmt_cycle = mgmt_cycle + 1;
     if (cfg_accept) begin
       if (cfg_current.lasts[cfg_beat]) begin
-        if (cfg_current.tracked && !cfg_current.cut) begin
+        if (!cfg_current.cut) begin
+          cfg_current.accept_edge = core_cycle;
+          if (cfg_current.kind == CMD_STATS)
+            stats_open++;
           cmd_queue.push_back(cfg_current);
           commands_sent++;
         end
@@ -750,6 +790,8 @@
   bit [63:0] rsp_held_data = '0;
   bit rsp_held_last = 1'b0;
   int rsp_ready_rate = 100;
+  int rsp_take_limit = -1;
+  int cut_length = 0;
   bit rsp_stale = 1'b0;
   real core_release_time = 0.0;
   int core_reset_responses = 0;
@@ -988,6 +1030,57 @@
     end
   endfunction
 
+  // The counts must match the bench's own at one edge after the command was taken and before its header was,
+  // and that edge must not come before the previous response's.
+  function automatic void check_stats(Command command, bit [63:0] beats[$]);
+    bit [63:0] header = beats[0];
+    longint first = command.accept_edge + 1;
+    longint last = stats_header_edge;
+    longint found = -1;
+    if (stats_open > 0)
+      stats_open--;
+    if (header[63:60] != ST_STATS) begin
+      fail($sformatf("stats command: status %0d, expected STATS", header[63:60]));
+      return;
+    end
+    if (header[51:48] != 4'd2 || header[47:0] != 0 || beats.size() != 3) begin
+      fail($sformatf("STATS response 0x%016h with %0d beats: header must give N = 2 and bits 47:0 zero", header,
+                     beats.size()));
+      return;
+    end
+    if (beats[1][63:48] != 0 || beats[2][63:48] != 0)
+      fail($sformatf("STATS count beats 0x%016h 0x%016h have bits 63:48 set", beats[1], beats[2]));
+    stats_lookups = longint'(beats[1][47:0]);
+    stats_hits = longint'(beats[2][47:0]);
+    stats_checked++;
+    if (first < stats_last_edge)
+      first = stats_last_edge;
+    if (first < history_first_edge || last >= history_first_edge + history_lookups.size()) begin
+      fail($sformatf("STATS edges %0d to %0d lie outside the bench's count history (%0d to %0d)", first, last,
+                     history_first_edge, history_first_edge + history_lookups.size() - 1));
+      return;
+    end
+    for (longint edge_number = first; edge_number <= last && found < 0; edge_number++) begin
+      int slot = int'(edge_number - history_first_edge);
+      if (history_lookups[slot] == stats_lookups && history_hits[slot] == stats_hits)
+        found = edge_number;
+    end
+    if (found < 0) begin
+      int low = int'(first - history_first_edge);
+      int high = int'(last - history_first_edge);
+      fail($sformatf("STATS gave %0d lookups and %0d hits; no edge from %0d to %0d has them (%0d/%0d to %0d/%0d)",
+                     stats_lookups, stats_hits, first, last, history_lookups[low], history_hits[low],
+                     history_lookups[high], history_hits[high]));
+      return;
+    end
+    stats_last_edge = found;
+    while (history_first_edge < found) begin
+      void'(history_lookups.pop_front());
+      void'(history_hits.pop_front());
+      history_first_edge++;
+    end
+  endfunction
+
   function automatic void apply_response(bit [63:0] beats[$]);
     bit [63:0] header = beats[0];
     bit [3:0] status = header[63:60];
@@ -1002,6 +1095,8 @@
     end
     if (records.size() > 0 && records[records.size() - 1] == 0)
       void'(records.pop_back());
+    if (status == ST_STATS)
+      records.delete();
     foreach (records[i])
       if (records[i][31:30] == 2'b00 || records[i][15:14] != 2'b00 || records[i][13] ||
           (records[i][29] && records[i][29:16] != NOT_PLACED) ||
@@ -1014,8 +1109,10 @@
     command = cmd_queue.pop_front();
     last_status = status;
     status_count[status]++;
-    if (tag != command.beats[0][59:52])
+    if (command.kind != CMD_RAW && tag != command.beats[0][59:52])
       fail($sformatf("response tag 0x%0h, expected 0x%0h", tag, command.beats[0][59:52]));
+    if (status == ST_STATS && command.kind != CMD_STATS)
+      fail($sformatf("STATS response to a command 0x%016h that is no STATS command", command.beats[0]));
     case (command.kind)
       CMD_INSERT: apply_insert(command, status, records, new_bucket, bucket, 1'b0);
       CMD_PROBE: apply_insert(command, status, records, new_bucket, bucket, 1'b1);
@@ -1029,6 +1126,7 @@
         epoch_value = command.beats[0][15:0];
         epoch_known = 1'b1;
       end
+      CMD_STATS: check_stats(command, beats);
       CMD_MALFORMED: begin
         if (status != ST_MALFORMED)
           fail($sformatf("malformed packet 0x%016h: status %0d, expected MALFORMED", command.beats[0], status));
@@ -1043,7 +1141,7 @@
   function automatic void check_header(bit [63:0] header);
     if (header[36:16] != 0 || (header[63:60] != ST_EPOCH && header[15:0] != 0) || (!header[47] && header[46:37] != 0))
       fail($sformatf("response header 0x%016h has reserved bits set", header));
-    if (header[63:60] > ST_EPOCH || header[63:60] == ST_CUT)
+    if (header[63:60] > ST_STATS || header[63:60] == ST_CUT)
       fail($sformatf("response header 0x%016h has an unknown status", header));
     if (header[63:60] == ST_CORE_RESET && header[59:0] != 0)
       fail($sformatf("response header 0x%016h: CORE_RESET carries tag 0 and nothing else", header));
@@ -1071,7 +1169,7 @@
       fail($sformatf("status %0d without a core reset", status));
       return;
     end
-    if (model_on)
+    if (model_on || cases_mode)
       apply_response(rx_beats);
   endfunction
 
@@ -1088,11 +1186,14 @@
                          expected[63:0], expected[64]));
       end
     end
-    if (rx_beats.size() == 1 && !cut)
+    if (rx_beats.size() == 1 && !cut) begin
       check_header(data);
+      stats_header_edge = core_cycle;
+    end
     if (last) begin
       int records = int'(rx_beats[0][51:48]);
       if (cut) begin
+        cut_length = rx_beats.size();
         packet_done(1'b1);
       end else begin
         if (rx_beats.size() != records + 1)
@@ -1122,18 +1223,25 @@
       rsp_held_last = rsp_tlast;
       if (judging && rsp_tvalid === 1'b1 && (rsp_tlast !== 1'b0 && rsp_tlast !== 1'b1))
         fail("rsp_tlast unknown");
-      if (judging && rsp_tvalid === 1'b1 && rsp_tready === 1'b1)
+      if (judging && rsp_tvalid === 1'b1 && rsp_tready === 1'b1) begin
         receive_beat(rsp_tdata, rsp_tlast);
+        if (rsp_take_limit > 0)
+          rsp_take_limit--;
+      end
     end
   end
 
   always @(posedge mgmt_clk)
-    rsp_tready <= rsp_ready_rate >= 100 || $urandom_range(99) < rsp_ready_rate;
+    rsp_tready <= rsp_take_limit != 0 && (rsp_ready_rate >= 100 || $urandom_range(99) < rsp_ready_rate);
 
   // reset bookkeeping
 
   always @(negedge core_rst_n) begin
     core_reset_edges = 0;
+    port_lookups = 0;
+    port_hits = 0;
+    stats_open = 0;
+    stats_last_edge = 0;
     rsp_stale = 1'b1;
     drop_open_keys();
     key_inflight.delete();
@@ -1160,12 +1268,13 @@
 
   function automatic void management_reset();
     rsp_hold = 1'b0;
+    stats_open = 0;
     rx_beats.delete();
     foreach (cmd_queue[i]) begin
       unsettled.push_back(cmd_queue[i]);
       if (cmd_queue[i].kind == CMD_EPOCH)
         epoch_known = 1'b0;
-      if (cmd_queue[i].kind != CMD_MALFORMED && cmd_queue[i].kind != CMD_EPOCH)
+      if (cmd_queue[i].kind != CMD_MALFORMED && cmd_queue[i].kind != CMD_EPOCH && cmd_queue[i].kind != CMD_STATS)
         uncertain_word[word_of(route_vrf(cmd_queue[i].route), route_prefix(cmd_queue[i].route))] = 1'b1;
     end
     cmd_queue.delete();
@@ -1301,7 +1410,8 @@
   localparam int CASE_WORDS = 16384;
   bit [127:0] case_memory [CASE_WORDS];
   string case_files[$] = '{"basic", "copies", "epoch", "lanes", "limits", "malformed", "orphan_delete",
-                             "orphan_resend", "precedence", "splits", "tablefull"};
+                             "orphan_resend", "precedence", "splits", "tablefull", "stats"};
+  string case_dir = "tests/cases";
 
   task automatic wait_sync(string file, int line);
     int waited = 0;
@@ -1320,10 +1430,11 @@
   endtask
 
   task automatic play_case(string name);
-    string file = {"tests/cases/", name, ".hex"};
+    string file = {case_dir, "/", name, ".hex"};
     int word = 0;
     int commands = 0;
     int keys = 0;
+    bit packet_open = 1'b0;
     foreach (case_memory[i])
       case_memory[i] = '0;
     $readmemh(file, case_memory);
@@ -1339,9 +1450,11 @@
       case (opcode)
         8'h01, 8'h07: begin
           Command command = new_command(CMD_RAW, '0);
-          command.tracked = 1'b0;
           command.beats.push_back(entry[63:0]);
           command.lasts.push_back(opcode == 8'h01 ? 1'b1 : entry[64]);
+          if (!packet_open && command.lasts[0] && entry[63:60] == 4'd4 && entry[51:0] == 0)
+            command.kind = CMD_STATS;
+          packet_open = !command.lasts[0];
           send(command);
           commands++;
         end
@@ -1479,6 +1592,7 @@
     start_edge = core_cycle;
     forever begin
       Command command;
+
       while (core_cycle < start_edge + 64 * sent)
         @(posedge core_clk);
       if (plan.size() == 0) begin
@@ -1491,6 +1605,9 @@
         command = insert_command(resend_route);
       end else begin
         command = plan.pop_front();
+        // A STATS command goes ahead of each first insert, never between a split and its resend. It takes no
+        // slot, so it is not counted as an arriving command.
+        send(stats_command());
       end
       send(command);
       sent++;
@@ -1507,6 +1624,10 @@
              sent, 64 * sent, measure_accepted, measure_cycles, slot_cycles);
     key_rate = 0;
     wait_keys();
+    check_status(stats_command(), ST_STATS, "stats after the workload");
+    if (stats_lookups != port_lookups || stats_hits != port_hits)
+      fail($sformatf("stats after the workload: %0d lookups and %0d hits, the ports saw %0d and %0d", stats_lookups,
+                     stats_hits, port_lookups, port_hits));
 
     $display("FIGURE latency_cycles %0d", latency_max);
     $display("FIGURE lookup_rate_permille %0d", lookup_rate);
@@ -1591,6 +1712,8 @@
         send(malformed_command($urandom_range(7)));
       end else if (pick < 89) begin
         send(epoch_command(16'($urandom())));
+      end else if (pick < 93) begin
+        send($urandom_range(3) == 0 ? stats_command(52'h1 << $urandom_range(51)) : stats_command());
       end else begin
         route_t route = present_route();
         if (route != '0)
@@ -1804,6 +1927,46 @@
       lookup_burst(key_pool, 32);
     end
 
+    // /19 pivot in the lower slot, /18 route under the upper /10
+    // A split takes the lower slot only when it is free, so a route of another VRF holds that slot while the
+    // /10 is made, and is then deleted.
+    begin
+      bit [9:0] region = 10'(211);
+      bit [8:0] extension = 9'h0d4;
+      route_t neighbour = make_route(12'h4d7, 24, split_dst(region, extension, 1));
+      route_t outside[$];
+      route_t members[$];
+      route_t shorter = make_route(VRF, 18, {region, extension, 13'h0});
+      for (int i = 0; i < 2; i++)
+        outside.push_back(make_route(VRF, 24, split_dst(region, extension ^ 9'h100, i + 1)));
+      for (int i = 0; i < 7; i++)
+        members.push_back(make_route(VRF, 24, split_dst(region, extension, i + 1)));
+      check_slots(insert_command(neighbour), ST_INSERTED, 3, "insert with no home");
+      check_slots(insert_command(outside[0]), ST_INSERTED, 3, "second VRF in a word");
+      check_slots(delete_command(neighbour), ST_DELETED, 2, "delete that frees the lower slot");
+      check_slots(insert_command(outside[1]), ST_INSERTED, 2, "insert into a free lane");
+      for (int i = 0; i < 6; i++)
+        check_slots(insert_command(members[i]), ST_INSERTED, 2, "insert into a free lane");
+      check_slots(insert_command(members[6]), ST_INSERTED, 4, "split into the lower slot");
+      check_slots(insert_command(shorter), ST_INSERTED, 4, "insert shorter than the lower slot's pivot");
+      if (route_copy[shorter] == NO_INDEX || bucket_of(route_copy[shorter]) != bucket_of(route_own[members[0]]) ||
+          bucket_of(route_own[shorter]) != bucket_of(route_own[outside[0]]))
+        fail($sformatf("%s placed at 0x%0h with copy 0x%0h, expected under the /10 with its copy under the /19",
+                       route_name(shorter), route_own[shorter], route_copy[shorter]));
+      key_pool = members;
+      key_pool.push_back(outside[0]);
+      lookup_burst(key_pool, 16);
+      for (int i = 0; i < 8; i++) begin
+        key_queue.push_back(new_key(VRF, {region, extension, 13'(i * 1021)}));
+        key_queue.push_back(new_key(VRF, {region, extension ^ 9'h001, 13'(i * 1021)}));
+      end
+      wait_keys();
+      check_slots(delete_command(shorter), ST_DELETED, 4, "delete shorter than the lower slot's pivot");
+      for (int i = 0; i < 8; i++)
+        key_queue.push_back(new_key(VRF, {region, extension ^ 9'h001, 13'(i * 1021)}));
+      lookup_burst(key_pool, 16);
+    end
+
     // one key a cycle to every partition in turn
     burst.delete();
     foreach (route_state[route])
@@ -1888,9 +2051,10 @@
 
     // core reset alone in mid-traffic, with commands in flight, then both ports used at once
     for (int i = 0; i < 6; i++)
-      send(insert_command(next_fresh_route(12'h1e3)));
+      send(i == 2 ? stats_command() : insert_command(next_fresh_route(12'h1e3)));
     mgmt_cycles(6);
     pulse_reset(1'b1, 1'b0);
+    send(stats_command());
     send(epoch_command(16'h0101));
     wait_core_ready();
     wait_commands();
@@ -1944,7 +2108,7 @@
     // management reset alone in mid-command: lookups keep hitting, responses in flight are dropped
     rsp_ready_rate = 50;
     for (int i = 0; i < 6; i++)
-      send(insert_command(next_fresh_route(12'h1e3)));
+      send(i == 3 ? stats_command() : insert_command(next_fresh_route(12'h1e3)));
     mgmt_cycles(10);
     accepted_before = measure_accepted;
     measuring = 1'b1;
@@ -1954,6 +2118,7 @@
       fail($sformatf("%0d keys accepted during a management reset", measure_accepted - accepted_before));
     rsp_ready_rate = 100;
     settle_unsettled();
+    check_status(stats_command(), ST_STATS, "stats after a management reset");
     check_status(epoch_command(16'h0303), ST_EPOCH, "epoch after a management reset");
     if (last_status == ST_EPOCH && epoch_value != 16'h0303)
       fail("epoch register lost in a management reset");
@@ -1975,6 +2140,7 @@
       send(insert_command(next_fresh_route(12'h1e3)));
     mgmt_cycles(8);
     pulse_reset(1'b1, 1'b1);
+    send(stats_command());
     send(epoch_command(16'h0404));
     wait_core_ready();
     wait_commands();
@@ -2025,6 +2191,7 @@
         real offset = MGMT_PERIOD_NS * (real'(point) + real'((point * 3) % 10) / 10.0);
         key_pool.push_back(route);
         send(command);
+        send(stats_command());
         wait_accepted(command, 1);
         #(offset);
         if (which == 0) begin
@@ -2041,6 +2208,7 @@
           check_status(insert_command(route), ST_DUPLICATE, "insert after a management reset");
         end
         lookup_burst(key_pool, 16);
+        check_status(stats_command(), ST_STATS, "stats after a reset point");
       end
     key_rate = 0;
     wait_keys();
@@ -2060,7 +2228,10 @@
       for (int i = 0; i < 24; i++) begin
         route_t route = next_fresh_route(12'h35c);
         routes.push_back(route);
-        send(i % 4 == 3 ? delete_command(routes[$urandom_range(routes.size() - 1)]) : insert_command(route));
+        if (i % 8 == 5)
+          send(stats_command());
+        else
+          send(i % 4 == 3 ? delete_command(routes[$urandom_range(routes.size() - 1)]) : insert_command(route));
       end
       measure_cycles = 0;
       measure_accepted = 0;
@@ -2208,6 +2379,7 @@
         #(RESET_NS / 2.0);
         for (int i = 0; i < 8; i++)
           key_queue.push_back(new_key(VRF, route_prefix(long_routes[0][i])));
+        send(stats_command());
         foreach (long_routes[0][i])
           send(insert_command(long_routes[0][i]));
       end
@@ -2215,6 +2387,209 @@
     wait_core_ready();
     wait_commands();
     probe_neighbours(long_routes[0]);
+
+    // buckets up to row 21 in every partition, so that rows that differ in bit 4 are both in use
+    add_stable_routes(84);
+    lookup_burst(key_pool, 168);
+  endtask
+
+  // STATS commands
+
+  task automatic expect_counts(longint lookups, longint hits, string what);
+    if (last_status != ST_STATS)
+      fail($sformatf("%s: status %0d, expected STATS", what, last_status));
+    else if (stats_lookups != lookups || stats_hits != hits)
+      fail($sformatf("%s: %0d lookups and %0d hits, expected %0d and %0d", what, stats_lookups, stats_hits, lookups,
+                     hits));
+  endtask
+
+  // a STATS command waits in the configuration stream through a reset and is taken once the reset ends
+  task automatic stats_through_reset(bit core, bit mgmt);
+    fork
+      pulse_reset(core, mgmt);
+      begin
+        #(RESET_NS / 2.0);
+        send(stats_command());
+      end
+    join
+    if (core)
+      wait_core_ready();
+    wait_commands();
+  endtask
+
+  task automatic test_stats();
+    localparam bit [11:0] VRF = 12'h3d1;
+    localparam int SPLIT_WORDS[3] = '{1010, 1012, 1018};
+    int checked;
+    int cuts_before;
+    longint lookups_before;
+    model_on = 1'b1;
+    key_vrfs = '{VRF};
+    add_stable_routes(12);
+    check_status(stats_command(), ST_STATS, "stats before any key");
+    expect_counts(0, 0, "stats before any key");
+    check_slots(stats_command(), ST_STATS, 0, "stats with no key");
+
+    // back to back, at full key rate, then under response backpressure
+    key_rate = 100;
+    core_cycles(50);
+    checked = stats_checked;
+    for (int i = 0; i < 8; i++)
+      send(stats_command());
+    wait_commands();
+    rsp_ready_rate = 15;
+    for (int i = 0; i < 6; i++)
+      send(stats_command());
+    wait_commands();
+    rsp_ready_rate = 100;
+    if (stats_checked != checked + 14)
+      fail($sformatf("%0d of 14 back-to-back STATS responses checked", stats_checked - checked));
+
+    // malformed
+    for (int bit_index = 0; bit_index < 52; bit_index += 3)
+      check_status(stats_command(52'h1 << bit_index), ST_MALFORMED, "stats with a bit of 51:0 set");
+    check_status(stats_command(52'h8_0000_0000_0000), ST_MALFORMED, "stats with bit 51 set");
+    check_status(stats_command('1), ST_MALFORMED, "stats with bits 51:0 set");
+    for (int opcode = 0; opcode < 16; opcode++)
+      if (opcode == 0 || opcode > 4) begin
+        Command command = stats_command();
+        command.kind = CMD_MALFORMED;
+        command.beats[0][63:60] = 4'(opcode);
+        check_status(command, ST_MALFORMED, "unknown opcode with bits 51:0 zero");
+      end
+    begin
+      Command command = stats_command();
+      command.kind = CMD_MALFORMED;
+      command.lasts[0] = 1'b0;
+      command.beats.push_back(command.beats[0]);
+      command.lasts.push_back(1'b1);
+      check_status(command, ST_MALFORMED, "stats in two beats");
+    end
+
+    // STATS commands wait under backpressure, more than the response path can hold, while 6600 keys pass and
+    // two in three of them hit. One to three epoch commands go first, so that in one of the rounds the path
+    // fills between the beats of a STATS response, whose count beats then leave after every count bit up to
+    // 12 has moved. The two counts do not move in step, so a beat taken late cannot match another edge.
+    key_rate = 0;
+    wait_keys();
+    for (int round = 1; round <= 3; round++) begin
+      rsp_ready_rate = 0;
+      for (int i = 0; i < round; i++)
+        send(epoch_command(16'(round * 16 + i)));
+      for (int i = 0; i < 8; i++)
+        send(stats_command());
+      wait_for(rsp_hold, 2000, "a response to be offered");
+      core_cycles(200);
+      for (int i = 0; i < 6600; i++) begin
+        route_t route = key_pool[i % key_pool.size()];
+        if (i % 3 == 2)
+          key_queue.push_back(new_key(12'hfff, $urandom()));
+        else
+          key_queue.push_back(new_key(route_vrf(route), route_prefix(route) | ($urandom() & 32'hffff)));
+      end
+      wait_keys();
+      rsp_ready_rate = 100;
+      wait_commands();
+    end
+    key_rate = 100;
+
+    // around and during splits, with keys on the split words
+    count_splits = 1'b1;
+    split_count = 0;
+    for (int shape = 0; shape < 3; shape++) begin
+      route_t fill[$];
+      route_t trigger;
+      bit [9:0] region = 10'(SPLIT_WORDS[shape]) ^ VRF[9:0];
+      split_word_routes(VRF, region, shape, fill, trigger);
+      key_regions.push_back(region);
+      fill_word(fill);
+      key_pool.push_back(trigger);
+      send(stats_command());
+      send(insert_command(trigger));
+      send(stats_command());
+      send(stats_command());
+      wait_commands();
+      if (resend_needed) begin
+        resend_needed = 1'b0;
+        send(insert_command(resend_route));
+        send(stats_command());
+        wait_commands();
+      end
+    end
+    count_splits = 1'b0;
+    if (split_count != 3)
+      fail($sformatf("%0d splits among the STATS commands, expected 3", split_count));
+
+    // cut by a core reset: the offered header stays, then a CUT beat closes the response
+    rsp_ready_rate = 0;
+    send(stats_command());
+    wait_for(rsp_hold, 2000, "the STATS header to be offered");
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
+
+    // cut after its header was taken: the first count beat stays offered, then the CUT beat
+    add_stable_routes(4);
+    rsp_take_limit = 1;
+    send(stats_command());
+    wait_for(rsp_hold, 2000, "the first STATS count beat to be offered");
+    mgmt_cycles(4);
+    cuts_before = cut_responses;
+    fork
+      pulse_reset(1'b1, 1'b0);
+      begin
+        #(RESET_NS / 2.0);
+        rsp_take_limit = -1;
+      end
+    join
+    wait_core_ready();
+    if (cut_responses != cuts_before + 1 || cut_length != 3)
+      fail($sformatf("%0d CUT beats after a core reset cut a STATS response, expected 1 after a count beat (%0d beats)",
+                     cut_responses - cuts_before, cut_length));
+
+    // first cycle after a core reset: answered after CORE_RESET, with only the keys after the index clear
+    key_rate = 0;
+    wait_keys();
+    stats_through_reset(1'b1, 1'b0);
+    expect_counts(0, 0, "stats in the first cycle after a core reset, no key");
+    add_stable_routes(8);
+    key_rate = 100;
+    stats_through_reset(1'b1, 1'b0);
+    if (last_status != ST_STATS)
+      fail("stats in the first cycle after a core reset with keys waiting: no STATS response");
+    add_stable_routes(8);
+
+    // first cycle after a management reset: the counts run on
+    core_cycles(100);
+    lookups_before = port_lookups;
+    stats_through_reset(1'b0, 1'b1);
+    if (last_status != ST_STATS || stats_lookups < lookups_before)
+      fail($sformatf("stats after a management reset: %0d lookups, %0d were counted before it", stats_lookups,
+                     lookups_before));
+    lookup_burst(key_pool, 32);
+
+    // first cycle after both resets
+    key_rate = 0;
+    wait_keys();
+    stats_through_reset(1'b1, 1'b1);
+    expect_counts(0, 0, "stats in the first cycle after both resets");
+
+    add_stable_routes(8);
+    lookup_burst(key_pool, 40);
+    check_status(stats_command(), ST_STATS, "stats at the end");
+    expect_counts(port_lookups, port_hits, "stats at the end");
+    if (port_hits < 40)
+      fail($sformatf("%0d hits at the end, the last burst alone gives 40", port_hits));
   endtask
 
   // run control
@@ -2244,6 +2619,7 @@
           counts = {counts, $sformatf(" %0d:%0d", status, status_count[status])};
       $display("responses by status:%s", counts);
     end
+    $display("%0d STATS responses checked", stats_checked);
     if (error_count > 0) begin
       $display("%0d errors", error_count);
       $display("BENCH FAIL");
@@ -2258,6 +2634,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
+    void'($value$plusargs("cases=%s", case_dir));
     void'($urandom(seed));
     fork
       begin
@@ -2276,6 +2653,7 @@
       "reset_sweep": test_reset_sweep();
       "backpressure": test_backpressure();
       "partitions": test_partitions();
+      "stats": test_stats();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     core_cycles(20);
