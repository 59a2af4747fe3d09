module cover_slot_proof (
  input logic core_clk,
  input logic core_reset
);

  logic       record_write;
  logic [3:0] record_slot;
  logic       started;
  logic       same_state;
  logic       same_ports;

  proof_first_reset u_first_reset (
    .clk(core_clk),
    .reset(core_reset),
    .started(started)
  );

  proof_same_start u_same_start (
    .same_state(same_state)
  );

  miter_checked u_miter (
    .in_core_clk(core_clk),
    .in_core_reset(core_reset),
    .in_scan_en(1'b0),
    .gold_record_write(record_write),
    .gold_record_slot(record_slot),
    .same_state(same_state),
    .same_ports(same_ports)
  );

  // the design's records stay in the eight slots, proved in record_slots
  always @* begin
    if (started && record_write) begin
      assume (!record_slot[3]);
    end
  end

  always @* begin
    assert (same_ports);
  end

endmodule
