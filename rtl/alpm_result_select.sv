module alpm_result_select
  import alpm_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_reset,
  input  logic                        scan_en,

  input  logic                        side_valid,
  input  logic                        side_hit,
  input  logic [9:0]                  side_bucket,
  input  logic [11:0]                 side_vrf,

  input  logic [3:0]                  match_valid,
  input  logic [3:0]                  match_hit,
  input  logic [3:0][LANE_BITS-1:0]   match_lane,
  input  logic [3:0][5:0]             match_length,

  output logic                        res_valid,
  output logic                        res_hit,
  output logic [INDEX_BITS-1:0]       res_index,
  output logic [5:0]                  res_length,

  output logic                        hit_event
);

  logic [1:0]           partition;
  logic                 hit;
  logic [LANE_BITS-1:0] lane;
  logic                 result_clk;

  // four-way select by the partition that the key was sent to
  assign partition = side_bucket[9:8];
  assign hit = side_hit && match_valid[partition] && match_hit[partition];
  assign lane = match_lane[partition];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      hit_event <= 1'b0;
    end else begin
      res_valid <= side_valid;
      res_hit <= side_valid && hit;
      hit_event <= res_valid && res_hit;
    end
  end

  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (side_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // a miss returns the key's VRF
  always_ff @(posedge result_clk) begin
    if (hit) begin
      res_index <= {side_bucket, lane};
      res_length <= match_length[partition];
    end else begin
      res_index <= INDEX_BITS'(side_vrf);
      res_length <= 6'd0;
    end
  end

endmodule
