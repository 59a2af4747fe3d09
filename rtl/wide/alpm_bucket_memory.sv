// Bucket memory of the wide-memory derivative: one 256x256 macro holds a bucket a row, quarter q in
// bits 64q+63:64q. The ports and their timing are those of the standard bucket memory: the words are
// staged by their beats and written together as one row, and each quarter of the row read is held in
// a row register beside the macro's read pins.
module alpm_bucket_memory #(
  parameter int MACROS = alpm_pkg::BUCKET_MACROS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    access,
  input  logic                    write,
  input  logic [7:0]              row_address,
  input  logic                    stage_valid,
  input  logic [2:0]              stage_beat,
  input  logic [63:0]             stage_data,
  input  logic                    capture,
  output logic [MACROS-1:0][63:0] row
);

  if (MACROS != 4) begin : g_width_check
    $error("alpm_bucket_memory: the 256x256 macro holds a bucket of four 64-bit words");
  end

  logic [MACROS-1:0][63:0] staged_row;
  logic [MACROS-1:0][63:0] read_row;

  for (genvar quarter = 0; quarter < MACROS; quarter++) begin : g_quarter
    logic        stage_clk;
    logic        row_clk;
    logic [63:0] staged_word;
    logic [63:0] row_word;

    // staged word, loaded by its own beat
    clock_gate u_gate_stage (
      .clk(clk),
      .enable(stage_valid && stage_beat == 3'(quarter)),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      staged_word <= stage_data;
    end

    assign staged_row[quarter] = staged_word;

    // row register beside the macro's read pins of this quarter
    clock_gate u_gate_row (
      .clk(clk),
      .enable(capture),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= read_row[quarter];
    end

    assign row[quarter] = row_word;
  end

  // The macro has no bit mask: a write replaces the whole row with the four staged words.
  sram_256x256 u_sram (
    .clk(clk),
    .chip_enable(access),
    .write_enable(write),
    .address(row_address),
    .write_data(staged_row),
    .read_data(read_row)
  );

endmodule
