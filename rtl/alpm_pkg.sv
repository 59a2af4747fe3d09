package alpm_pkg;

  // bucket size
  localparam int ENTRIES = 8;
  localparam int BUCKET_MACROS = (ENTRIES + 1) / 2;
  localparam int LANE_BITS = $clog2(ENTRIES);
  localparam int INDEX_BITS = 10 + LANE_BITS;

  // partition slot operations
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  // partition update beats
  localparam logic UPDATE_ROW = 1'b0;
  localparam logic UPDATE_NEW_ENTRY = 1'b1;

  // sequencer slot operations
  localparam logic [2:0] SLOT_READ_KEY = 3'd0;
  localparam logic [2:0] SLOT_READ_BUCKET = 3'd1;
  localparam logic [2:0] SLOT_WRITE_BUCKET = 3'd2;
  localparam logic [2:0] SLOT_WRITE_INDEX = 3'd3;
  localparam logic [2:0] SLOT_CLEAR_INDEX = 3'd4;

  // command opcodes
  localparam logic [3:0] CMD_INSERT = 4'd1;
  localparam logic [3:0] CMD_DELETE = 4'd2;
  localparam logic [3:0] CMD_EPOCH = 4'd3;
  localparam logic [3:0] CMD_STATS = 4'd4;

  // response status codes
  localparam logic [3:0] STATUS_INSERTED = 4'd0;
  localparam logic [3:0] STATUS_DUPLICATE = 4'd1;
  localparam logic [3:0] STATUS_SPLIT_PENDING = 4'd2;
  localparam logic [3:0] STATUS_DELETED = 4'd3;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd4;
  localparam logic [3:0] STATUS_WORD_FULL = 4'd5;
  localparam logic [3:0] STATUS_TABLE_FULL = 4'd6;
  localparam logic [3:0] STATUS_CORE_RESET = 4'd7;
  localparam logic [3:0] STATUS_MALFORMED = 4'd8;
  localparam logic [3:0] STATUS_NO_SPLIT = 4'd9;
  localparam logic [3:0] STATUS_CUT = 4'd10;
  localparam logic [3:0] STATUS_EPOCH = 4'd11;
  localparam logic [3:0] STATUS_STATS = 4'd12;

  // statistics counts
  localparam int COUNT_BITS = 48;

  // response record kinds
  localparam logic [1:0] RECORD_ROUTE = 2'd1;
  localparam logic [1:0] RECORD_COPY = 2'd2;
  localparam logic [1:0] RECORD_MOVED = 2'd3;

endpackage
