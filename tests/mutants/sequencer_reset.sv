module sequencer_reset_proof (
  input logic        core_clk,
  input logic        core_reset,
  input logic [63:0] cmd_data,
  input logic        cmd_malformed
);

  logic         reset_seen = 1'b0;
  logic         reset_held = 1'b0;
  logic [64:0]  command_before;
  logic         slot_valid;
  logic [2:0]   slot_op;
  logic [11:0]  slot_vrf;
  logic [31:0]  slot_dst;
  logic [5:0]   slot_maxlen;
  logic [9:0]   slot_bucket;
  logic [9:0]   slot_index_addr;
  logic [63:0]  slot_index_word;
  logic [125:0] fields;
  logic [125:0] fields_before;

  always @(posedge core_clk) begin
    reset_seen <= core_reset;
    reset_held <= reset_seen && core_reset;
    command_before <= {cmd_malformed, cmd_data};
    fields_before <= fields;
  end

  // command port while the core is reset, proved in link_reset
  always @* begin
    if (reset_seen) begin
      assume ({cmd_malformed, cmd_data} == command_before);
    end
  end

  gold u_sequencer (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .scan_en(1'b0),
    .cmd_data(cmd_data),
    .cmd_malformed(cmd_malformed),
    .slot_valid(slot_valid),
    .slot_op(slot_op),
    .slot_vrf(slot_vrf),
    .slot_dst(slot_dst),
    .slot_maxlen(slot_maxlen),
    .slot_bucket(slot_bucket),
    .slot_index_addr(slot_index_addr),
    .slot_index_word(slot_index_word)
  );

  assign fields = {slot_vrf, slot_dst, slot_maxlen, slot_bucket, slot_index_word};

  // a clear slot from row 0 after every reset edge, and the slot fields held
  // from the second reset edge on
  always @* begin
    if (reset_seen) begin
      assert (slot_valid && slot_op == 3'd4 && slot_index_addr == 10'd0);
    end
    if (reset_held) begin
      assert (fields == fields_before);
    end
  end

endmodule
