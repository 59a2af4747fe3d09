// both sides of a miter alike at power-up, in any state
module proof_same_start (
  input logic same_state
);

  always @* begin
    if ($initstate) begin
      assume (same_state);
    end
  end

endmodule

// A first reset of 16 cycles from power-up, assumed on the harness's reset. It is shorter than the
// Interface's 40 ns, so every longer first reset is covered too.
module proof_first_reset (
  input  logic clk,
  input  logic reset,
  output logic started
);

  logic [4:0] cycle = 5'd0;

  always @(posedge clk) begin
    if (cycle != 5'd16) begin
      cycle <= cycle + 5'd1;
    end
  end

  assign started = cycle == 5'd16;

  always @* begin
    if (!started) begin
      assume (reset);
    end
  end

endmodule
