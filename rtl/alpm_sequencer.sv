module alpm_sequencer
  import alpm_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  input  logic        cmd_malformed,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,
  output logic        rsp_last,
  output logic        stats_sample,
  input  logic [COUNT_BITS-1:0] lookup_count,
  input  logic [COUNT_BITS-1:0] hit_count,
  output logic        slot_valid,
  output logic [2:0]  slot_op,
  output logic [11:0] slot_vrf,
  output logic [31:0] slot_dst,
  output logic [5:0]  slot_maxlen,
  output logic [9:0]  slot_bucket,
  output logic [9:0]  slot_index_addr,
  output logic [63:0] slot_index_word,
  output logic [3:0]  update_valid,
  output logic        update_op,
  output logic [2:0]  update_beat,
  output logic [63:0] update_data,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        home_valid,
  input  logic        home_slot,
  input  logic        readback_valid,
  input  logic [3:0]  readback_beat,
  // readback bits above the lane number are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] readback_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int MACROS = BUCKET_MACROS;
  localparam int LANES = LANE_BITS;
  localparam int INDEX = INDEX_BITS;
  localparam int ROUTE = ENTRIES;
  localparam logic [3:0] NEW_LANE = 4'd15;

  // A row's write slot is taken with its third beat from the end, and the last two beats follow it:
  // a beat reaches the staged row three edges after it is driven, and the slot writes six edges after
  // its own, so the next row's beats can start three cycles after the slot with no gap.
  localparam int SLOT_BEAT = MACROS > 3 ? MACROS - 3 : 0;

  typedef enum logic [4:0] {
    CLEARING,
    RESET_REPLY,
    IDLE,
    DECODE,
    WAIT_WORD,
    PIVOTS,
    ROUTE_ENTRY,
    WAIT_HOME,
    DECIDE,
    RESEND,
    WAIT_OTHER,
    DECIDE_OTHER,
    EVALUATE,
    CLASSIFY,
    PASS,
    PASS_END,
    WRITE_OTHER,
    WRITE_HOME,
    WRITE_INDEX,
    FREE,
    REPLY
  } state_t;

  state_t state;

  // pivot fields
  function automatic logic [5:0] pivot_length(input logic [9:0] code);
    pivot_length = 6'd19;
    for (int k = 9; k >= 0; k--) begin
      if (code[k]) begin
        pivot_length = 6'(19 - k);
      end
    end
  endfunction

  function automatic logic [8:0] pivot_extension(input logic [9:0] code);
    pivot_extension = code[0] ? code[9:1] : code[9:1] & (code[9:1] - 9'd1);
  endfunction

  function automatic logic [31:0] make_record(input logic [1:0] kind, input logic [13:0] first, input logic [13:0] second);
    make_record = {kind, first, 2'b00, second};
  endfunction

  // command register
  logic        accept;
  logic        command_clk;
  logic [63:0] command;
  logic        command_link_bad;
  logic        command_waiting;

  assign accept = cmd_valid && cmd_ready;

  clock_gate u_command_gate (
    .clk(core_clk),
    .enable(accept),
    .reset(core_reset),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= cmd_data;
    command_link_bad <= cmd_malformed;
  end

  logic        command_bad;
  logic        command_insert;
  logic        command_epoch;
  logic        command_stats;
  logic [7:0]  command_tag;
  logic [5:0]  route_length;
  logic [11:0] route_vrf;
  logic [31:0] route_prefix;
  logic [9:0]  index_address;
  logic [31:0] copy_entry;

  alpm_command_decode u_decode (
    .beat(command),
    .link_malformed(command_link_bad),
    .malformed(command_bad),
    .insert(command_insert),
    .epoch(command_epoch),
    .stats(command_stats),
    .tag(command_tag),
    .length(route_length),
    .vrf(route_vrf),
    .prefix(route_prefix)
  );

  assign index_address = route_prefix[31:22] ^ route_vrf[9:0];

  // slot fields come straight from registers that hold still for the whole command
  assign slot_vrf = route_vrf;
  assign slot_dst = route_prefix;
  assign slot_maxlen = route_length;
  assign copy_entry = {1'b1, route_length, 25'd0};

  // index word of the command's read
  logic        word_load;
  logic        word_clk;
  logic [63:0] word_read;
  logic        home_found;
  logic        home_high;

  assign word_load = state == WAIT_WORD && word_valid;

  clock_gate u_word_gate (
    .clk(core_clk),
    .enable(word_load),
    .reset(core_reset),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_read <= word;
    home_found <= home_valid;
    home_high <= home_slot;
  end

  // pivot decode
  logic [9:0]  home_code;
  logic [9:0]  home_pivot_bucket;
  logic [31:0] other_pivot;
  logic [5:0]  other_length_next;
  logic [8:0]  other_extension_next;
  logic [8:0]  other_agree;
  logic        route_covers_other;
  logic        other_same_vrf;

  // with no home the other pivot is the slot in use, if any
  logic other_high;

  assign other_high = home_found ? !home_high : word_read[31:22] == 10'd0;
  assign home_code = home_high ? word_read[63:54] : word_read[31:22];
  assign home_pivot_bucket = home_high ? word_read[41:32] : word_read[9:0];
  assign other_pivot = other_high ? word_read[63:32] : word_read[31:0];
  assign other_length_next = pivot_length(other_pivot[31:22]);
  assign other_extension_next = pivot_extension(other_pivot[31:22]);
  assign other_same_vrf = other_pivot[31:22] != 10'd0 && other_pivot[21:10] == route_vrf;

  always_comb begin
    logic [8:0] difference;
    logic       agree_all;
    difference = route_prefix[21:13] ^ other_extension_next;
    agree_all = 1'b1;
    for (int k = 0; k < 9; k++) begin
      agree_all = agree_all & ~difference[8 - k];
      other_agree[k] = agree_all;
    end
    route_covers_other = 1'b0;
    if (route_length == 6'd10) begin
      route_covers_other = 1'b1;
    end
    for (int k = 0; k < 9; k++) begin
      if (route_length == 6'(k + 11)) begin
        route_covers_other = other_agree[k];
      end
    end
    route_covers_other = route_covers_other && route_length < other_length_next;
  end

  logic [5:0] home_length;
  logic [8:0] home_extension;
  logic [9:0] home_bucket;
  logic [9:0] other_bucket;
  logic       copy_needed;
  logic       free_slot;
  logic       free_slot_high;
  logic [31:0] route_entry;

  // readback capture
  logic        readback_valid_q;
  logic [3:0]  readback_rank_q;
  logic [3:0]  readback_lane_q;
  logic [31:0] readback_entry_q;
  logic        capture_home;
  logic        capture_other;
  logic        capture_done;
  logic        match_found;
  logic [3:0]  match_lane;
  logic [ENTRIES:0][3:0] rank_lane;
  logic        capture;
  logic        capture_lane;
  logic [31:0] match_target;

  assign capture = readback_valid_q && (capture_home || capture_other);
  assign capture_lane = capture && readback_lane_q < 4'(ENTRIES);
  assign match_target = capture_home ? route_entry : copy_entry;

  // lane buffers: home bucket with extension bits, and the other or new bucket
  logic                       home_write;
  logic                       home_clear;
  logic [3:0]                 home_lane;
  logic [31:0]                home_data;
  logic [8:0]                 readback_extension;
  logic [ENTRIES-1:0][40:0]   home_lanes;
  logic                       other_write;
  logic [3:0]                 other_lane;
  logic [31:0]                other_data;
  logic [ENTRIES-1:0][31:0]   other_lanes;
  logic                       pass_load;
  logic [ENTRIES-1:0]         moved_lanes;
  logic [ENTRIES-1:0][31:0]   new_lanes;

  // extension bits matter only for captured entries, so they are taken from the readback register alone
  assign readback_extension = home_extension | (readback_entry_q[24:16] >> (home_length - 6'd10));

  alpm_lane_buffer #(
    .WIDTH(41)
  ) u_home_buffer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write(home_write),
    .clear_others(home_clear),
    .lane(home_lane),
    .data({readback_extension, home_data}),
    .load(pass_load ? moved_lanes : '0),
    .load_data('0),
    .lanes(home_lanes)
  );

  alpm_lane_buffer #(
    .WIDTH(32)
  ) u_other_buffer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write(other_write),
    .clear_others(1'b0),
    .lane(other_lane),
    .data(other_data),
    .load({ENTRIES{pass_load}}),
    .load_data(new_lanes),
    .lanes(other_lanes)
  );

  // lowest free lanes, registered because the decisions that use them drive the lane gates
  logic             home_free_found;
  logic [3:0]       home_free_lane;
  logic             other_free_found;
  logic [3:0]       other_free_lane;
  logic [ENTRIES-1:0] home_real;

  always_ff @(posedge core_clk) begin
    home_free_found <= 1'b0;
    home_free_lane <= '0;
    other_free_found <= 1'b0;
    other_free_lane <= '0;
    for (int l = ENTRIES - 1; l >= 0; l--) begin
      if (!home_lanes[l][31]) begin
        home_free_found <= 1'b1;
        home_free_lane <= 4'(l);
      end
      if (!other_lanes[l][31]) begin
        other_free_found <= 1'b1;
        other_free_lane <= 4'(l);
      end
    end
  end

  // entries that are not copies
  always_comb begin
    for (int l = 0; l < ENTRIES; l++) begin
      home_real[l] = home_lanes[l][31] && home_lanes[l][30:25] >= home_length;
    end
  end

  // free-bucket bitmap, taken from at the index slot
  logic       index_slot;
  logic       take_valid;
  logic       give_valid;
  logic       free_ready;
  logic       free_found;
  logic [9:0] free_bucket;
  logic [9:0] new_bucket;

  alpm_bitmap u_bitmap (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .take_valid(take_valid),
    .take_bucket(new_bucket),
    .give_valid(give_valid),
    .give_bucket(home_bucket),
    .free_ready(free_ready),
    .free_found(free_found),
    .free_bucket(free_bucket)
  );

  // split candidate search
  logic [4:0]              step;
  logic                    select_start;
  logic                    select_source_valid;
  logic [3:0]              select_source;
  logic [ENTRIES:0]        record_valid;
  logic [ENTRIES:0][5:0]   record_length;
  logic [ENTRIES:0][8:0]   record_extension;
  logic                    best_allowed;
  logic [3:0]              best_id;
  logic [4:0]              best_length;
  logic                    best_route_in;
  logic [3:0]              best_members;
  logic [ENTRIES:0]        member_mask;
  logic [ENTRIES-1:0]      cover_mask;
  logic                    route_cover;
  logic [3:0]              step_id;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      record_valid[j] = home_lanes[j][31];
      record_length[j] = home_lanes[j][30:25];
      record_extension[j] = home_lanes[j][40:32];
    end
    record_valid[ROUTE] = 1'b1;
    record_length[ROUTE] = route_length;
    record_extension[ROUTE] = route_prefix[21:13];
    step_id = 4'(ROUTE);
    for (int k = 0; k <= ENTRIES; k++) begin
      if (step == 5'(k) && rank_lane[k] != NEW_LANE) begin
        step_id = rank_lane[k];
      end
    end
  end

  assign select_start = state == EVALUATE && step == 5'd0;
  assign select_source_valid = state == EVALUATE && step <= 5'(ENTRIES);
  assign select_source = state == CLASSIFY ? best_id : step_id;

  alpm_split_select u_split_select (
    .clk(core_clk),
    .reset(core_reset),
    .start(select_start),
    .source_valid(select_source_valid),
    .source_id(select_source),
    .record_valid(record_valid),
    .record_length(record_length),
    .record_extension(record_extension),
    .home_length(home_length),
    .best_allowed(best_allowed),
    .best_id(best_id),
    .best_length(best_length),
    .best_route_in(best_route_in),
    .best_members(best_members),
    .member_mask(member_mask),
    .cover_mask(cover_mask),
    .route_cover(route_cover)
  );

  // chosen split
  logic [ENTRIES:0]   split_member;
  logic [ENTRIES-1:0] split_cover;
  logic               split_route_cover;
  logic               split_route_in;
  logic [3:0]         split_members;
  logic [3:0]         split_shift;
  logic [9:0]         split_code;
  logic [8:0]         split_extension;

  always_comb begin
    logic [9:0] keep;
    split_extension = '0;
    for (int j = 0; j <= ENTRIES; j++) begin
      if (best_id == 4'(j)) begin
        split_extension = record_extension[j];
      end
    end
    keep = ~(10'h3ff >> (best_length - 5'd10));
    split_code = ({split_extension, 1'b0} & keep) | (10'd1 << (5'd19 - best_length));
  end

  // records in sort order, marked from the chosen candidate's masks as the masks are taken
  logic [ENTRIES:0][ENTRIES:0] rank_record;
  logic [ENTRIES:0]            rank_member_next;
  logic [ENTRIES:0]            rank_moved_next;
  logic [ENTRIES:0]            rank_cover_next;
  logic [ENTRIES:0]            rank_member;
  logic [ENTRIES:0]            rank_moved;
  logic [ENTRIES:0]            rank_cover;

  always_comb begin
    for (int k = 0; k <= ENTRIES; k++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        rank_record[k][j] = rank_lane[k] == 4'(j);
      end
      rank_record[k][ROUTE] = rank_lane[k] == NEW_LANE;
      rank_member_next[k] = |(rank_record[k] & member_mask);
      rank_moved_next[k] = |(rank_record[k][ENTRIES-1:0] & member_mask[ENTRIES-1:0]);
      rank_cover_next[k] = |(rank_record[k][ENTRIES-1:0] & cover_mask);
    end
  end

  // pass over the records in two steps: each rank's lane in the new bucket and slot in the
  // response, then the same for each record
  logic [3:0]            first_moved;
  logic [3:0]            first_cover;
  logic [ENTRIES:0][3:0] rank_new_lane;
  logic [ENTRIES:0][3:0] rank_place;
  logic [ENTRIES:0][3:0] rank_new_lane_next;
  logic [ENTRIES:0][3:0] rank_place_next;
  logic [ENTRIES:0][3:0] lane_next;
  logic [ENTRIES:0][3:0] slot_next;

  always_comb begin
    for (int k = 0; k <= ENTRIES; k++) begin
      logic [ENTRIES:0] earlier;
      earlier = (ENTRIES + 1)'((1 << k) - 1);
      if (rank_member[k]) begin
        rank_new_lane_next[k] = 4'($countones(rank_member & earlier));
        rank_place_next[k] = rank_moved[k] ? first_moved + 4'($countones(rank_moved & earlier)) : 4'd0;
      end else begin
        rank_new_lane_next[k] = split_members + 4'($countones(rank_cover & earlier));
        rank_place_next[k] = first_cover + 4'($countones(rank_cover & earlier));
      end
    end
    lane_next = '0;
    slot_next = '0;
    for (int k = 0; k <= ENTRIES; k++) begin
      for (int j = 0; j <= ENTRIES; j++) begin
        lane_next[j] = lane_next[j] | ({4{rank_record[k][j]}} & rank_new_lane[k]);
        slot_next[j] = slot_next[j] | ({4{rank_record[k][j]}} & rank_place[k]);
      end
    end
  end

  logic [ENTRIES:0][3:0] record_lane;
  logic [ENTRIES:0][3:0] record_place;
  logic [3:0]            cover_count;
  logic [3:0]            copy_lane;

  assign copy_lane = split_members + cover_count;

  // records of the response
  logic                      record_write;
  logic [3:0]                record_slot;
  logic [31:0]               record_data;
  logic [ENTRIES-1:0][31:0]  records;
  logic [ENTRIES-1:0][31:0]  pass_records;
  logic [3:0]                record_count;
  logic [INDEX-1:0]          route_index;

  // new bucket, moved lanes and records of the pass, loaded together
  alpm_split_pass u_split_pass (
    .record_lane(record_lane),
    .record_place(record_place),
    .split_member(split_member),
    .split_cover(split_cover),
    .split_route_cover(split_route_cover),
    .copy_lane(copy_lane),
    .split_shift(split_shift),
    .home_lanes(home_lanes),
    .route_entry(route_entry),
    .copy_entry(copy_entry),
    .home_bucket(home_bucket),
    .new_bucket(new_bucket),
    .new_lanes(new_lanes),
    .moved_lanes(moved_lanes),
    .pass_records(pass_records)
  );

  alpm_lane_buffer #(
    .WIDTH(32)
  ) u_record_buffer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write(record_write),
    .clear_others(1'b0),
    .lane(record_slot),
    .data(record_data),
    .load({ENTRIES{pass_load}}),
    .load_data(pass_records),
    .lanes(records)
  );

  // plan of the commit
  logic [3:0]  status;
  logic        new_flag;
  logic [9:0]  other_target;
  logic        write_home_go;
  logic [9:0]  home_target;
  logic        index_go;
  logic        free_go;
  logic        take_go;
  logic [63:0] index_word_next;
  logic        pending_valid;
  logic        pending_hit;
  logic [INDEX-1:0] pending_copy;
  logic        resend;
  logic        home_empty;
  logic [63:0] new_pivot_word;
  logic [31:0] new_pivot;

  assign resend = pending_hit;

  // The other pivot's bucket is read as soon as the first read shows that it is needed: with no home
  // in the decision cycle, else in the cycle in which the home's last record is captured, a cycle
  // ahead of the decision.
  logic read_other;
  logic home_has_free;

  always_comb begin
    home_has_free = 1'b0;
    for (int l = 0; l < ENTRIES; l++) begin
      home_has_free = home_has_free || !home_lanes[l][31];
    end
    read_other = 1'b0;
    if (state == DECIDE && !home_found && copy_needed) begin
      read_other = !command_insert || (free_slot && free_ready && free_found);
    end
    if (state == WAIT_HOME && capture_done && copy_needed) begin
      read_other = command_insert ? !match_found && home_has_free && !resend : 1'b1;
    end
  end

  // a copy whose route is not in the table names no route index
  logic [13:0] copy_owner;

  assign copy_owner = record_count == 4'd0 ? 14'h3fff : 14'(route_index);
  assign home_empty = (home_real & ~(ENTRIES'(1) << match_lane)) == '0;
  assign new_pivot = state == CLASSIFY ? {split_code, route_vrf, free_bucket} : {10'h200, route_vrf, free_bucket};
  assign new_pivot_word = free_slot_high ? {new_pivot, word_read[31:0]} : {word_read[63:32], new_pivot};
  assign slot_index_word = index_word_next;

  // buffer and record writes
  always_comb begin
    home_write = 1'b0;
    home_clear = 1'b0;
    home_lane = readback_lane_q;
    home_data = readback_entry_q;
    other_write = 1'b0;
    other_lane = readback_lane_q;
    other_data = readback_entry_q;
    record_write = 1'b0;
    record_slot = '0;
    record_data = '0;
    pass_load = state == PASS_END;
    take_valid = index_slot && take_go;
    give_valid = state == FREE;

    if (capture_lane && capture_home) begin
      home_write = 1'b1;
    end
    if (capture_lane && capture_other) begin
      other_write = 1'b1;
    end

    case (state)
      DECIDE: begin
        if (!home_found) begin
          if (command_insert && free_slot && free_ready && free_found) begin
            home_write = 1'b1;
            home_clear = 1'b1;
            home_lane = '0;
            home_data = route_entry;
            record_write = 1'b1;
            record_data = make_record(RECORD_ROUTE, 14'({free_bucket, LANES'(0)}), 14'd0);
          end
        end else if (command_insert) begin
          if (match_found) begin
            record_write = 1'b1;
            record_data = make_record(RECORD_ROUTE, 14'({home_bucket, match_lane[LANES-1:0]}), 14'd0);
          end else if (home_free_found) begin
            home_write = 1'b1;
            home_lane = home_free_lane;
            home_data = route_entry;
            record_write = 1'b1;
            record_data = make_record(RECORD_ROUTE, 14'({home_bucket, home_free_lane[LANES-1:0]}), 14'd0);
          end
        end else if (match_found) begin
          home_write = 1'b1;
          home_lane = match_lane;
          home_data = '0;
          record_write = 1'b1;
          record_data = make_record(RECORD_ROUTE, 14'({home_bucket, match_lane[LANES-1:0]}), 14'd0);
        end
      end
      RESEND: begin
        record_write = 1'b1;
        record_slot = 4'd1;
        record_data = make_record(RECORD_COPY, 14'(route_index), 14'(pending_copy));
      end
      DECIDE_OTHER: begin
        record_slot = record_count;
        if (match_found) begin
          other_write = !command_insert;
          other_lane = match_lane;
          other_data = '0;
          record_write = 1'b1;
          record_data = make_record(RECORD_COPY, copy_owner, 14'({other_bucket, match_lane[LANES-1:0]}));
        end else if (command_insert && other_free_found) begin
          other_write = 1'b1;
          other_lane = other_free_lane;
          other_data = copy_entry;
          record_write = 1'b1;
          record_data = make_record(RECORD_COPY, copy_owner, 14'({other_bucket, other_free_lane[LANES-1:0]}));
        end
      end
      default: begin
      end
    endcase
  end

  // row beats of the bucket being written, with the index slot and the reply placed among them
  logic [2:0]               beat;
  logic [63:0]              row_beat;
  logic [ENTRIES-1:0][31:0] write_lanes;
  logic [9:0]               write_target;
  logic                     write_state;
  logic                     other_row_start;
  logic                     beat_drive;
  logic                     last_row;
  logic                     reply_now;

  // The first beat of the new bucket or of the other pivot's bucket goes out in the cycle that
  // decides the row, from the lanes that the same edge loads.
  assign other_row_start = state == DECIDE_OTHER && (command_insert ? !match_found && other_free_found : match_found);
  assign write_state = state == WRITE_OTHER || state == WRITE_HOME;
  assign beat_drive = write_state || other_row_start || state == PASS_END;
  assign last_row = state == WRITE_HOME || (state == WRITE_OTHER && !write_home_go);
  assign index_slot = state == WRITE_INDEX || (write_state && last_row && index_go && beat == 3'(SLOT_BEAT + 1));
  assign reply_now = state == REPLY || state == RESET_REPLY ||
                     (write_state && last_row && beat == 3'(SLOT_BEAT + 1) + 3'(index_go));

  always_comb begin
    write_target = home_target;
    write_lanes = '0;
    for (int l = 0; l < ENTRIES; l++) begin
      write_lanes[l] = home_lanes[l][31:0];
    end
    if (state == PASS_END) begin
      write_target = new_bucket;
      write_lanes = new_lanes;
    end else if (state == DECIDE_OTHER) begin
      write_target = other_bucket;
      write_lanes = other_lanes;
      for (int l = 0; l < ENTRIES; l++) begin
        if (other_lane == 4'(l)) begin
          write_lanes[l] = other_data;
        end
      end
    end else if (state == WRITE_OTHER) begin
      write_target = other_target;
      write_lanes = other_lanes;
    end
  end

  always_comb begin
    row_beat = '0;
    for (int b = 0; b < MACROS; b++) begin
      if (beat == 3'(b)) begin
        row_beat[31:0] = write_lanes[2 * b];
        if (2 * b + 1 < ENTRIES) begin
          row_beat[63:32] = write_lanes[2 * b + 1];
        end
      end
    end
  end

  // response beats
  logic        response_load;
  logic        response_clk;
  logic [63:0] response_next;
  logic [2:0]  response_beat;
  logic [2:0]  response_beats;

  assign response_beats = 3'((record_count + 4'd1) >> 1);

  // epoch register, written as its reply is loaded so the header takes the previous value
  logic        epoch_reply;
  logic        epoch_clk;
  logic [15:0] epoch_value;

  assign epoch_reply = status == STATUS_EPOCH;

  clock_gate u_epoch_gate (
    .clk(core_clk),
    .enable(reply_now && epoch_reply),
    .reset(core_reset),
    .test_enable(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (core_reset) begin
      epoch_value <= '0;
    end else begin
      epoch_value <= command[15:0];
    end
  end

  // stats reply: the two snapshots as its count beats
  logic                  stats_reply;
  logic                  stats_send;
  logic [COUNT_BITS-1:0] stats_count;
  logic [63:0]           reply_next;

  assign stats_reply = status == STATUS_STATS;
  assign stats_send = rsp_valid && stats_reply;
  assign stats_count = response_beat == 3'd1 ? lookup_count : hit_count;

  // full answers since the last stats header or core reset
  localparam logic [3:0] REVISION = 4'd1;

  logic full_answer;
  logic full_seen;

  // WORD_FULL, TABLE_FULL and NO_SPLIT are the only codes that the sequencer sets with both pairs
  // of status bits unequal (CUT, 10, is the response port's alone), and this decode is the one that
  // the spare gates build.
  assign full_answer = (status[3] ^ status[2]) && (status[1] ^ status[0]);

  // The flag is held by logic on the ungated clock and cleared by the synchronous core reset, since
  // the spare scan flip-flop that carries it has neither an enable nor a reset pin. The header
  // takes the old value at the edge that clears it.
  always_ff @(posedge core_clk) begin
    full_seen <= !core_reset && !stats_reply && (full_seen || full_answer);
  end

  always_comb begin
    logic [7:0] reply_tag;
    reply_tag = status == STATUS_CORE_RESET ? 8'd0 : command_tag;
    reply_next = {status, reply_tag, 1'b0, response_beats, new_flag, new_flag ? new_bucket : 10'd0,
                  stats_reply && full_seen, stats_reply ? REVISION : 4'd0, 16'd0, epoch_reply ? epoch_value : 16'd0};
    if (rsp_valid) begin
      reply_next = '0;
      for (int b = 0; b < (ENTRIES + 1) / 2; b++) begin
        if (response_beat == 3'(b + 1)) begin
          if (4'(2 * b) < record_count) begin
            reply_next[31:0] = records[2 * b];
          end
          if (2 * b + 1 < ENTRIES && 4'(2 * b + 1) < record_count) begin
            reply_next[63:32] = records[2 * b + 1];
          end
        end
      end
    end
  end

  assign response_next = stats_send ? {(64 - COUNT_BITS)'(0), stats_count} : reply_next;

  // the response goes out beside the command's last beats and the next command's start
  logic sender_free;

  assign response_load = reply_now || (rsp_valid && rsp_ready && !rsp_last);
  assign sender_free = !rsp_valid || (rsp_ready && rsp_last);

  clock_gate u_response_gate (
    .clk(core_clk),
    .enable(response_load),
    .reset(core_reset),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= response_next;
  end

  // copy left by a pending split
  // its route is compared from the command register, which keeps it until the next command is accepted
  logic pending_load;
  logic pending_clk;

  assign pending_load = state == PASS_END && split_route_cover;

  clock_gate u_pending_gate (
    .clk(core_clk),
    .enable(pending_load),
    .reset(core_reset),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_copy <= {new_bucket, copy_lane[LANES-1:0]};
  end

  // sequencer
  always_ff @(posedge core_clk) begin
    slot_valid <= 1'b0;
    update_valid <= 4'd0;
    stats_sample <= 1'b0;

    if (readback_valid) begin
      readback_rank_q <= readback_beat;
      readback_lane_q <= readback_data[35:32];
      readback_entry_q <= readback_data[31:0];
    end
    readback_valid_q <= readback_valid;

    if (capture) begin
      if (capture_home) begin
        rank_lane[readback_rank_q] <= readback_lane_q;
      end
      if (capture_lane && readback_entry_q == match_target) begin
        match_found <= 1'b1;
        match_lane <= readback_lane_q;
      end
      if (readback_rank_q == 4'(ENTRIES)) begin
        capture_done <= 1'b1;
        capture_home <= 1'b0;
        capture_other <= 1'b0;
      end
    end

    if (record_write) begin
      record_count <= record_count + 4'd1;
    end

    // response beats, one a cycle while the stream takes them
    if (reply_now) begin
      rsp_valid <= 1'b1;
      rsp_last <= record_count == 4'd0;
      response_beat <= 3'd1;
      cmd_ready <= 1'b1;
    end else if (rsp_valid && rsp_ready) begin
      if (rsp_last) begin
        rsp_valid <= 1'b0;
      end else begin
        rsp_last <= response_beat == response_beats;
        response_beat <= response_beat + 3'd1;
      end
    end

    // next command, taken once the reply has used the command register
    if (accept) begin
      cmd_ready <= 1'b0;
      command_waiting <= 1'b1;
      pending_hit <= pending_valid && cmd_data[63:60] == CMD_INSERT && cmd_data[49:0] == command[49:0];
    end

    // row beats, with the write slot among them and the index slot after it
    if (beat_drive) begin
      update_valid <= 4'(1) << write_target[9:8];
      update_op <= UPDATE_ROW;
      update_beat <= beat;
      update_data <= row_beat;
      beat <= beat == 3'(MACROS - 1) ? 3'd0 : beat + 3'd1;
      if (beat == 3'(SLOT_BEAT)) begin
        slot_valid <= 1'b1;
        slot_op <= SLOT_WRITE_BUCKET;
        slot_bucket <= write_target;
      end
    end
    if (index_slot) begin
      slot_valid <= 1'b1;
      slot_op <= SLOT_WRITE_INDEX;
      slot_index_addr <= index_address;
    end

    // second read
    if (read_other) begin
      slot_valid <= 1'b1;
      slot_op <= SLOT_READ_BUCKET;
      slot_bucket <= other_bucket;
      capture_other <= 1'b1;
      capture_done <= 1'b0;
    end

    case (state)
      CLEARING: begin
        slot_valid <= 1'b1;
        slot_index_addr <= slot_index_addr + 10'd1;
        if (slot_index_addr[7:0] == 8'hff) begin
          slot_valid <= 1'b0;
          state <= RESET_REPLY;
        end
      end

      RESET_REPLY: begin
        state <= IDLE;
      end

      IDLE: begin
        if (accept || command_waiting) begin
          state <= DECODE;
        end
      end

      // A command starts only once the previous response is written whole, so that a held-back
      // response stream holds back the commands behind it.
      DECODE: begin
        if (sender_free) begin
          command_waiting <= 1'b0;
          status <= STATUS_MALFORMED;
          record_count <= '0;
          new_flag <= 1'b0;
          write_home_go <= 1'b0;
          index_go <= 1'b0;
          free_go <= 1'b0;
          take_go <= 1'b0;
          pending_valid <= 1'b0;
          if (command_bad) begin
            state <= REPLY;
          end else if (command_epoch) begin
            status <= STATUS_EPOCH;
            state <= REPLY;
          end else if (command_stats) begin
            status <= STATUS_STATS;
            record_count <= 4'd4;
            stats_sample <= 1'b1;
            state <= REPLY;
          end else begin
            update_valid <= 4'hf;
            update_op <= UPDATE_NEW_ENTRY;
            update_beat <= 3'd0;
            update_data <= {32'd0, copy_entry};
            slot_valid <= 1'b1;
            slot_op <= SLOT_READ_KEY;
            capture_home <= 1'b1;
            capture_other <= 1'b0;
            capture_done <= 1'b0;
            match_found <= 1'b0;
            state <= WAIT_WORD;
          end
        end
      end

      WAIT_WORD: begin
        if (word_valid) begin
          state <= PIVOTS;
        end
      end

      PIVOTS: begin
        home_length <= home_found ? pivot_length(home_code) : 6'd10;
        home_extension <= home_found ? pivot_extension(home_code) : 9'd0;
        home_bucket <= home_pivot_bucket;
        other_bucket <= other_pivot[9:0];
        copy_needed <= other_same_vrf && route_covers_other && (!home_found || other_length_next > pivot_length(home_code));
        free_slot <= word_read[31:22] == 10'd0 || word_read[63:54] == 10'd0;
        free_slot_high <= word_read[31:22] != 10'd0;
        state <= ROUTE_ENTRY;
      end

      ROUTE_ENTRY: begin
        route_entry <= {1'b1, route_length, route_prefix[21:0] << (home_length - 6'd10), 3'b000};
        if (home_found) begin
          state <= WAIT_HOME;
        end else begin
          capture_home <= 1'b0;
          state <= DECIDE;
        end
      end

      WAIT_HOME: begin
        if (capture_done) begin
          state <= DECIDE;
        end
      end

      DECIDE: begin
        match_found <= 1'b0;
        if (!home_found) begin
          if (!command_insert) begin
            status <= STATUS_NOT_FOUND;
            state <= copy_needed ? WAIT_OTHER : REPLY;
          end else if (!free_slot) begin
            status <= STATUS_WORD_FULL;
            state <= REPLY;
          end else if (free_ready) begin
            if (!free_found) begin
              status <= STATUS_TABLE_FULL;
              state <= REPLY;
            end else begin
              status <= STATUS_INSERTED;
              new_flag <= 1'b1;
              new_bucket <= free_bucket;
              route_index <= {free_bucket, LANES'(0)};
              write_home_go <= 1'b1;
              home_target <= free_bucket;
              take_go <= 1'b1;
              index_go <= 1'b1;
              index_word_next <= new_pivot_word;
              state <= copy_needed ? WAIT_OTHER : WRITE_HOME;
            end
          end
        end else if (command_insert) begin
          if (match_found) begin
            status <= STATUS_DUPLICATE;
            state <= REPLY;
          end else if (home_free_found) begin
            status <= STATUS_INSERTED;
            route_index <= {home_bucket, home_free_lane[LANES-1:0]};
            write_home_go <= 1'b1;
            home_target <= home_bucket;
            if (resend) begin
              state <= RESEND;
            end else if (copy_needed) begin
              state <= WAIT_OTHER;
            end else begin
              state <= WRITE_HOME;
            end
          end else if (!free_slot) begin
            status <= STATUS_WORD_FULL;
            state <= REPLY;
          end else begin
            step <= '0;
            state <= EVALUATE;
          end
        end else if (!match_found) begin
          status <= STATUS_NOT_FOUND;
          state <= copy_needed ? WAIT_OTHER : REPLY;
        end else begin
          status <= STATUS_DELETED;
          route_index <= {home_bucket, match_lane[LANES-1:0]};
          home_target <= home_bucket;
          write_home_go <= !home_empty;
          index_go <= home_empty;
          free_go <= home_empty;
          index_word_next <= home_high ? {32'd0, word_read[31:0]} : {word_read[63:32], 32'd0};
          if (copy_needed) begin
            state <= WAIT_OTHER;
          end else if (home_empty) begin
            state <= WRITE_INDEX;
          end else begin
            state <= WRITE_HOME;
          end
        end
      end

      RESEND: begin
        state <= WRITE_HOME;
      end

      WAIT_OTHER: begin
        if (capture_done) begin
          state <= DECIDE_OTHER;
        end
      end

      DECIDE_OTHER: begin
        other_target <= other_bucket;
        if (command_insert) begin
          if (match_found) begin
            state <= WRITE_HOME;
          end else if (other_free_found) begin
            state <= WRITE_OTHER;
          end else begin
            status <= STATUS_WORD_FULL;
            record_count <= '0;
            new_flag <= 1'b0;
            state <= REPLY;
          end
        end else if (match_found) begin
          status <= STATUS_DELETED;
          state <= WRITE_OTHER;
        end else if (status == STATUS_NOT_FOUND) begin
          state <= REPLY;
        end else if (write_home_go) begin
          state <= WRITE_HOME;
        end else begin
          state <= WRITE_INDEX;
        end
      end

      EVALUATE: begin
        if (step != 5'(ENTRIES + 7)) begin
          step <= step + 5'd1;
        end else if (!best_allowed) begin
          status <= STATUS_NO_SPLIT;
          state <= REPLY;
        end else if (free_ready) begin
          if (!free_found) begin
            status <= STATUS_TABLE_FULL;
            state <= REPLY;
          end else begin
            new_bucket <= free_bucket;
            step <= '0;
            state <= CLASSIFY;
          end
        end
      end

      CLASSIFY: begin
        step <= step + 5'd1;
        if (step == 5'd2) begin
          split_member <= member_mask;
          split_cover <= cover_mask;
          split_route_cover <= route_cover;
          split_route_in <= best_route_in;
          split_members <= best_members;
          rank_member <= rank_member_next;
          rank_moved <= rank_moved_next;
          rank_cover <= rank_cover_next;
          first_moved <= 4'(best_route_in || route_cover);
          first_cover <= 4'(best_route_in || route_cover) + best_members - 4'(best_route_in);
          split_shift <= 4'(6'(best_length) - home_length);
          index_word_next <= new_pivot_word;
          step <= '0;
          state <= PASS;
        end
      end

      PASS: begin
        step <= step + 5'd1;
        rank_new_lane <= rank_new_lane_next;
        rank_place <= rank_place_next;
        cover_count <= 4'($countones(rank_cover));
        if (step == 5'd1) begin
          record_lane <= lane_next;
          record_place <= slot_next;
          step <= '0;
          state <= PASS_END;
        end
      end

      PASS_END: begin
        status <= split_route_in ? STATUS_INSERTED : STATUS_SPLIT_PENDING;
        record_count <= split_members + cover_count + 4'(split_route_cover);
        if (split_member[ROUTE]) begin
          route_index <= {new_bucket, record_lane[ROUTE][LANES-1:0]};
        end
        new_flag <= 1'b1;
        other_target <= new_bucket;
        write_home_go <= split_members != 4'(split_route_in);
        home_target <= home_bucket;
        index_go <= 1'b1;
        take_go <= 1'b1;
        if (split_route_cover) begin
          pending_valid <= 1'b1;
        end
        state <= WRITE_OTHER;
      end

      WRITE_OTHER, WRITE_HOME: begin
        if (beat == 3'(MACROS - 1)) begin
          if (!last_row) begin
            state <= WRITE_HOME;
          end else if (free_go) begin
            state <= FREE;
          end else if (accept || command_waiting) begin
            state <= DECODE;
          end else begin
            state <= IDLE;
          end
        end
      end

      WRITE_INDEX: begin
        state <= REPLY;
      end

      REPLY: begin
        state <= free_go ? FREE : IDLE;
      end

      FREE: begin
        if (accept || command_waiting) begin
          state <= DECODE;
        end else begin
          state <= IDLE;
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    // reset wins over every assignment above
    if (core_reset) begin
      state <= CLEARING;
      cmd_ready <= 1'b0;
      slot_valid <= 1'b1;
      slot_op <= SLOT_CLEAR_INDEX;
      slot_index_addr <= '0;
      update_valid <= 4'd0;
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
      stats_sample <= 1'b0;
      readback_valid_q <= 1'b0;
      capture_home <= 1'b0;
      capture_other <= 1'b0;
      capture_done <= 1'b0;
      pending_valid <= 1'b0;
      command_waiting <= 1'b0;
      beat <= 3'd0;
      status <= STATUS_CORE_RESET;
      record_count <= '0;
      new_flag <= 1'b0;
    end
  end

endmodule
