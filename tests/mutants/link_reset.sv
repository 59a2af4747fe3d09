module link_reset_proof (
  input logic core_clk,
  input logic mgmt_clk,
  input logic core_rst_n,
  input logic mgmt_rst_n
);

  logic        core_reset;
  logic [63:0] cmd_data;
  logic        cmd_malformed;
  logic        reset_seen = 1'b0;
  logic [64:0] command_before;

  gold u_link (
    .core_clk(core_clk),
    .mgmt_clk(mgmt_clk),
    .core_rst_n(core_rst_n),
    .mgmt_rst_n(mgmt_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .core_reset(core_reset),
    .cmd_data(cmd_data),
    .cmd_malformed(cmd_malformed)
  );

  always @(posedge core_clk) begin
    reset_seen <= core_reset;
    command_before <= {cmd_malformed, cmd_data};
  end

  // no command is taken from the FIFO at an edge that sees the core reset
  always @* begin
    if (reset_seen) begin
      assert ({cmd_malformed, cmd_data} == command_before);
    end
  end

endmodule
