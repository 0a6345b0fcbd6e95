// Radix-4 Booth multiplier for two 24-bit significands, reduced to a sum and
// a carry row. Negative digits use the inverted multiple with a one added at
// the digit's own weight, and the sign extension is folded into constant bits.
// The two rows add up to the product modulo 2^76, which is the width of the
// addend window downstream.
module marg_fma_booth (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [75:0] sum,
  output logic [75:0] carry
);

  localparam int DIGITS = 13;

  logic [25:0] single_multiple;
  logic [25:0] double_multiple;
  logic [26:0] recoder_input;
  logic [DIGITS-1:0] negative;
  logic [25:0] partial [DIGITS];
  logic [75:0] row [DIGITS];

  assign single_multiple = {2'b00, multiplicand};
  assign double_multiple = {1'b0, multiplicand, 1'b0};
  assign recoder_input = {2'b00, multiplier, 1'b0};

  // Digit recoding and multiple select
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] triplet;
    logic       pick_single;
    logic       pick_double;

    assign triplet = recoder_input[2*i +: 3];
    assign pick_single = triplet[1] ^ triplet[0];
    assign pick_double = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[i] = triplet[2];
    assign partial[i] = (({26{pick_single}} & single_multiple) | ({26{pick_double}} & double_multiple)) ^ {26{negative[i]}};
  end

  // Row placement
  // The sign patterns (~s s s on the first row, 1 ~s on the others) leave an
  // excess of exactly 2^52, which the ones in bits 75:52 of the first row cancel.
  always_comb begin
    row[0] = '0;
    row[0][25:0] = partial[0];
    row[0][26] = negative[0];
    row[0][27] = negative[0];
    row[0][28] = ~negative[0];
    row[0][75:52] = '1;
    for (int i = 1; i < DIGITS; i++) begin
      row[i] = '0;
      row[i][2*i-2] = negative[i-1];
      row[i][2*i +: 26] = partial[i];
      row[i][2*i+26] = ~negative[i];
      row[i][2*i+27] = 1'b1;
    end
  end

  // Wallace tree, 13 rows to 2 in five levels
  logic [75:0] level1 [8];
  logic [75:0] level2 [6];
  logic [75:0] level3 [4];
  logic [75:0] level4 [2];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    marg_fma_csa u_csa (
      .x(row[3*i]),
      .y(row[3*i+1]),
      .z(row[3*i+2]),
      .sum(level1[2*i]),
      .carry(level1[2*i+1])
    );
  end

  marg_fma_csa u_level2_0 (.x(level1[0]), .y(level1[1]), .z(level1[2]), .sum(level2[0]), .carry(level2[1]));
  marg_fma_csa u_level2_1 (.x(level1[3]), .y(level1[4]), .z(level1[5]), .sum(level2[2]), .carry(level2[3]));
  marg_fma_csa u_level2_2 (.x(level1[6]), .y(level1[7]), .z(row[12]), .sum(level2[4]), .carry(level2[5]));

  marg_fma_csa u_level3_0 (.x(level2[0]), .y(level2[1]), .z(level2[2]), .sum(level3[0]), .carry(level3[1]));
  marg_fma_csa u_level3_1 (.x(level2[3]), .y(level2[4]), .z(level2[5]), .sum(level3[2]), .carry(level3[3]));

  marg_fma_csa u_level4 (.x(level3[0]), .y(level3[1]), .z(level3[2]), .sum(level4[0]), .carry(level4[1]));

  marg_fma_csa u_level5 (.x(level4[0]), .y(level4[1]), .z(level3[3]), .sum(sum), .carry(carry));

endmodule
