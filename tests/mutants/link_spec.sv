module link_spec_proof (
  input logic core_rst_n,
  input logic mgmt_rst_n
);

  (* anyconst *) logic [3:0] mgmt_start;
  (* anyconst *) logic       mgmt_level;
  logic       core_clk = 1'b0;
  logic       mgmt_clk;
  logic [1:0] core_phase = 2'd0;
  logic [3:0] mgmt_phase;
  logic       core_rst_q = 1'b0;
  logic       mgmt_rst_q = 1'b0;
  logic [5:0] core_low = 6'd0;
  logic [4:0] mgmt_low = 5'd0;
  logic [5:0] core_edges = 6'd0;
  logic [4:0] mgmt_edges = 5'd0;
  logic       started;
  logic       settled;
  logic       same_state;
  logic       same_ports;
  logic       same_kept;
  logic [3:0] same_loose;
  logic [3:0] cfg_write_binary;
  logic [3:0] cfg_write_gray;
  logic [4:0] rsp_read_binary;
  logic [4:0] rsp_read_gray;
  logic [1:0] mgmt_state;
  logic [1:0] core_state;
  logic       core_sees_mgmt_reset;
  logic       core_reset;
  logic [1:0] core_sees_acknowledge;
  logic [3:0] states;
  logic [1:0] mgmt_sees_request;

  // A step is 0.25 ns. core_clk toggles every two steps (1.0 ns) and mgmt_clk every five
  // (2.5 ns), from a phase that the solver picks. On this grid two edges are either equal
  // or a quarter of a core cycle apart, which gives every order of edges that the two
  // periods allow.
  initial begin
    assume (mgmt_start < 4'd5);
  end

  always @($global_clock) begin
    if (core_phase == 2'd1) begin
      core_clk <= !core_clk;
      core_phase <= 2'd0;
    end else begin
      core_phase <= core_phase + 2'd1;
    end
    if (mgmt_phase == 4'd4) begin
      mgmt_clk <= !mgmt_clk;
      mgmt_phase <= 4'd0;
    end else begin
      mgmt_phase <= mgmt_phase + 4'd1;
    end
    core_rst_q <= core_rst_n;
    mgmt_rst_q <= mgmt_rst_n;
  end

  always @* begin
    if ($initstate) begin
      assume (mgmt_phase == mgmt_start);
      assume (mgmt_clk == mgmt_level);
    end
  end

  // both pins held low first, for 40 core_clk and 16 mgmt_clk edges
  always @(posedge core_clk) begin
    if (core_edges != 6'd40) begin
      core_edges <= core_edges + 6'd1;
    end
  end

  always @(posedge mgmt_clk) begin
    if (mgmt_edges != 5'd16) begin
      mgmt_edges <= mgmt_edges + 5'd1;
    end
  end

  assign started = core_edges == 6'd40 && mgmt_edges == 5'd16;

  always @* begin
    if (!started) begin
      assume (!core_rst_n && !mgmt_rst_n);
    end
  end

  // every later reset is low for at least 40 ns, counted in edges of its own clock
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_low <= 6'd0;
    end else if (core_low != 6'd40) begin
      core_low <= core_low + 6'd1;
    end
  end

  always @(posedge mgmt_clk) begin
    if (mgmt_rst_n) begin
      mgmt_low <= 5'd0;
    end else if (mgmt_low != 5'd16) begin
      mgmt_low <= mgmt_low + 5'd1;
    end
  end

  always @* begin
    if (!core_rst_q && core_low != 6'd40) begin
      assume (!core_rst_n);
    end
    if (!mgmt_rst_q && mgmt_low != 5'd16) begin
      assume (!mgmt_rst_n);
    end
  end

  proof_same_start u_same_start (
    .same_state(same_state)
  );

  miter_checked u_miter (
    .in_core_clk(core_clk),
    .in_mgmt_clk(mgmt_clk),
    .in_core_rst_n(core_rst_n),
    .in_mgmt_rst_n(mgmt_rst_n),
    .in_scan_mode(1'b0),
    .in_scan_en(1'b0),
    .\gate_u_cfg_fifo.write_binary (cfg_write_binary),
    .\gate_u_cfg_fifo.write_gray (cfg_write_gray),
    .\gate_u_rsp_fifo.read_binary (rsp_read_binary),
    .\gate_u_rsp_fifo.read_gray (rsp_read_gray),
    .\gold_u_mgmt_handshake.state (mgmt_state),
    .\gold_u_core_handshake.state (core_state),
    .\gold_u_core_handshake.u_mgmt_reset_sync.second_stage (core_sees_mgmt_reset),
    .\gold_core_reset (core_reset),
    .\gold_u_core_handshake.u_acknowledge_sync.first_stage (core_sees_acknowledge[0]),
    .\gold_u_core_handshake.u_acknowledge_sync.second_stage (core_sees_acknowledge[1]),
    .\gold_u_mgmt_handshake.u_request_sync.first_stage (mgmt_sees_request[0]),
    .\gold_u_mgmt_handshake.u_request_sync.second_stage (mgmt_sees_request[1]),
    .same_loose(same_loose),
    .same_kept(same_kept),
    .same_state(same_state),
    .same_ports(same_ports)
  );

  always @* begin
    assert (same_ports);
  end

  // The two sides differ only in the management side's pointers, which the mutant clears
  // in HALT as well, and in the core side's copies of them, which the core never uses
  // while they differ. These are proved with the ports.
  always @* begin
    assert (same_kept);
    if (!same_loose[0]) begin
      assert (mgmt_state[1] && cfg_write_binary == 4'd0 && cfg_write_gray == 4'd0);
    end
    if (!same_loose[1]) begin
      assert (mgmt_state[1] && rsp_read_binary == 5'd0 && rsp_read_gray == 5'd0);
    end
    if (!same_loose[2] || !same_loose[3]) begin
      assert (core_state != 2'b00 || core_reset || core_sees_mgmt_reset);
    end
  end

  // states of the handshake that a run reaches after the first reset, core side first:
  // RUN RUN, REQUEST RUN, RUN HALT, REQUEST HALT, REQUEST ACKNOWLEDGE, CLEAR ACKNOWLEDGE,
  // RELEASE ACKNOWLEDGE, RELEASE DONE, RELEASE RUN and RELEASE HALT
  assign states = {core_state, mgmt_state};

  // after 12 mgmt_clk and 30 core_clk edges of the first reset the handshake has settled
  assign settled = core_edges >= 6'd30 && mgmt_edges >= 5'd12;

  always @* begin
    if (settled) begin
      assert (states == 4'b0000 || states == 4'b1000 || states == 4'b0010 || states == 4'b1010
        || states == 4'b1011 || states == 4'b1111 || states == 4'b0111 || states == 4'b0101
        || states == 4'b0100 || states == 4'b0110);
      if (mgmt_state == 2'b10) begin
        assert (core_sees_acknowledge == 2'b00);
      end
      if (states == 4'b1011 || states == 4'b1111) begin
        assert (mgmt_sees_request == 2'b11);
      end
      if (states == 4'b1111) begin
        assert (core_sees_acknowledge == 2'b11);
      end
      if (states == 4'b0000) begin
        assert (core_sees_acknowledge == 2'b00 && mgmt_sees_request == 2'b00);
      end
      if (states == 4'b0101 || states == 4'b0100 || states == 4'b0110) begin
        assert (mgmt_sees_request == 2'b00);
      end
    end
  end

endmodule
