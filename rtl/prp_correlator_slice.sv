// Products and first four carry-save levels of one eight-symbol correlator slice, for every lag column.
module prp_correlator_slice #(
  parameter int LAG_COLUMNS = 8
) (
  input  logic                        slice_clock,
  input  logic [47:0]                 error_word,          // symbol j at [6j+5:6j]
  input  logic [63:0]                 error_triple,        // symbol j at [8j+7:8j]
  input  logic [LAG_COLUMNS+6:0]      select_triple,       // window elements 8i to 8i+C+6
  input  logic [LAG_COLUMNS+6:0]      select_single,
  input  logic [LAG_COLUMNS+6:0]      negate,
  output logic [LAG_COLUMNS*22-1:0]   partial_rows         // column c, row k at [22c+11k+10:22c+11k]
);

  for (genvar c = 0; c < LAG_COLUMNS; c++) begin : g_column
    logic [10:0] product_row [8];
    logic [7:0]  correction;
    logic [10:0] level1 [6];
    logic [10:0] level2 [4];
    logic [10:0] level3 [3];
    logic [10:0] level4 [2];

    // PRODUCTS
    for (genvar j = 0; j < 8; j++) begin : g_symbol
      localparam int ELEMENT = j + LAG_COLUMNS - 1 - c;
      logic [7:0] single;
      logic [7:0] magnitude;
      logic [7:0] product;

      assign single = {{2{error_word[6*j+5]}}, error_word[6*j +: 6]};
      assign magnitude = ({8{select_triple[ELEMENT]}} & error_triple[8*j +: 8]) | ({8{select_single[ELEMENT]}} & single);
      assign product = magnitude ^ {8{negate[ELEMENT]}};

      // The row is offset binary (top bit inverted, 128 added) and a negated row lacks its +1.
      // The slice adds each +1 in a free carry slot, and the column takes the offset back after its final add.
      assign product_row[j] = {3'b000, ~product[7], product[6:0]};
      assign correction[j] = negate[ELEMENT];
    end

    // LEVEL 1
    prp_csa_row #(.WIDTH(11)) u_level1_a (
      .first    (product_row[0]),
      .second   (product_row[1]),
      .third    (product_row[2]),
      .carry_in (correction[1]),
      .sum      (level1[0]),
      .carry    (level1[1])
    );

    prp_csa_row #(.WIDTH(11)) u_level1_b (
      .first    (product_row[3]),
      .second   (product_row[4]),
      .third    (product_row[5]),
      .carry_in (correction[2]),
      .sum      (level1[2]),
      .carry    (level1[3])
    );

    // The two leftover rows meet a third row that holds one correction bit, so that the slice absorbs all eight
    prp_csa_row #(.WIDTH(11)) u_level1_c (
      .first    (product_row[6]),
      .second   (product_row[7]),
      .third    ({10'b0, correction[0]}),
      .carry_in (correction[3]),
      .sum      (level1[4]),
      .carry    (level1[5])
    );

    // LEVEL 2
    prp_csa_row #(.WIDTH(11)) u_level2_a (
      .first    (level1[0]),
      .second   (level1[1]),
      .third    (level1[2]),
      .carry_in (correction[4]),
      .sum      (level2[0]),
      .carry    (level2[1])
    );

    prp_csa_row #(.WIDTH(11)) u_level2_b (
      .first    (level1[3]),
      .second   (level1[4]),
      .third    (level1[5]),
      .carry_in (correction[5]),
      .sum      (level2[2]),
      .carry    (level2[3])
    );

    // LEVEL 3
    prp_csa_row #(.WIDTH(11)) u_level3 (
      .first    (level2[0]),
      .second   (level2[1]),
      .third    (level2[2]),
      .carry_in (correction[6]),
      .sum      (level3[0]),
      .carry    (level3[1])
    );

    assign level3[2] = level2[3];

    // LEVEL 4
    prp_csa_row #(.WIDTH(11)) u_level4 (
      .first    (level3[0]),
      .second   (level3[1]),
      .third    (level3[2]),
      .carry_in (correction[7]),
      .sum      (level4[0]),
      .carry    (level4[1])
    );

    // STAGE REGISTER
    always_ff @(posedge slice_clock) begin
      partial_rows[22*c +: 11] <= level4[0];
      partial_rows[22*c+11 +: 11] <= level4[1];
    end
  end

endmodule
