module fakeram7_256x256 (
  input  logic         clk,
  output logic [255:0] rd_out,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in
);

  logic [255:0] memory [256];

  // the macro has no bit mask, so a write replaces the whole row
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // read data is registered and holds while ce_in is low; on a write cycle it is the old row
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
