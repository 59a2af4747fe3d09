module core_reset_length_proof #(
  parameter int MIN_EDGES = 3
) (
  input logic core_clk,
  input logic mgmt_clk,
  input logic core_rst_n,
  input logic mgmt_rst_n
);

  logic       core_reset;
  logic [1:0] first_edges = 2'd0;
  logic [2:0] run = 3'd7;
  logic       short_run = 1'b0;

  gold u_link (
    .core_clk(core_clk),
    .mgmt_clk(mgmt_clk),
    .core_rst_n(core_rst_n),
    .mgmt_rst_n(mgmt_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .core_reset(core_reset)
  );

  // power-up with the pin low for the first two core edges
  always @(posedge core_clk) begin
    if (first_edges != 2'd2) begin
      first_edges <= first_edges + 2'd1;
    end
  end

  always @* begin
    if (first_edges != 2'd2) begin
      assume (!core_rst_n);
    end
  end

  // edges in a row that see the core reset, and a run that ends short
  always @(posedge core_clk) begin
    if (core_reset) begin
      run <= run == 3'd7 ? run : run + 3'd1;
    end else begin
      run <= 3'd0;
    end
    short_run <= !core_reset && run != 3'd0 && run < 3'(MIN_EDGES);
  end

  always @* begin
    assert (!short_run);
  end

endmodule
