module record_slots_proof (
  input logic core_clk,
  input logic core_reset
);

  logic       record_write;
  logic [3:0] record_slot;
  logic [4:0] cycle = 5'd0;

  // a first reset of 16 cycles
  always @(posedge core_clk) begin
    if (cycle != 5'd16) begin
      cycle <= cycle + 5'd1;
    end
  end

  always @* begin
    if (cycle != 5'd16) begin
      assume (core_reset);
    end
  end

  gold u_sequencer (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(1'b0),
    .record_write(record_write),
    .record_slot(record_slot)
  );

  // every record of a response lands in one of the eight record slots
  always @* begin
    if (cycle == 5'd16 && record_write) begin
      assert (!record_slot[3]);
    end
  end

endmodule
