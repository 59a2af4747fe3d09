module alpm_split_pass
  import alpm_pkg::*;
(
  input  logic [ENTRIES:0][3:0]       record_lane,
  input  logic [ENTRIES:0][3:0]       record_place,
  input  logic [ENTRIES:0]            split_member,
  input  logic [ENTRIES-1:0]          split_cover,
  input  logic                        split_route_cover,
  input  logic [3:0]                  copy_lane,
  input  logic [3:0]                  split_shift,
  // only the entry fields of the home lanes are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRIES-1:0][40:0]    home_lanes,
  input  logic [31:0]                 route_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 copy_entry,
  input  logic [9:0]                  home_bucket,
  input  logic [9:0]                  new_bucket,
  output logic [ENTRIES-1:0][31:0]    new_lanes,
  output logic [ENTRIES-1:0]          moved_lanes,
  output logic [ENTRIES-1:0][31:0]    pass_records
);

  localparam int LANES = LANE_BITS;
  localparam int ROUTE = ENTRIES;

  function automatic logic [31:0] make_record(input logic [1:0] kind, input logic [13:0] first, input logic [13:0] second);
    make_record = {kind, first, 2'b00, second};
  endfunction

  // Each lane and each record slot has one source, so the sources are merged with an OR of their fields.
  always_comb begin
    for (int l = 0; l < ENTRIES; l++) begin
      logic             occupied;
      logic [5:0]       length;
      logic [21:0]      suffix;
      logic             moved_here;
      logic             cover_here;
      logic             route_here;
      logic             copy_here;
      logic [LANES-1:0] source;
      logic [LANES-1:0] target;
      occupied = 1'b0;
      length = '0;
      suffix = '0;
      moved_here = 1'b0;
      cover_here = 1'b0;
      source = '0;
      target = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        logic lane_here;
        logic place_here;
        lane_here = record_lane[j] == 4'(l);
        place_here = record_place[j] == 4'(l);
        if (lane_here && (split_member[j] || split_cover[j])) begin
          occupied = 1'b1;
          length = length | home_lanes[j][30:25];
        end
        if (lane_here && split_member[j]) begin
          suffix = suffix | home_lanes[j][24:3];
        end
        if (place_here && (split_member[j] || split_cover[j])) begin
          moved_here = moved_here | split_member[j];
          cover_here = cover_here | split_cover[j];
          source = source | LANES'(j);
          target = target | record_lane[j][LANES-1:0];
        end
      end
      route_here = split_member[ROUTE] && record_lane[ROUTE] == 4'(l);
      if (route_here) begin
        occupied = 1'b1;
        length = length | route_entry[30:25];
        suffix = suffix | route_entry[24:3];
      end
      copy_here = split_route_cover && copy_lane == 4'(l);

      // lane l of the new bucket; a cover's copy keeps only its length
      new_lanes[l] = '0;
      if (copy_here) begin
        new_lanes[l] = copy_entry;
      end else if (occupied) begin
        new_lanes[l] = {1'b1, length, suffix << split_shift, 3'b000};
      end

      // record slot l of the response
      pass_records[l] = '0;
      if (moved_here) begin
        pass_records[l] = make_record(RECORD_MOVED, 14'({home_bucket, source}), 14'({new_bucket, target}));
      end
      if (cover_here) begin
        pass_records[l] = make_record(RECORD_COPY, 14'({home_bucket, source}), 14'({new_bucket, target}));
      end
    end
    if (split_member[ROUTE]) begin
      pass_records[0] = make_record(RECORD_ROUTE, 14'({new_bucket, record_lane[ROUTE][LANES-1:0]}), 14'd0);
    end
    if (split_route_cover) begin
      pass_records[0] = make_record(RECORD_COPY, 14'h3fff, 14'({new_bucket, copy_lane[LANES-1:0]}));
    end
    for (int j = 0; j < ENTRIES; j++) begin
      moved_lanes[j] = split_member[j];
    end
  end

endmodule
