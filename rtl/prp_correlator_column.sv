// Upper carry-save levels, final add and saturating lag accumulator of one lag column.
module prp_correlator_column (
  input  logic         root_clock,
  input  logic [175:0] partial_rows,         // slice i, row k at [22i+11k+10:22i+11k]
  input  logic         accumulate_first,     // the column sum holds the first word of a pass
  input  logic         accumulate_last,      // the column sum holds the last word of a pass
  output logic [21:0]  total,
  output logic         saturated             // the pass saturated, valid with accumulate_last
);

  logic [13:0] level5 [11];
  logic [13:0] level6 [8];
  logic [13:0] level7 [6];
  logic [13:0] level8 [4];
  logic [13:0] stage2_q [4];
  logic [13:0] level9 [3];
  logic [13:0] level10 [2];
  logic [13:0] final_sum;
  logic [13:0] column_sum;
  logic [13:0] column_sum_q;
  logic [21:0] accumulator_q;
  logic        saturated_q;
  logic [21:0] total_q;
  logic [14:0] low_sum;
  logic        step_up;
  logic        step_down;
  logic [7:0]  high_up;
  logic [7:0]  high_down;
  logic [7:0]  high_next;
  logic        overflow;
  logic [21:0] saturated_sum;
  logic [21:0] accumulator_next;

  // LEVEL 5
  for (genvar g = 0; g < 5; g++) begin : g_level5
    prp_csa_row #(.WIDTH(14)) u_csa (
      .first    ({3'b000, partial_rows[33*g +: 11]}),
      .second   ({3'b000, partial_rows[33*g+11 +: 11]}),
      .third    ({3'b000, partial_rows[33*g+22 +: 11]}),
      .carry_in (1'b0),
      .sum      (level5[2*g]),
      .carry    (level5[2*g+1])
    );
  end

  assign level5[10] = {3'b000, partial_rows[165 +: 11]};

  // LEVEL 6
  for (genvar g = 0; g < 3; g++) begin : g_level6
    prp_csa_row #(.WIDTH(14)) u_csa (
      .first    (level5[3*g]),
      .second   (level5[3*g+1]),
      .third    (level5[3*g+2]),
      .carry_in (1'b0),
      .sum      (level6[2*g]),
      .carry    (level6[2*g+1])
    );
  end

  assign level6[6] = level5[9];
  assign level6[7] = level5[10];

  // LEVEL 7
  for (genvar g = 0; g < 2; g++) begin : g_level7
    prp_csa_row #(.WIDTH(14)) u_csa (
      .first    (level6[3*g]),
      .second   (level6[3*g+1]),
      .third    (level6[3*g+2]),
      .carry_in (1'b0),
      .sum      (level7[2*g]),
      .carry    (level7[2*g+1])
    );
  end

  assign level7[4] = level6[6];
  assign level7[5] = level6[7];

  // LEVEL 8
  for (genvar g = 0; g < 2; g++) begin : g_level8
    prp_csa_row #(.WIDTH(14)) u_csa (
      .first    (level7[3*g]),
      .second   (level7[3*g+1]),
      .third    (level7[3*g+2]),
      .carry_in (1'b0),
      .sum      (level8[2*g]),
      .carry    (level8[2*g+1])
    );
  end

  // Two levels are left ahead of the final add, because the add is the longer part of the next stage
  always_ff @(posedge root_clock) begin
    for (int k = 0; k < 4; k++) begin
      stage2_q[k] <= level8[k];
    end
  end

  // LEVEL 9
  prp_csa_row #(.WIDTH(14)) u_level9 (
    .first    (stage2_q[0]),
    .second   (stage2_q[1]),
    .third    (stage2_q[2]),
    .carry_in (1'b0),
    .sum      (level9[0]),
    .carry    (level9[1])
  );

  assign level9[2] = stage2_q[3];

  // LEVEL 10
  prp_csa_row #(.WIDTH(14)) u_level10 (
    .first    (level9[0]),
    .second   (level9[1]),
    .third    (level9[2]),
    .carry_in (1'b0),
    .sum      (level10[0]),
    .carry    (level10[1])
  );

  // FINAL ADD
  // Inverting bit 13 subtracts the offset of 64 x 128 modulo 2**14.
  assign final_sum = level10[0] + level10[1];
  assign column_sum = {~final_sum[13], final_sum[12:0]};

  always_ff @(posedge root_clock) begin
    column_sum_q <= column_sum;
  end

  // SATURATING ACCUMULATE
  // The column sum has 14 bits, so the top 8 accumulator bits only step by -1, 0 or +1. Both steps and their
  // overflow are prepared from the register alone and picked by the carry of the low add, to keep the loop short.
  assign low_sum = {1'b0, accumulator_q[13:0]} + {1'b0, column_sum_q};
  assign step_up = low_sum[14] & ~column_sum_q[13];
  assign step_down = ~low_sum[14] & column_sum_q[13];
  assign high_up = accumulator_q[21:14] + 8'd1;
  assign high_down = accumulator_q[21:14] - 8'd1;
  assign high_next = step_up ? high_up : (step_down ? high_down : accumulator_q[21:14]);
  assign overflow = (step_up & (accumulator_q[21:14] == 8'h7f)) | (step_down & (accumulator_q[21:14] == 8'h80));
  assign saturated_sum = overflow ? {accumulator_q[21], {21{~accumulator_q[21]}}} : {high_next, low_sum[13:0]};

  // The first word of a pass loads the sum alone
  assign accumulator_next = accumulate_first ? {{8{column_sum_q[13]}}, column_sum_q} : saturated_sum;
  assign saturated = ~accumulate_first & (overflow | saturated_q);

  always_ff @(posedge root_clock) begin
    accumulator_q <= accumulator_next;
    saturated_q <= saturated;
    if (accumulate_last) begin
      total_q <= accumulator_next;
    end
  end

  assign total = total_q;

endmodule
