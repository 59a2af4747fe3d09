module link_proof (
  input logic core_rst_n,
  input logic mgmt_rst_n
);

  logic       core_clk = 1'b0;
  logic       mgmt_clk = 1'b0;
  logic [1:0] mgmt_phase = 2'd0;
  (* anyseq *) logic mgmt_late;
  logic [5:0] core_edges = 6'd0;
  logic [4:0] mgmt_edges = 5'd0;
  logic       started;
  logic       same_state;
  logic       same_ports;

  // A step is 0.5 ns. core_clk toggles every step (1.0 ns), and mgmt_clk after two or
  // three steps at the choice of the solver, so its period of 2.5 ns drifts against
  // core_clk by a quarter cycle either way and meets it at every phase.
  always @($global_clock) begin
    core_clk <= !core_clk;
    if (mgmt_phase == 2'd2 || (mgmt_phase == 2'd1 && !mgmt_late)) begin
      mgmt_clk <= !mgmt_clk;
      mgmt_phase <= 2'd0;
    end else begin
      mgmt_phase <= mgmt_phase + 2'd1;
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
    .same_state(same_state),
    .same_ports(same_ports)
  );

  always @* begin
    assert (same_ports);
  end

endmodule
