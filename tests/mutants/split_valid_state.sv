module split_valid_state_proof #(
  parameter bit BEST_EQUAL = 1'b0,
  parameter bit EARLY = 1'b0
) (
  input logic core_clk,
  input logic core_reset
);

  // the sequencer's state codes
  localparam logic [4:0] CLEARING = 5'd0;
  localparam logic [4:0] EVALUATE = 5'd12;
  localparam logic [4:0] CLASSIFY = 5'd13;

  logic started;
  logic same_kept;
  logic [2:0] same_loose;
  logic same_ports;

  logic [4:0]       state;
  logic [4:0]       step;
  logic [9:0]       slot_index_addr;
  logic             valid_2;
  logic             valid_3;
  logic [8:0]       candidate_2;
  logic [8:0]       candidate_3;
  logic [8:0][10:0] score_4;
  logic [2:0][10:0] group_best_5;
  logic [10:0]      source_best_6;
  logic [2:0]       gold_valid;
  logic [2:0]       gate_valid;
  logic [10:0]      gold_best_score;
  logic [10:0]      gate_best_score;
  logic [3:0]       gold_best_id;
  logic [3:0]       gate_best_id;

  proof_first_reset u_first_reset (
    .clk(core_clk),
    .reset(core_reset),
    .started(started)
  );

  // edges since the last edge that saw the core reset
  logic       reset_edge_seen = 1'b0;
  logic [3:0] since_reset = 4'd0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      reset_edge_seen <= 1'b1;
      since_reset <= 4'd0;
    end else if (since_reset != 4'd8) begin
      since_reset <= since_reset + 4'd1;
    end
  end

  // Every register starts equal but the clock gates' latches (as in full_seen). The split
  // select's valid_4 to valid_6 and its running best are left out of same_kept because the
  // mutant makes them differ later.
  proof_same_start u_same_start (
    .same_state(same_kept && same_loose[1] && same_loose[2])
  );

  miter_checked u_miter (
    .in_core_clk(core_clk),
    .in_core_reset(core_reset),
    .in_scan_en(1'b0),
    .\gold_state (state),
    .\gold_step (step),
    .\gold_slot_index_addr (slot_index_addr),
    .\gold_u_split_select.valid_2 (valid_2),
    .\gold_u_split_select.valid_3 (valid_3),
    .\gold_u_split_select.candidate_2 (candidate_2),
    .\gold_u_split_select.candidate_3 (candidate_3),
    .\gold_u_split_select.score_4 (score_4),
    .\gold_u_split_select.group_best_5 (group_best_5),
    .\gold_u_split_select.source_best_6 (source_best_6),
    .\gold_u_split_select.valid_4 (gold_valid[0]),
    .\gold_u_split_select.valid_5 (gold_valid[1]),
    .\gold_u_split_select.valid_6 (gold_valid[2]),
    .\gate_u_split_select.valid_4 (gate_valid[0]),
    .\gate_u_split_select.valid_5 (gate_valid[1]),
    .\gate_u_split_select.valid_6 (gate_valid[2]),
    .\gold_u_split_select.best_score (gold_best_score),
    .\gate_u_split_select.best_score (gate_best_score),
    .\gold_u_split_select.best_id (gold_best_id),
    .\gate_u_split_select.best_id (gate_best_id),
    .same_loose(same_loose),
    .same_kept(same_kept),
    .same_ports(same_ports)
  );

  // allowed bits of the scores in stages 4 to 6
  logic [2:0] allowed;

  always @* begin
    allowed[0] = 1'b0;
    for (int t = 0; t < 9; t++) begin
      allowed[0] = allowed[0] | score_4[t][10];
    end
    allowed[1] = group_best_5[0][10] | group_best_5[1][10] | group_best_5[2][10];
    allowed[2] = source_best_6[10];
  end

  // A core reset clears the valid bits but not the candidates behind them, so stage n holds no
  // candidate without its valid bit only from the edge n - 1 after the reset on. EARLY claims it
  // from the reset edge, which a candidate left in the pipeline breaks.
  logic [4:0] settled;

  assign settled = EARLY ? 5'b11111 : {since_reset >= 4'd5, since_reset >= 4'd4, since_reset >= 4'd3,
                                       since_reset >= 4'd2, since_reset >= 4'd1};

  // the search runs from the edge of its start to the end of CLASSIFY
  logic searching;

  assign searching = (state == EVALUATE && step != 5'd0) || state == CLASSIFY;

  always @* begin
    assert (same_ports);
    assert (same_kept);

    // the mutant's stage is valid wherever the design's is
    assert ((gold_valid & ~gate_valid) == 3'b000);

    // before the first reset edge the two sides are still equal
    if (!reset_edge_seen) begin
      assert (same_loose[1] && same_loose[2]);
    end
    if (started) begin
      assert (reset_edge_seen);
    end

    // CLEARING outlasts the pipeline after every reset
    if (reset_edge_seen) begin
      assert (since_reset <= 4'd8);
      if (since_reset < 4'd8) begin
        assert (state == CLEARING && slot_index_addr == 10'(since_reset));
      end

      // no allowed candidate without its valid bit
      if (settled[0] && !valid_2) begin
        assert (candidate_2 == 9'd0);
      end
      if (settled[1] && !valid_3) begin
        assert (candidate_3 == 9'd0);
      end
      assert ((gate_valid & ~gold_valid & allowed & settled[4:2]) == 3'b000);

      // CLASSIFY follows only a search that found an allowed candidate
      if (state == CLASSIFY) begin
        assert (gold_best_score[10]);
      end
    end

    // The mutant's extra scores never carry the allowed bit, so during a search both running
    // bests agree on it, and agree exactly once it is set.
    if (searching) begin
      assert (gold_best_score[10] == gate_best_score[10]);
      if (gold_best_score[10]) begin
        assert (gold_best_score == gate_best_score && gold_best_id == gate_best_id);
      end
    end

    // BEST_EQUAL claims the running bests equal at every edge, which the extra scores break
    if (BEST_EQUAL) begin
      assert (gold_best_score == gate_best_score && gold_best_id == gate_best_id);
    end
  end

endmodule
