module sort_reset_proof #(
  parameter bit FREE_INPUT = 1'b0
) (
  input logic clk,
  input logic reset,
  input logic in_valid
);

  logic       started;
  logic       same_kept;
  logic [1:0] same_loose;
  logic       same_ports;
  logic       reset_seen = 1'b1;
  logic       reset_before = 1'b1;

  proof_first_reset u_first_reset (
    .clk(clk),
    .reset(reset),
    .started(started)
  );

  // Resets last two edges or more, as the partition's reset register gives them from the core
  // reset (core_reset_length), and no input is valid after an edge that sees the reset
  // (sort_input). FREE_INPUT drops the second rule.
  always @(posedge clk) begin
    reset_seen <= reset;
    reset_before <= reset_seen;
  end

  always @* begin
    if (reset_seen && !reset_before) begin
      assume (reset);
    end
    if (!FREE_INPUT && reset_seen) begin
      assume (!in_valid);
    end
  end

  // the clock gates' latches may start apart, as in full_seen
  proof_same_start u_same_start (
    .same_state(same_kept && same_loose[1])
  );

  miter_checked u_miter (
    .in_clk(clk),
    .in_reset(reset),
    .in_test_enable(1'b0),
    .in_in_valid(in_valid),
    .same_kept(same_kept),
    .same_loose(same_loose),
    .same_ports(same_ports)
  );

  // every register but the latches is equal, and entries_valid_q differs only after the first edge
  // of a reset, which spares pdr learning the equality of the records bit by bit
  always @* begin
    assert (same_ports);
    assert (same_kept);
    assert (same_loose[1] || (reset_seen && !reset_before));
  end

endmodule
