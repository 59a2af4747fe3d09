module cover_slot_proof (
  input logic core_clk,
  input logic core_reset
);

  logic       record_write;
  logic [3:0] record_slot;
  logic [4:0] cycle = 5'd0;
  logic       same_state;
  logic       same_ports;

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

  // both sides power up alike, in any state
  always @* begin
    if ($initstate) begin
      assume (same_state);
    end
  end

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
    if (cycle == 5'd16 && record_write) begin
      assume (!record_slot[3]);
    end
  end

  always @* begin
    assert (same_ports);
  end

endmodule
