module alpm_stats_counter
  import alpm_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  event_valid,
  input  logic                  sample,
  output logic [COUNT_BITS-1:0] snapshot
);

  // Each gate clocks one slice of twelve registers, because the gates are added after the clock
  // tree is built and get no tree of their own.
  localparam int SLICE = 12;
  localparam int SLICES = COUNT_BITS / SLICE;

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [SLICES-1:0]     count_clk;
  logic [SLICES-1:0]     snapshot_clk;

  assign count_next = core_reset ? '0 : count + COUNT_BITS'(1);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    // free-running count, cleared only by the core reset
    clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      (event_valid),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk[s])
    );

    always_ff @(posedge count_clk[s]) begin
      count[s*SLICE +: SLICE] <= count_next[s*SLICE +: SLICE];
    end

    // snapshot for one stats reply
    clock_gate u_snapshot_gate (
      .clk         (core_clk),
      .enable      (sample),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk[s])
    );

    always_ff @(posedge snapshot_clk[s]) begin
      snapshot[s*SLICE +: SLICE] <= count[s*SLICE +: SLICE];
    end
  end

endmodule
