// Lag columns that correlate each error word with the aligned decision window and sum one pass per lag.
module prp_correlator #(
  parameter int LAG_COLUMNS = 8
) (
  input  logic                        core_clock,
  input  logic [7:0]                  slice_clock,
  input  logic                        root_clock,
  input  logic                        core_reset,

  // Aligned word
  input  logic                        word_valid,
  input  logic                        word_first,
  input  logic                        word_last,
  input  logic [10:0]                 word_pass_base,
  input  logic [383:0]                error_word,
  input  logic [511:0]                error_triple,
  input  logic [LAG_COLUMNS+62:0]     select_triple,
  input  logic [LAG_COLUMNS+62:0]     select_single,
  input  logic [LAG_COLUMNS+62:0]     negate,

  // Pass result
  output logic                        pass_done,
  output logic [10:0]                 pass_base,
  output logic [22*LAG_COLUMNS-1:0]   totals,           // lag pass_base + c at [22c+21:22c]
  output logic                        pass_saturated
);

  logic [LAG_COLUMNS*22-1:0] slice_rows [8];
  logic [LAG_COLUMNS-1:0]    column_saturated;
  logic                      stage1_valid_q;
  logic                      stage1_first_q;
  logic                      stage1_last_q;
  logic                      stage2_valid_q;
  logic                      stage2_first_q;
  logic                      stage2_last_q;
  logic                      stage3_valid_q;
  logic                      stage3_first_q;
  logic                      stage3_last_q;
  logic                      accumulate_first;
  logic                      accumulate_last;
  logic                      pass_done_q;
  logic                      pass_saturated_q;
  logic [10:0]               closing_base_q;
  logic [10:0]               pass_base_q;

  // SLICES
  for (genvar i = 0; i < 8; i++) begin : g_slice
    prp_correlator_slice #(
      .LAG_COLUMNS (LAG_COLUMNS)
    ) u_slice (
      .slice_clock        (slice_clock[i]),
      .error_word         (error_word[48*i +: 48]),
      .error_triple       (error_triple[64*i +: 64]),
      .select_triple      (select_triple[8*i +: LAG_COLUMNS+7]),
      .select_single      (select_single[8*i +: LAG_COLUMNS+7]),
      .negate             (negate[8*i +: LAG_COLUMNS+7]),
      .partial_rows       (slice_rows[i])
    );
  end

  // COLUMNS
  for (genvar c = 0; c < LAG_COLUMNS; c++) begin : g_column
    logic [175:0] column_rows;

    for (genvar i = 0; i < 8; i++) begin : g_gather
      assign column_rows[22*i +: 22] = slice_rows[i][22*c +: 22];
    end

    prp_correlator_column u_column (
      .root_clock         (root_clock),
      .partial_rows       (column_rows),
      .accumulate_first   (accumulate_first),
      .accumulate_last    (accumulate_last),
      .total              (totals[22*c +: 22]),
      .saturated          (column_saturated[c])
    );
  end

  // WORD CONTROL PIPELINE
  // Kept on the free clock, so that pass_done stays a single-cycle pulse whatever the root gate does.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      stage1_valid_q <= 1'b0;
      stage1_first_q <= 1'b0;
      stage1_last_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_first_q <= 1'b0;
      stage2_last_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage3_first_q <= 1'b0;
      stage3_last_q <= 1'b0;
      pass_done_q <= 1'b0;
      pass_saturated_q <= 1'b0;
    end else begin
      stage1_valid_q <= word_valid;
      stage1_first_q <= word_first;
      stage1_last_q <= word_last;
      stage2_valid_q <= stage1_valid_q;
      stage2_first_q <= stage1_first_q;
      stage2_last_q <= stage1_last_q;
      stage3_valid_q <= stage2_valid_q;
      stage3_first_q <= stage2_first_q;
      stage3_last_q <= stage2_last_q;
      pass_done_q <= accumulate_last;
      pass_saturated_q <= accumulate_last & (|column_saturated);
    end
  end

  assign accumulate_first = stage3_valid_q & stage3_first_q;
  assign accumulate_last = stage3_valid_q & stage3_last_q;

  // PASS BASE
  // The next pass may enter the slices before this one leaves the accumulators, so the base is held from its last word.
  always_ff @(posedge root_clock) begin
    if (word_valid & word_last) begin
      closing_base_q <= word_pass_base;
    end
    if (accumulate_last) begin
      pass_base_q <= closing_base_q;
    end
  end

  assign pass_done = pass_done_q;
  assign pass_saturated = pass_saturated_q;
  assign pass_base = pass_base_q;

endmodule
