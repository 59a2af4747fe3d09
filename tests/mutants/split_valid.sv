module split_valid_proof (
  input logic core_clk,
  input logic core_reset
);

  logic started;
  logic same_kept;
  logic same_ports;

  proof_first_reset u_first_reset (
    .clk(core_clk),
    .started(started)
  );

  always @* begin
    if (!started) begin
      assume (core_reset);
    end
  end

  // the clock gates' latches may start apart, as in full_seen
  proof_same_start u_same_start (
    .same_state(same_kept)
  );

  miter_checked u_miter (
    .in_core_clk(core_clk),
    .in_core_reset(core_reset),
    .in_scan_en(1'b0),
    .same_kept(same_kept),
    .same_ports(same_ports)
  );

  always @* begin
    assert (same_ports);
  end

endmodule
