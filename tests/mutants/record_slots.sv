module record_slots_proof (
  input logic core_clk,
  input logic core_reset
);

  logic       record_write;
  logic [3:0] record_slot;
  logic       started;

  proof_first_reset u_first_reset (
    .clk(core_clk),
    .reset(core_reset),
    .started(started)
  );

  gold u_sequencer (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(1'b0),
    .record_write(record_write),
    .record_slot(record_slot)
  );

  // every record of a response lands in one of the eight record slots
  always @* begin
    if (started && record_write) begin
      assert (!record_slot[3]);
    end
  end

endmodule
