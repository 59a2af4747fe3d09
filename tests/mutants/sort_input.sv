module sort_input_proof #(
  parameter bit SAME_EDGE = 1'b0
) (
  input logic core_clk,
  input logic core_rst_n
);

  logic reset;
  logic compare_sort_q;
  logic reset_seen = 1'b0;

  gold u_partition (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .reset(reset),
    .compare_sort_q(compare_sort_q)
  );

  always @(posedge core_clk) begin
    reset_seen <= reset;
  end

  // The sort network's input valid is low after every edge that sees the partition's reset.
  // SAME_EDGE claims it at that edge too, which a read in flight breaks.
  always @* begin
    if (reset_seen || (SAME_EDGE && reset)) begin
      assert (!compare_sort_q);
    end
  end

endmodule
