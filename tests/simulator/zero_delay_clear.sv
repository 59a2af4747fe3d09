`timescale 1ps/1ps

module zero_delay_stage (
  input  logic clk,
  input  logic reset_n,
  output logic q
);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      q <= 1'b0;
    else
      q <= 1'b1;

endmodule

module zero_delay_link (
  input  logic clk,
  input  logic first_n,
  input  logic second_n,
  output logic ready
);

  logic both_n;

  // two reset pins clear one stage at once, as the intake synchronizer is cleared
  assign both_n = first_n && second_n;

  zero_delay_stage u_stage (
    .clk(clk),
    .reset_n(both_n),
    .q(ready)
  );

endmodule

module zero_delay_clear;

  logic clk = 1'b0;
  logic first_n = 1'b0;
  logic second_n = 1'b0;
  wire  ready;

  zero_delay_link u_link (
    .clk(clk),
    .first_n(first_n),
    .second_n(second_n),
    .ready(ready)
  );

  initial
    forever #1250 clk = !clk;

  always @(posedge clk)
    if (!first_n && second_n)
      $display("ZERO DELAY CLEAR %s: ready %b at the clock edge 100 ps after first_n fell",
               ready === 1'b0 ? "PASS" : "FAIL", ready);

  // first_n falls 100 ps before a rising edge, written after a #0
  initial begin
    #10000;
    first_n = 1'b1;
    second_n = 1'b1;
    #6150;
    #0 first_n = 1'b0;
    #200 $finish;
  end

endmodule
