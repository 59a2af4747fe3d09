module alpm_top
  import alpm_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  mgmt_clk,
  input  logic                  mgmt_rst_n,

  input  logic                  key_valid,
  output logic                  key_ready,
  input  logic [11:0]           key_vrf,
  input  logic [31:0]           key_dst,

  output logic                  res_valid,
  output logic                  res_hit,
  output logic [INDEX_BITS-1:0] res_index,
  output logic [5:0]            res_length,

  input  logic                  cfg_tvalid,
  output logic                  cfg_tready,
  input  logic [63:0]           cfg_tdata,
  input  logic                  cfg_tlast,

  output logic                  rsp_tvalid,
  input  logic                  rsp_tready,
  output logic [63:0]           rsp_tdata,
  output logic                  rsp_tlast,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  // chain 8 and the top's own segments are threaded when the chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]            scan_out
);

  logic                      core_reset;
  logic                      partition_rst_n;

  // management link
  logic                      cmd_valid;
  logic                      cmd_ready;
  logic [63:0]               cmd_data;
  logic                      cmd_malformed;
  logic                      rsp_valid;
  logic                      rsp_ready;
  logic [63:0]               rsp_data;
  logic                      rsp_last;

  // sequencer slots and beats
  logic                      slot_valid;
  logic [2:0]                slot_op;
  logic [11:0]               slot_vrf;
  logic [31:0]               slot_dst;
  logic [5:0]                slot_maxlen;
  logic [9:0]                slot_bucket;
  logic [9:0]                slot_index_addr;
  logic [63:0]               slot_index_word;
  logic [3:0]                update_valid;
  logic                      update_op;
  logic [2:0]                update_beat;
  logic [63:0]               update_data;
  logic                      word_valid;
  logic [63:0]               word;
  logic                      home_valid;
  logic                      home_slot;
  logic                      readback_valid;
  logic [3:0]                readback_beat;
  logic [63:0]               readback_data;

  // key stage
  logic                      key_stage_key;
  logic                      key_stage_slot;
  logic [2:0]                key_stage_op;
  logic                      key_stage_read;
  logic [3:0]                key_stage_index_enable;
  logic                      key_stage_index_write;
  logic [11:0]               key_stage_vrf;
  logic [21:0]               key_stage_dst;
  logic [5:0]                key_stage_maxlen;
  logic [9:0]                key_stage_target;
  logic [63:0]               key_stage_index_word;

  // index stage
  logic                      index_stage_key;
  logic                      index_stage_slot;
  logic [2:0]                index_stage_op;
  logic [11:0]               index_stage_vrf;
  logic [21:0]               index_stage_dst;
  logic [9:0]                index_stage_target;
  logic [63:0]               index_stage_word;
  logic                      index_stage_match_lower;
  logic                      index_stage_match_upper;
  logic [3:0]                index_stage_plen_lower;
  logic [3:0]                index_stage_plen_upper;

  // pivot select
  logic                      request_valid;
  logic [1:0]                request_op;
  logic [9:0]                request_bucket;
  logic [21:0]               request_suffix;
  logic [3:0]                request_plen;
  logic                      pivot_hit;

  // lookup buses
  logic [3:0]                lookup_valid;
  logic [1:0]                outer_lookup_op;
  logic [7:0]                outer_lookup_row;
  logic [21:0]               outer_lookup_suffix;
  logic [3:0]                outer_lookup_plen;
  logic [1:0]                inner_lookup_op;
  logic [7:0]                inner_lookup_row;
  logic [21:0]               inner_lookup_suffix;
  logic [3:0]                inner_lookup_plen;

  // update buses
  logic [3:0]                partition_update_valid;
  logic                      outer_update_op;
  logic [2:0]                outer_update_beat;
  logic [63:0]               outer_update_data;
  logic                      inner_update_op;
  logic [2:0]                inner_update_beat;
  logic [63:0]               inner_update_data;

  // partition outputs
  logic [3:0]                match_valid;
  logic [3:0]                match_hit;
  logic [3:0][LANE_BITS-1:0] match_lane;
  logic [3:0][5:0]           match_length;
  logic [3:0]                partition_readback_valid;
  logic [3:0][3:0]           partition_readback_beat;
  logic [3:0][63:0]          partition_readback_data;

  // side pipeline
  logic                      side_valid;
  logic                      side_hit;
  logic [9:0]                side_bucket;
  logic [11:0]               side_vrf;

  // statistics
  logic                      stats_sample;
  logic                      hit_event;
  logic [COUNT_BITS-1:0]     lookup_count;
  logic [COUNT_BITS-1:0]     hit_count;

  // scan chains
  logic [3:0][3:0]           partition_scan_in;
  logic [3:0][3:0]           partition_scan_out;

  alpm_mgmt_link u_mgmt_link (
    .core_clk      (core_clk),
    .mgmt_clk      (mgmt_clk),
    .core_rst_n    (core_rst_n),
    .mgmt_rst_n    (mgmt_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .cfg_tvalid    (cfg_tvalid),
    .cfg_tready    (cfg_tready),
    .cfg_tdata     (cfg_tdata),
    .cfg_tlast     (cfg_tlast),
    .rsp_tvalid    (rsp_tvalid),
    .rsp_tready    (rsp_tready),
    .rsp_tdata     (rsp_tdata),
    .rsp_tlast     (rsp_tlast),
    .core_reset    (core_reset),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_malformed (cmd_malformed),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_last      (rsp_last)
  );

  alpm_sequencer u_sequencer (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cmd_malformed   (cmd_malformed),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .rsp_last        (rsp_last),
    .stats_sample    (stats_sample),
    .lookup_count    (lookup_count),
    .hit_count       (hit_count),
    .slot_valid      (slot_valid),
    .slot_op         (slot_op),
    .slot_vrf        (slot_vrf),
    .slot_dst        (slot_dst),
    .slot_maxlen     (slot_maxlen),
    .slot_bucket     (slot_bucket),
    .slot_index_addr (slot_index_addr),
    .slot_index_word (slot_index_word),
    .update_valid    (update_valid),
    .update_op       (update_op),
    .update_beat     (update_beat),
    .update_data     (update_data),
    .word_valid      (word_valid),
    .word            (word),
    .home_valid      (home_valid),
    .home_slot       (home_slot),
    .readback_valid  (readback_valid),
    .readback_beat   (readback_beat),
    .readback_data   (readback_data)
  );

  // edge 0
  alpm_key_port u_key_port (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .key_valid          (key_valid),
    .key_ready          (key_ready),
    .key_vrf            (key_vrf),
    .key_dst            (key_dst),
    .slot_valid         (slot_valid),
    .slot_op            (slot_op),
    .slot_vrf           (slot_vrf),
    .slot_dst           (slot_dst),
    .slot_maxlen        (slot_maxlen),
    .slot_bucket        (slot_bucket),
    .slot_index_addr    (slot_index_addr),
    .slot_index_word    (slot_index_word),
    .stage_key          (key_stage_key),
    .stage_slot         (key_stage_slot),
    .stage_op           (key_stage_op),
    .stage_read         (key_stage_read),
    .stage_index_enable (key_stage_index_enable),
    .stage_index_write  (key_stage_index_write),
    .stage_vrf          (key_stage_vrf),
    .stage_dst          (key_stage_dst),
    .stage_maxlen       (key_stage_maxlen),
    .stage_target       (key_stage_target),
    .stage_index_word   (key_stage_index_word)
  );

  // edges 1 and 2, with the pivot compares ahead of the word register
  alpm_index_memory u_index_memory (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .request_key          (key_stage_key),
    .request_slot         (key_stage_slot),
    .request_op           (key_stage_op),
    .request_read         (key_stage_read),
    .request_index_enable (key_stage_index_enable),
    .request_index_write  (key_stage_index_write),
    .request_vrf          (key_stage_vrf),
    .request_dst          (key_stage_dst),
    .request_maxlen       (key_stage_maxlen),
    .request_target       (key_stage_target),
    .request_index_word   (key_stage_index_word),
    .stage_key            (index_stage_key),
    .stage_slot           (index_stage_slot),
    .stage_op             (index_stage_op),
    .stage_vrf            (index_stage_vrf),
    .stage_dst            (index_stage_dst),
    .stage_target         (index_stage_target),
    .stage_word           (index_stage_word),
    .stage_match_lower    (index_stage_match_lower),
    .stage_match_upper    (index_stage_match_upper),
    .stage_plen_lower     (index_stage_plen_lower),
    .stage_plen_upper     (index_stage_plen_upper)
  );

  // edge 3
  alpm_pivot_select u_pivot_select (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .stage_key         (index_stage_key),
    .stage_slot        (index_stage_slot),
    .stage_op          (index_stage_op),
    .stage_dst         (index_stage_dst),
    .stage_target      (index_stage_target),
    .stage_word        (index_stage_word),
    .stage_match_lower (index_stage_match_lower),
    .stage_match_upper (index_stage_match_upper),
    .stage_plen_lower  (index_stage_plen_lower),
    .stage_plen_upper  (index_stage_plen_upper),
    .request_valid     (request_valid),
    .request_op        (request_op),
    .request_bucket    (request_bucket),
    .request_suffix    (request_suffix),
    .request_plen      (request_plen),
    .pivot_hit         (pivot_hit),
    .word_valid        (word_valid),
    .word              (word),
    .home_valid        (home_valid),
    .home_slot         (home_slot)
  );

  alpm_partition_steer u_partition_steer (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_op     (request_op),
    .request_bucket (request_bucket),
    .request_suffix (request_suffix),
    .request_plen   (request_plen),
    .lookup_valid   (lookup_valid),
    .outer_op       (outer_lookup_op),
    .outer_row      (outer_lookup_row),
    .outer_suffix   (outer_lookup_suffix),
    .outer_plen     (outer_lookup_plen),
    .inner_op       (inner_lookup_op),
    .inner_row      (inner_lookup_row),
    .inner_suffix   (inner_lookup_suffix),
    .inner_plen     (inner_lookup_plen)
  );

  // edges 3 to 8
  alpm_side_pipeline u_side_pipeline (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .enter_valid  (index_stage_key),
    .enter_hit    (pivot_hit),
    .enter_bucket (request_bucket),
    .enter_vrf    (index_stage_vrf),
    .leave_valid  (side_valid),
    .leave_hit    (side_hit),
    .leave_bucket (side_bucket),
    .leave_vrf    (side_vrf)
  );

  // row beats to the partitions
  alpm_update_bus u_update_bus (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .update_valid    (update_valid),
    .update_op       (update_op),
    .update_beat     (update_beat),
    .update_data     (update_data),
    .partition_valid (partition_update_valid),
    .outer_op        (outer_update_op),
    .outer_beat      (outer_update_beat),
    .outer_data      (outer_update_data),
    .inner_op        (inner_update_op),
    .inner_beat      (inner_update_beat),
    .inner_data      (inner_update_data)
  );

  alpm_readback_merge u_readback_merge (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .partition_valid (partition_readback_valid),
    .partition_beat  (partition_readback_beat),
    .partition_data  (partition_readback_data),
    .readback_valid  (readback_valid),
    .readback_beat   (readback_beat),
    .readback_data   (readback_data)
  );

  // partitions
  assign partition_rst_n = ~core_reset;

  // chain k threads chains 2(k%2) and 2(k%2)+1 of partition k/2
  for (genvar p = 0; p < 4; p++) begin : g_scan
    assign partition_scan_in[p][0] = scan_in[2*p];
    assign partition_scan_in[p][1] = partition_scan_out[p][0];
    assign partition_scan_in[p][2] = scan_in[2*p+1];
    assign partition_scan_in[p][3] = partition_scan_out[p][2];
  end

  assign scan_out = 9'd0;

  alpm_partition u_partition_0 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .lookup_valid   (lookup_valid[0]),
    .lookup_op      (outer_lookup_op),
    .lookup_row     (outer_lookup_row),
    .lookup_suffix  (outer_lookup_suffix),
    .lookup_plen    (outer_lookup_plen),
    .match_valid    (match_valid[0]),
    .match_hit      (match_hit[0]),
    .match_lane     (match_lane[0]),
    .match_length   (match_length[0]),
    .update_valid   (partition_update_valid[0]),
    .update_op      (outer_update_op),
    .update_beat    (outer_update_beat),
    .update_data    (outer_update_data),
    .readback_valid (partition_readback_valid[0]),
    .readback_beat  (partition_readback_beat[0]),
    .readback_data  (partition_readback_data[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (partition_scan_in[0]),
    .scan_out       (partition_scan_out[0])
  );

  alpm_partition u_partition_1 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .lookup_valid   (lookup_valid[1]),
    .lookup_op      (inner_lookup_op),
    .lookup_row     (inner_lookup_row),
    .lookup_suffix  (inner_lookup_suffix),
    .lookup_plen    (inner_lookup_plen),
    .match_valid    (match_valid[1]),
    .match_hit      (match_hit[1]),
    .match_lane     (match_lane[1]),
    .match_length   (match_length[1]),
    .update_valid   (partition_update_valid[1]),
    .update_op      (inner_update_op),
    .update_beat    (inner_update_beat),
    .update_data    (inner_update_data),
    .readback_valid (partition_readback_valid[1]),
    .readback_beat  (partition_readback_beat[1]),
    .readback_data  (partition_readback_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (partition_scan_in[1]),
    .scan_out       (partition_scan_out[1])
  );

  alpm_partition u_partition_2 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .lookup_valid   (lookup_valid[2]),
    .lookup_op      (inner_lookup_op),
    .lookup_row     (inner_lookup_row),
    .lookup_suffix  (inner_lookup_suffix),
    .lookup_plen    (inner_lookup_plen),
    .match_valid    (match_valid[2]),
    .match_hit      (match_hit[2]),
    .match_lane     (match_lane[2]),
    .match_length   (match_length[2]),
    .update_valid   (partition_update_valid[2]),
    .update_op      (inner_update_op),
    .update_beat    (inner_update_beat),
    .update_data    (inner_update_data),
    .readback_valid (partition_readback_valid[2]),
    .readback_beat  (partition_readback_beat[2]),
    .readback_data  (partition_readback_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (partition_scan_in[2]),
    .scan_out       (partition_scan_out[2])
  );

  alpm_partition u_partition_3 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .lookup_valid   (lookup_valid[3]),
    .lookup_op      (outer_lookup_op),
    .lookup_row     (outer_lookup_row),
    .lookup_suffix  (outer_lookup_suffix),
    .lookup_plen    (outer_lookup_plen),
    .match_valid    (match_valid[3]),
    .match_hit      (match_hit[3]),
    .match_lane     (match_lane[3]),
    .match_length   (match_length[3]),
    .update_valid   (partition_update_valid[3]),
    .update_op      (outer_update_op),
    .update_beat    (outer_update_beat),
    .update_data    (outer_update_data),
    .readback_valid (partition_readback_valid[3]),
    .readback_beat  (partition_readback_beat[3]),
    .readback_data  (partition_readback_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (partition_scan_in[3]),
    .scan_out       (partition_scan_out[3])
  );

  // edge 9
  alpm_result_select u_result_select (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .side_valid   (side_valid),
    .side_hit     (side_hit),
    .side_bucket  (side_bucket),
    .side_vrf     (side_vrf),
    .match_valid  (match_valid),
    .match_hit    (match_hit),
    .match_lane   (match_lane),
    .match_length (match_length),
    .res_valid    (res_valid),
    .res_hit      (res_hit),
    .res_index    (res_index),
    .res_length   (res_length),
    .hit_event    (hit_event)
  );

  // lookup and hit counts, sampled together for a stats reply
  alpm_stats_counter u_lookup_count (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .event_valid (key_stage_key),
    .sample      (stats_sample),
    .snapshot    (lookup_count)
  );

  alpm_stats_counter u_hit_count (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .event_valid (hit_event),
    .sample      (stats_sample),
    .snapshot    (hit_count)
  );

endmodule
