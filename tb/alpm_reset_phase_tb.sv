`timescale 1ps/1ps

module alpm_reset_phase_tb;

  localparam longint CORE_PERIOD = 833;
  localparam longint CORE_HIGH = 417;
  localparam longint CORE_FIRST = CORE_PERIOD - CORE_HIGH;
  localparam longint MGMT_PERIOD = 2500;
  localparam longint RESET_LENGTH = 40000;
  localparam longint REOPEN_LIMIT = 100000;
  localparam longint POINT_LIMIT = 2000000;
  localparam int LATENCY = 9;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_SLACK = 24;
  localparam int CFG_GAP = 3;
  localparam int MISS_LINES = 20;

  localparam int KIND_CORE = 0;
  localparam int KIND_MGMT = 1;
  localparam int KIND_BOTH = 2;

  localparam bit [3:0] OP_EPOCH = 4'd3;
  localparam bit [3:0] ST_CORE_RESET = 4'd7;
  localparam bit [3:0] ST_EPOCH = 4'd11;

  // offsets of a reset's fall after a rising edge, 1 ps clear of every edge
  localparam int CORE_POINTS = 12;
  localparam int MGMT_POINTS = 28;
  localparam longint CORE_OFFSETS [CORE_POINTS] = '{1, 83, 167, 250, 333, 416, 418, 500, 583, 666, 750, 832};
  localparam longint MGMT_OFFSETS [MGMT_POINTS] = '{1, 100, 200, 300, 400, 500, 600, 700, 800, 900, 1000, 1100,
                                                   1200, 1249, 1251, 1300, 1400, 1500, 1600, 1700, 1800, 1900,
                                                   2000, 2100, 2200, 2300, 2400, 2499};

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic        mgmt_rst_n = 1'b0;
  logic        key_valid = 1'b0;
  wire         key_ready;
  logic [11:0] key_vrf = '0;
  logic [31:0] key_dst = '0;
  wire         res_valid;
  wire         res_hit;
  wire  [12:0] res_index;
  wire  [5:0]  res_length;
  logic        cfg_tvalid = 1'b0;
  wire         cfg_tready;
  logic [63:0] cfg_tdata = '0;
  logic        cfg_tlast = 1'b1;
  wire         rsp_tvalid;
  logic        rsp_tready = 1'b1;
  wire  [63:0] rsp_tdata;
  wire         rsp_tlast;
  wire  [8:0]  scan_out;

  alpm_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_vrf    (key_vrf),
    .key_dst    (key_dst),
    .res_valid  (res_valid),
    .res_hit    (res_hit),
    .res_index  (res_index),
    .res_length (res_length),
    .cfg_tvalid (cfg_tvalid),
    .cfg_tready (cfg_tready),
    .cfg_tdata  (cfg_tdata),
    .cfg_tlast  (cfg_tlast),
    .rsp_tvalid (rsp_tvalid),
    .rsp_tready (rsp_tready),
    .rsp_tdata  (rsp_tdata),
    .rsp_tlast  (rsp_tlast),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // run state
  bit zero_delay = 1'b0;
  bit judging = 1'b0;
  int miss_count = 0;
  int miss_lines = 0;
  string point_name = "power-up";
  int rule_count [string];

  function automatic void miss(string rule, string detail);
    miss_count++;
    if (rule_count.exists(rule))
      rule_count[rule]++;
    else
      rule_count[rule] = 1;
    if (miss_lines < MISS_LINES) begin
      miss_lines++;
      $display("MISS %0d ps, %s: %s (%s)", $time, point_name, rule, detail);
    end
  endfunction

  // clocks
  // core_clk rises at CORE_FIRST + k * CORE_PERIOD
  initial begin
    forever begin
      #(CORE_FIRST) core_clk = 1'b1;
      #(CORE_HIGH) core_clk = 1'b0;
    end
  end

  // A point moves the next rising edge of mgmt_clk later to set its phase, so a low phase is only ever
  // lengthened.
  longint mgmt_rise = 370;

  initial begin
    forever begin
      while ($time < mgmt_rise)
        #(mgmt_rise - $time);
      mgmt_clk = 1'b1;
      mgmt_rise = mgmt_rise + MGMT_PERIOD;
      #(MGMT_PERIOD / 2) mgmt_clk = 1'b0;
    end
  end

  // port rules at every edge of either clock
  task automatic check_ports(string where);
    if (!judging)
      return;
    if (key_ready !== 1'b0 && key_ready !== 1'b1)
      miss("key_ready unknown", where);
    if (cfg_tready !== 1'b0 && cfg_tready !== 1'b1)
      miss("cfg_tready unknown", where);
    if (rsp_tvalid !== 1'b0 && rsp_tvalid !== 1'b1)
      miss("rsp_tvalid unknown", where);
    if (res_valid !== 1'b0 && res_valid !== 1'b1)
      miss("res_valid unknown", where);
    if (!core_rst_n && key_ready !== 1'b0)
      miss("key_ready high under core reset", where);
    if ((!core_rst_n || !mgmt_rst_n) && cfg_tready !== 1'b0)
      miss("cfg_tready high under reset", where);
    if (!mgmt_rst_n && rsp_tvalid !== 1'b0)
      miss("rsp_tvalid high under management reset", where);
  endtask

  always @(negedge core_clk)
    check_ports("core_clk falling");

  always @(negedge mgmt_clk)
    check_ports("mgmt_clk falling");

  // keys and results
  longint core_edge = 0;
  bit [15:0] accept_history = '0;
  bit [15:0] reset_history = '0;
  bit [11:0] vrf_history [16];
  longint keys_accepted = 0;
  longint results_seen = 0;
  bit key_armed = 1'b0;
  longint release_edge = 0;
  int clear_edges = -1;

  always @(posedge core_clk) begin
    bit accepted;
    bit expected;
    core_edge++;
    check_ports("core_clk rising");

    accepted = key_valid && key_ready === 1'b1;
    if (accepted && !core_rst_n)
      miss("key taken under core reset", "key_valid and key_ready high");

    // result of the key taken 10 edges back, unless a reset edge fell in between
    expected = accept_history[LATENCY] && reset_history[LATENCY-1:0] == '0;
    if (judging && res_valid === 1'b1 && !expected)
      miss("result without a key", $sformatf("res_valid at edge %0d", core_edge));
    if (judging && res_valid !== 1'b1 && expected)
      miss("key without a result", $sformatf("edge %0d", core_edge));
    if (judging && res_valid === 1'b1 && expected) begin
      results_seen++;
      if (res_hit !== 1'b0 || res_length !== 6'd0 || res_index !== {1'b0, vrf_history[LATENCY]})
        miss("result fields", $sformatf("hit %b index 0x%0h length %0d for vrf 0x%0h", res_hit, res_index, res_length,
                                        vrf_history[LATENCY]));
    end

    if (accepted && core_rst_n) begin
      keys_accepted++;
      if (key_armed) begin
        key_armed = 1'b0;
        clear_edges = int'(core_edge - release_edge);
      end
    end

    accept_history = {accept_history[14:0], accepted && core_rst_n};
    reset_history = {reset_history[14:0], !core_rst_n};
    for (int i = 15; i > 0; i--)
      vrf_history[i] = vrf_history[i-1];
    vrf_history[0] = key_vrf;

    // the table stays empty, so every key misses and returns its VRF
    key_valid <= 1'b1;
    key_vrf <= 12'(core_edge * 7);
    key_dst <= 32'(core_edge * 32'h9e37_79b9);
  end

  // configuration and responses
  // Every command is an epoch write, whose response returns the value before it, so the order of
  // execution across a reset can be read back.
  bit [15:0] next_value = 16'd1;
  bit [15:0] accepted_values [$];
  bit [15:0] void_values [$];
  bit [15:0] possible_values [$];
  bit [15:0] last_value = '0;
  bit value_known = 1'b1;
  int core_resets_owed = 0;
  int cfg_wait = 0;
  bit cfg_open = 1'b0;
  bit cfg_armed = 1'b0;
  longint release_time = 0;
  longint reopen_time = -1;
  bit [15:0] first_value = '0;
  bit first_answered = 1'b0;

  function automatic bit [63:0] epoch_beat(bit [15:0] value);
    return {OP_EPOCH, value[7:0], 36'd0, value};
  endfunction

  function automatic bit value_possible(bit [15:0] value);
    foreach (possible_values[i])
      if (possible_values[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic take_response(bit [63:0] beat, bit last);
    bit [3:0] status = beat[63:60];
    bit [7:0] tag = beat[59:52];
    bit [15:0] previous = beat[15:0];
    bit [15:0] value;
    if (!last || beat[51:48] != 4'd0) begin
      miss("response shape", $sformatf("beat 0x%h last %b", beat, last));
      return;
    end
    if (status == ST_CORE_RESET) begin
      if (core_resets_owed == 0) begin
        miss("CORE_RESET without a core reset", $sformatf("beat 0x%h", beat));
        return;
      end
      core_resets_owed--;
      void_values.delete();
      last_value = '0;
      value_known = 1'b1;
      return;
    end
    if (status != ST_EPOCH) begin
      miss("unexpected response", $sformatf("beat 0x%h", beat));
      return;
    end

    // before CORE_RESET only commands taken ahead of the core reset can answer
    if (core_resets_owed > 0) begin
      if (void_values.size() == 0 || void_values[0][7:0] != tag)
        miss("response ahead of CORE_RESET", $sformatf("tag 0x%h", tag));
      else
        void_values.pop_front();
      return;
    end

    if (accepted_values.size() == 0 || accepted_values[0][7:0] != tag) begin
      miss("response to no open command", $sformatf("tag 0x%h, %0d open", tag, accepted_values.size()));
      return;
    end
    value = accepted_values.pop_front();
    if (value_known && previous != last_value)
      miss("epoch order", $sformatf("value %0d returned %0d, expected %0d", value, previous, last_value));
    if (!value_known && !value_possible(previous))
      miss("epoch order", $sformatf("value %0d returned %0d, outside the commands cut by the reset", value, previous));
    last_value = value;
    value_known = 1'b1;
    possible_values.delete();
    if (cfg_armed == 1'b0 && reopen_time >= 0 && value == first_value)
      first_answered = 1'b1;
  endtask

  always @(posedge mgmt_clk) begin
    bit taken;
    check_ports("mgmt_clk rising");

    taken = cfg_tvalid && cfg_tready === 1'b1;
    if (taken && (!core_rst_n || !mgmt_rst_n))
      miss("configuration beat taken under reset", $sformatf("value %0d", cfg_tdata[15:0]));
    if (taken) begin
      if (!core_rst_n)
        void_values.push_back(cfg_tdata[15:0]);
      else
        accepted_values.push_back(cfg_tdata[15:0]);
      if (cfg_armed && core_rst_n && mgmt_rst_n) begin
        cfg_armed = 1'b0;
        cfg_open = 1'b0;
        reopen_time = $time - release_time;
        first_value = cfg_tdata[15:0];
      end
    end

    if (judging && rsp_tvalid === 1'b1 && rsp_tready)
      take_response(rsp_tdata, rsp_tlast);

    // A point holds a beat on the port through its reset, so a transfer can meet every edge.
    if (taken || !cfg_tvalid) begin
      if (cfg_wait > 0 && !cfg_open) begin
        cfg_wait--;
        cfg_tvalid <= 1'b0;
      end else begin
        cfg_tvalid <= 1'b1;
        cfg_tdata <= epoch_beat(next_value);
        next_value = next_value == 16'hffff ? 16'd1 : next_value + 16'd1;
        cfg_wait = CFG_GAP;
      end
    end
  end

  // reset pins
  // With +zero_delay each pin is written after a #0, as a bench does that first moves a reset clear of
  // its sampling points.
  task automatic drive_resets(int kind, logic level);
    if (zero_delay)
      #0;
    if (kind != KIND_MGMT)
      core_rst_n = level;
    if (kind != KIND_CORE)
      mgmt_rst_n = level;
    if (level)
      return;

    // commands in flight at the fall
    if (kind != KIND_CORE) begin
      if (value_known)
        possible_values.push_back(last_value);
      foreach (accepted_values[i])
        possible_values.push_back(accepted_values[i]);
      value_known = 1'b0;
    end
    if (kind != KIND_MGMT) begin
      foreach (accepted_values[i])
        void_values.push_back(accepted_values[i]);
      core_resets_owed++;
    end
    accepted_values.delete();
  endtask

  function automatic string kind_name(int kind);
    return kind == KIND_CORE ? "core" : kind == KIND_MGMT ? "mgmt" : "both";
  endfunction

  // one phase point
  int points_run [3] = '{0, 0, 0};
  int points_missed [3] = '{0, 0, 0};
  longint reopen_max [3] = '{0, 0, 0};
  int clear_min [3] = '{1000000, 1000000, 1000000};
  int clear_max [3] = '{0, 0, 0};
  string missed_points [$];

  task automatic run_point(int kind, longint core_offset, longint mgmt_offset);
    longint fall;
    longint waited;
    bit core_kind = kind != KIND_MGMT;
    int misses_before = miss_count;
    point_name = $sformatf("%s reset %0d ps after core_clk, %0d ps after mgmt_clk", kind_name(kind), core_offset,
                           mgmt_offset);

    // place the fall, then the mgmt_clk edge before it
    @(negedge mgmt_clk);
    fall = CORE_FIRST + (($time - CORE_FIRST) / CORE_PERIOD + 3) * CORE_PERIOD + core_offset;
    while (fall - mgmt_offset < $time + MGMT_PERIOD / 2)
      fall += CORE_PERIOD;
    mgmt_rise = fall - mgmt_offset;
    cfg_open = 1'b1;

    #(fall - $time);
    drive_resets(kind, 1'b0);
    #(RESET_LENGTH);
    drive_resets(kind, 1'b1);
    release_time = $time;
    release_edge = core_edge;
    reopen_time = -1;
    first_answered = 1'b0;
    cfg_armed = 1'b1;
    key_armed = core_kind;
    clear_edges = -1;

    // the link and the keys come back
    waited = 0;
    while (waited < POINT_LIMIT && !(first_answered && core_resets_owed == 0 && !key_armed)) begin
      @(posedge core_clk);
      waited = $time - release_time;
    end
    if (reopen_time < 0)
      miss("configuration port never reopened", $sformatf("%0d ns after release", POINT_LIMIT / 1000));
    else if (reopen_time > REOPEN_LIMIT)
      miss("configuration port reopened late", $sformatf("%0d ps after release", reopen_time));
    else if (!first_answered)
      miss("first command after release unanswered", $sformatf("value %0d", first_value));
    if (core_resets_owed > 0)
      miss("no CORE_RESET after a core reset", "");
    if (key_armed)
      miss("key_ready never rose after a core reset", "");
    else if (core_kind && (clear_edges < CLEAR_CYCLES || clear_edges > CLEAR_CYCLES + CLEAR_SLACK))
      miss("index clear length", $sformatf("first key %0d edges after release", clear_edges));

    points_run[kind]++;
    if (reopen_time > reopen_max[kind])
      reopen_max[kind] = reopen_time;
    if (core_kind && clear_edges >= 0) begin
      if (clear_edges < clear_min[kind])
        clear_min[kind] = clear_edges;
      if (clear_edges > clear_max[kind])
        clear_max[kind] = clear_edges;
    end
    if (miss_count != misses_before) begin
      points_missed[kind]++;
      missed_points.push_back(point_name);
    end

    // let the port pace itself again before the next point
    repeat (4) @(posedge mgmt_clk);
  endtask

  task automatic power_up();
    core_resets_owed = 1;
    #(RESET_LENGTH);
    judging = 1'b1;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    release_time = $time;
    release_edge = core_edge;
    cfg_armed = 1'b1;
    key_armed = 1'b1;
    while ($time - release_time < POINT_LIMIT && (core_resets_owed > 0 || key_armed || !first_answered))
      @(posedge core_clk);
    if (core_resets_owed > 0 || key_armed || !first_answered)
      miss("no start after power-up", "");
  endtask

  initial begin
    string kind_arg;
    string dump_file;
    longint one_core;
    longint one_mgmt;
    int total_run;
    int total_missed;
    zero_delay = $test$plusargs("zero_delay");
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, alpm_reset_phase_tb);
    end
    power_up();

    // one point (+kind +core_offset +mgmt_offset), else the whole grid for every kind
    if ($value$plusargs("mgmt_offset=%d", one_mgmt)) begin
      int kind = KIND_CORE;
      if (!$value$plusargs("core_offset=%d", one_core))
        one_core = 167;
      if ($value$plusargs("kind=%s", kind_arg))
        kind = kind_arg == "mgmt" ? KIND_MGMT : kind_arg == "both" ? KIND_BOTH : KIND_CORE;
      run_point(kind, one_core, one_mgmt);
    end else begin
      for (int kind = 0; kind < 3; kind++)
        for (int m = 0; m < MGMT_POINTS; m++)
          for (int c = 0; c < CORE_POINTS; c++)
            run_point(kind, CORE_OFFSETS[c], MGMT_OFFSETS[m]);
    end
    repeat (20) @(posedge core_clk);

    // summary
    total_run = 0;
    total_missed = 0;
    $display("reset phase: writes %s, reset length %0d ns, core_clk %0d ps, mgmt_clk %0d ps",
             zero_delay ? "after #0" : "timed", RESET_LENGTH / 1000, CORE_PERIOD, MGMT_PERIOD);
    for (int kind = 0; kind < 3; kind++) begin
      if (points_run[kind] == 0)
        continue;
      total_run += points_run[kind];
      total_missed += points_missed[kind];
      $display("reset phase: %s, %0d points, %0d passed, %0d missed, port reopened within %0d ps%s",
               kind == KIND_BOTH ? "both together" : {kind_name(kind), " alone"}, points_run[kind],
               points_run[kind] - points_missed[kind], points_missed[kind], reopen_max[kind],
               kind == KIND_MGMT ? "" : $sformatf(", first key %0d to %0d edges after release", clear_min[kind],
                                                  clear_max[kind]));
    end
    $display("reset phase: %0d keys taken, %0d results checked", keys_accepted, results_seen);
    foreach (rule_count[rule])
      $display("reset phase: rule '%s' missed %0d times", rule, rule_count[rule]);
    foreach (missed_points[i])
      if (i < MISS_LINES)
        $display("reset phase: missed point %s", missed_points[i]);
    $display("%0d passed, %0d failed", total_run - total_missed, total_missed);
    if (miss_count == 0 && total_run > 0) begin
      $display("RESET PHASE PASS");
      $finish;
    end else begin
      $display("RESET PHASE FAIL (%0d misses)", miss_count);
      $fatal(1, "reset phase misses");
    end
  end

endmodule
