module top_proof (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        slot_valid,
  input logic [2:0]  slot_op,
  input logic [11:0] slot_vrf,
  input logic [31:0] slot_dst,
  input logic [5:0]  slot_maxlen,
  input logic [9:0]  slot_bucket,
  input logic [9:0]  slot_index_addr,
  input logic [63:0] slot_index_word
);

  logic         core_reset;
  logic         reset_seen;
  logic         reset_held;
  logic [125:0] fields;
  logic [125:0] fields_before;
  logic         started;
  logic         same_state;
  logic         same_ports;

  // core reset as the management link makes it
  sync_reset u_reset_sync (
    .clk(core_clk),
    .reset_n(core_rst_n),
    .scan_mode(1'b0),
    .reset(core_reset)
  );

  proof_first_reset u_first_reset (
    .clk(core_clk),
    .reset(!core_rst_n),
    .started(started)
  );

  // sequencer slot while the core is reset, proved in sequencer_reset
  assign fields = {slot_vrf, slot_dst, slot_maxlen, slot_bucket, slot_index_word};

  always @(posedge core_clk) begin
    reset_seen <= core_reset;
    reset_held <= reset_seen && core_reset;
    fields_before <= fields;
  end

  always @* begin
    if (reset_seen) begin
      assume (slot_valid && slot_op == 3'd4 && slot_index_addr == 10'd0);
    end
    if (reset_held) begin
      assume (fields == fields_before);
    end
  end

  proof_same_start u_same_start (
    .same_state(same_state)
  );

  miter_checked u_miter (
    .in_core_clk(core_clk),
    .in_scan_en(1'b0),
    .in_u_mgmt_link__core_reset(core_reset),
    .in_u_sequencer__slot_valid(slot_valid),
    .in_u_sequencer__slot_op(slot_op),
    .in_u_sequencer__slot_vrf(slot_vrf),
    .in_u_sequencer__slot_dst(slot_dst),
    .in_u_sequencer__slot_maxlen(slot_maxlen),
    .in_u_sequencer__slot_bucket(slot_bucket),
    .in_u_sequencer__slot_index_addr(slot_index_addr),
    .in_u_sequencer__slot_index_word(slot_index_word),
    .same_state(same_state),
    .same_ports(same_ports)
  );

  always @* begin
    assert (same_ports);
  end

endmodule
