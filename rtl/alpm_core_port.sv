module alpm_core_port (
  input  logic core_clk,
  input  logic core_reset,
  input  logic scan_en,
  input  logic active,

  input  logic cmd_fifo_empty,
  input  logic [64:0] cmd_fifo_data,
  output logic cmd_fifo_pop,

  output logic cmd_valid,
  input  logic cmd_ready,
  output logic [63:0] cmd_data,
  output logic cmd_malformed,

  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic [63:0] rsp_data,
  input  logic rsp_last,

  input  logic rsp_fifo_full,
  output logic rsp_fifo_push,
  output logic [64:0] rsp_fifo_data
);

  logic command_loaded;
  logic [64:0] command_word;
  logic command_clk;
  logic command_take;
  logic in_flight;
  logic response_take;
  logic response_first;
  logic response_end;
  logic response_open;
  logic discard;
  logic drop_next;

  // command register
  // A command is offered once the first beat of the previous command's response has been taken,
  // so it can start while the rest of that response goes out. A reset then has at most two
  // responses to drop: the rest of the one going out and the whole of the next.
  assign cmd_valid = command_loaded && active && !in_flight;
  assign command_take = cmd_valid && cmd_ready;
  assign cmd_fifo_pop = active && !cmd_fifo_empty && (!command_loaded || command_take);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      command_loaded <= 1'b0;
    end else begin
      command_loaded <= active && (cmd_fifo_pop || (command_loaded && !command_take));
    end
  end

  clock_gate u_command_gate (
    .clk(core_clk),
    .enable(cmd_fifo_pop),
    .reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_word <= cmd_fifo_data;
  end

  assign cmd_data = command_word[63:0];
  assign cmd_malformed = command_word[64];

  // response intake
  // while the FIFO is in reset every beat is taken and dropped, as is the rest
  // of any response that a reset met
  assign rsp_ready = !active || discard || !rsp_fifo_full;
  assign response_take = rsp_valid && rsp_ready;
  assign response_first = response_take && !response_open;
  assign response_end = response_take && rsp_last;
  assign rsp_fifo_push = response_take && active && !discard && !(response_first && drop_next);
  assign rsp_fifo_data = {rsp_last, rsp_data};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_flight <= 1'b0;
      response_open <= 1'b0;
      discard <= 1'b0;
      drop_next <= 1'b0;
    end else begin
      if (command_take) begin
        in_flight <= 1'b1;
      end else if (response_first) begin
        in_flight <= 1'b0;
      end

      if (response_take) begin
        response_open <= !rsp_last;
      end

      if (response_end) begin
        discard <= 1'b0;
      end else if ((!active && (response_open || response_take)) || (response_first && drop_next)) begin
        discard <= 1'b1;
      end

      if (response_first) begin
        drop_next <= 1'b0;
      end else if (!active && in_flight) begin
        drop_next <= 1'b1;
      end
    end
  end

endmodule
