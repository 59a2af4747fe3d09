module full_seen_proof #(
  parameter bit SHORT_RESETS = 1'b0
) (
  input logic core_clk,
  input logic core_reset
);

  logic started;
  logic same_kept;
  logic same_ports;
  logic reset_seen = 1'b1;
  logic reset_before = 1'b1;

  proof_first_reset u_first_reset (
    .clk(core_clk),
    .reset(core_reset),
    .started(started)
  );

  // A core reset lasts at least two edges, as core_reset_length proves of the management link.
  // SHORT_RESETS drops that rule, so that a reset of one edge can show the mutant.
  always @(posedge core_clk) begin
    reset_seen <= core_reset;
    reset_before <= reset_seen;
  end

  always @* begin
    if (!SHORT_RESETS && reset_seen && !reset_before) begin
      assume (core_reset);
    end
  end

  // The clock gates' latches may start apart. The proof takes their enables from the gates' inputs,
  // and the simulator that writes a trace drives the latches from its own clock, not from the witness.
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
