`timescale 1ns/1ps

module alpm_bucket_memory_compare_tb;

  localparam int QUARTERS = 4;
  localparam int ROWS = 256;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        test_enable = 1'b0;
  logic        access = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  row_address = '0;
  logic        stage_valid = 1'b0;
  logic [2:0]  stage_beat = '0;
  logic [63:0] stage_data = '0;
  logic        capture = 1'b0;
  wire  [QUARTERS-1:0][63:0] standard_row;
  wire  [QUARTERS-1:0][63:0] wide_row;

  alpm_bucket_memory #(
    .MACROS(QUARTERS)
  ) u_standard (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .access(access),
    .write(write),
    .row_address(row_address),
    .stage_valid(stage_valid),
    .stage_beat(stage_beat),
    .stage_data(stage_data),
    .capture(capture),
    .row(standard_row)
  );

  alpm_bucket_memory_wide #(
    .MACROS(QUARTERS)
  ) u_wide (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .access(access),
    .write(write),
    .row_address(row_address),
    .stage_valid(stage_valid),
    .stage_beat(stage_beat),
    .stage_data(stage_data),
    .capture(capture),
    .row(wide_row)
  );

  always #0.5 clk = ~clk;

  int seed = 1;
  int cycles = 200000;
  longint cycle_count = 0;
  longint compared = 0;
  longint write_count = 0;
  longint read_count = 0;
  longint capture_count = 0;
  longint reset_count = 0;
  longint test_count = 0;
  longint filled_compares = 0;
  bit judging = 1'b0;
  bit row_written [ROWS];
  bit row_captured [ROWS];

  // rows at the read pins and in the row registers, -1 while unknown
  int read_row = -1;
  int held_row = -1;
  bit read_filled = 1'b0;
  bit held_filled = 1'b0;

  // Inputs change at a falling edge, and the rows are compared at the falling edge after the rising edge
  // that takes them. Both designs start from zeros in Verilator, so rows never written compare as zeros.
  task automatic tick();
    @(posedge clk);
    cycle_count++;
    if (reset)
      reset_count++;
    if (test_enable)
      test_count++;
    if (capture)
      capture_count++;
    if (capture || reset || test_enable) begin
      held_row = read_row;
      held_filled = read_filled;
    end
    if (access) begin
      read_row = row_address;
      read_filled = row_written[row_address];
    end
    if (access && write) begin
      write_count++;
      row_written[row_address] = 1'b1;
    end else if (access) begin
      read_count++;
    end
    if (capture && held_row >= 0)
      row_captured[held_row] = 1'b1;

    @(negedge clk);
    if (judging)
      compare();
  endtask

  task automatic compare();
    compared++;
    if (held_filled)
      filled_compares++;
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      if (standard_row[quarter] !== wide_row[quarter]) begin
        $display("BUCKET COMPARE FAIL at cycle %0d (%0.1f ns): row %s quarter %0d, standard %016h, wide %016h",
                 cycle_count, $realtime, held_row < 0 ? "unknown" : $sformatf("%0d", held_row), quarter,
                 standard_row[quarter], wide_row[quarter]);
        $fatal(1, "bucket rows differ");
      end
    end
  endtask

  task automatic idle();
    reset = 1'b0;
    test_enable = 1'b0;
    access = 1'b0;
    write = 1'b0;
    stage_valid = 1'b0;
    capture = 1'b0;
  endtask

  // a word that names its row and quarter, with random low bits
  function automatic bit [63:0] word_for(int row, int quarter);
    return {8'(row), 4'(quarter), 20'($urandom()), 32'($urandom())};
  endfunction

  task automatic stage(int beat, bit [63:0] data);
    idle();
    stage_valid = 1'b1;
    stage_beat = 3'(beat);
    stage_data = data;
    tick();
  endtask

  task automatic write_row(int row);
    idle();
    access = 1'b1;
    write = 1'b1;
    row_address = 8'(row);
    tick();
  endtask

  task automatic stage_and_write(int row, bit [3:0] quarters);
    for (int quarter = 0; quarter < QUARTERS; quarter++)
      if (quarters[quarter])
        stage(quarter, word_for(row, quarter));
    write_row(row);
  endtask

  // a read whose row is captured at the next edge
  task automatic read_and_capture(int row);
    idle();
    access = 1'b1;
    row_address = 8'(row);
    tick();
    idle();
    capture = 1'b1;
    tick();
  endtask

  // every row written in order, then read back with a read and a capture at every edge
  task automatic fill_all();
    for (int row = 0; row < ROWS; row++)
      stage_and_write(row, 4'b1111);
    for (int row = 0; row <= ROWS; row++) begin
      idle();
      access = row < ROWS;
      row_address = 8'(row);
      capture = row > 0;
      tick();
    end
  endtask

  task automatic rewrite_one(int row);
    stage_and_write(row, 4'b1111);
    read_and_capture((row + ROWS - 1) % ROWS);
    read_and_capture(row);
    read_and_capture((row + 1) % ROWS);
    for (int i = 0; i < 4; i++)
      read_and_capture($urandom_range(ROWS - 1));
  endtask

  // beats 4 to 7 go between the staged quarters and must load none
  task automatic partial_stage(int row, bit [3:0] quarters);
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      if (quarters[quarter])
        stage(quarter, word_for(row, quarter));
      stage($urandom_range(4, 7), {$urandom(), $urandom()});
    end
    write_row(row);
    read_and_capture(row);
  endtask

  task automatic write_then_read(int row);
    stage_and_write(row, 4'b1111);
    idle();
    access = 1'b1;
    row_address = 8'(row);
    capture = 1'b1;
    tick();
    idle();
    capture = 1'b1;
    tick();
  endtask

  // the read of the write's own cycle gives the old row
  task automatic read_then_write(int row);
    for (int quarter = 0; quarter < QUARTERS; quarter++)
      stage(quarter, word_for(row, quarter));
    idle();
    access = 1'b1;
    row_address = 8'(row);
    tick();
    idle();
    access = 1'b1;
    write = 1'b1;
    row_address = 8'(row);
    capture = 1'b1;
    tick();
    idle();
    capture = 1'b1;
    tick();
    read_and_capture(row);
  endtask

  // reads go on with capture low, and the row registers must hold
  task automatic reads_without_capture(int count);
    read_and_capture($urandom_range(ROWS - 1));
    for (int i = 0; i < count; i++) begin
      idle();
      access = 1'b1;
      row_address = 8'($urandom_range(ROWS - 1));
      tick();
    end
    idle();
    tick();
    tick();
    capture = 1'b1;
    tick();
  endtask

  task automatic random_cycle();
    int pick = $urandom_range(999);
    reset = pick < 3;
    test_enable = pick >= 3 && pick < 13;
    access = $urandom_range(99) < 60;
    write = $urandom_range(99) < 35;
    row_address = $urandom_range(3) == 0 ? 8'($urandom_range(3) + 8'(held_row)) : 8'($urandom());
    stage_valid = $urandom_range(1);
    stage_beat = 3'($urandom());
    stage_data = {$urandom(), $urandom()};
    capture = $urandom_range(99) < 65;
    tick();
  endtask

  initial begin
    int rows_written;
    int rows_captured;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));

    // reset opens every clock gate, so the staged words load during it
    reset = 1'b1;
    stage_data = {$urandom(), $urandom()};
    repeat (4) tick();
    idle();
    judging = 1'b1;

    fill_all();
    rewrite_one($urandom_range(ROWS - 1));
    partial_stage($urandom_range(ROWS - 1), 4'b0101);
    partial_stage($urandom_range(ROWS - 1), 4'b1000);
    write_then_read($urandom_range(ROWS - 1));
    read_then_write($urandom_range(ROWS - 1));
    reads_without_capture(8);

    while (cycle_count < cycles) begin
      case ($urandom_range(19))
        0: rewrite_one($urandom_range(ROWS - 1));
        1: partial_stage($urandom_range(ROWS - 1), 4'($urandom_range(1, 14)));
        2: write_then_read($urandom_range(ROWS - 1));
        3: read_then_write($urandom_range(ROWS - 1));
        4: reads_without_capture($urandom_range(1, 6));
        default: repeat (20) random_cycle();
      endcase
    end

    rows_written = 0;
    rows_captured = 0;
    for (int row = 0; row < ROWS; row++) begin
      rows_written += row_written[row];
      rows_captured += row_captured[row];
    end
    $display("bucket compare: seed %0d, %0d cycles compared (%0d with a written row held), %0d writes, %0d reads, %0d captures, %0d reset and %0d test-enable cycles",
             seed, compared, filled_compares, write_count, read_count, capture_count, reset_count, test_count);
    $display("bucket compare: %0d of %0d rows written, %0d of %0d rows captured", rows_written, ROWS, rows_captured, ROWS);
    if (rows_written != ROWS || rows_captured != ROWS) begin
      $display("BUCKET COMPARE FAIL: not every row was written and read back");
      $fatal(1, "rows left out");
    end
    $display("BUCKET COMPARE PASS");
    $finish;
  end

endmodule
