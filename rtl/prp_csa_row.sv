// Row of 3:2 carry-save compressors with a free carry slot at bit 0.
module prp_csa_row #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // SUM BITS
  for (genvar b = 0; b < WIDTH; b++) begin : g_sum
    assign sum[b] = first[b] ^ second[b] ^ third[b];
  end

  // CARRY BITS
  // The carry out of the top bit is dropped, because every row that reaches this compressor is bounded below 2**WIDTH.
  assign carry[0] = carry_in;
  for (genvar b = 1; b < WIDTH; b++) begin : g_carry
    assign carry[b] = (first[b-1] & second[b-1]) | (first[b-1] & third[b-1]) | (second[b-1] & third[b-1]);
  end

endmodule
