module alpm_command_decode
  import alpm_pkg::*;
(
  input  logic [63:0] beat,
  input  logic        link_malformed,
  output logic        malformed,
  output logic        insert,
  output logic        epoch,
  output logic        stats,
  output logic [7:0]  tag,
  output logic [5:0]  length,
  output logic [11:0] vrf,
  output logic [31:0] prefix
);

  logic [3:0]  opcode;
  logic        route_command;
  logic        length_bad;
  logic        reserved_bad;
  logic [31:0] below_length;
  logic        prefix_bad;
  logic        route_bad;
  logic        epoch_bad;
  logic        stats_bad;
  logic        other_bad;

  assign opcode = beat[63:60];
  assign tag = beat[59:52];
  assign length = beat[49:44];
  assign vrf = beat[43:32];
  assign prefix = beat[31:0];

  assign insert = opcode == CMD_INSERT;
  assign epoch = opcode == CMD_EPOCH;
  assign stats = opcode == CMD_STATS;
  assign route_command = insert || opcode == CMD_DELETE;

  // route commands
  assign length_bad = length < 6'd10 || length > 6'd32;
  assign reserved_bad = beat[51:50] != 2'b00;
  assign below_length = 32'hffff_ffff >> length;
  assign prefix_bad = (prefix & below_length) != 32'd0;
  assign route_bad = length_bad || reserved_bad || prefix_bad;

  // epoch command: value in bits 15:0, the rest zero
  assign epoch_bad = beat[51:16] != 36'd0;

  // stats command: opcode and tag alone
  assign stats_bad = beat[51:0] != 52'd0;

  assign other_bad = epoch ? epoch_bad : !stats || stats_bad;
  assign malformed = link_malformed || (route_command ? route_bad : other_bad);

endmodule
