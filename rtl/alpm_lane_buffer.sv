module alpm_lane_buffer
  import alpm_pkg::*;
#(
  parameter int LANES = ENTRIES,
  parameter int WIDTH = 32
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          write,
  input  logic                          clear_others,
  input  logic [3:0]                    lane,
  input  logic [WIDTH-1:0]              data,
  input  logic [LANES-1:0]              load,
  input  logic [LANES-1:0][WIDTH-1:0]   load_data,
  output logic [LANES-1:0][WIDTH-1:0]   lanes
);

  // one gated group per lane; a clear loads zero into every lane but the written one, and a load
  // fills the lanes it selects all at once
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic             selected;
    logic             lane_enable;
    logic             lane_clk;
    logic [WIDTH-1:0] value;

    assign selected = write && lane == 4'(l);
    assign lane_enable = selected || clear_others || load[l];

    clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable),
      .reset(reset),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (selected) begin
        value <= data;
      end else if (load[l]) begin
        value <= load_data[l];
      end else begin
        value <= '0;
      end
    end

    assign lanes[l] = value;
  end

endmodule
