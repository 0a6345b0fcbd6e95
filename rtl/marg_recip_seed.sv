// Reciprocal seed of a valid pivot, about 12.7 bits, for one Newton step.
// The fraction's top six bits pick a point of 2^14 * (64 - i) / (64 + i), and
// the next eight bits interpolate linearly toward the following point. The
// table is built from that formula at elaboration. A power of two gets its
// exact reciprocal.
module marg_recip_seed (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] d,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] x0
);

  function automatic int anchor(int index);
    return (32768 * (64 - index) + (64 + index)) / (2 * (64 + index));
  endfunction

  // The seed is A - floor(B * t / 256) = (256 * A + 255 - B * t) >> 8, and
  // -B * t is summed in carry-save form. The low eight bits of t are recoded
  // as radix-4 digits with inverted signs, and t[7] adds -256 * B written as
  // the inverted slope minus 511. The constant parts of all rows are folded
  // into the table entry of the first row.
  logic [22:0] base_table [64];
  logic [8:0]  slope_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_table
    localparam int BASE = 256 * anchor(i) + 255 - 511 * 256 - (1 << 10) - (1 << 12) - (1 << 14) - (1 << 16);
    localparam int SLOPE = anchor(i) - anchor(i + 1);

    assign base_table[i] = 23'(BASE);
    assign slope_table[i] = 9'(SLOPE);
  end

  logic [7:0]  exponent;
  logic [5:0]  index;
  logic [7:0]  step;
  logic [8:0]  slope;
  logic [8:0]  recoder_input;
  logic [3:0]  negative;
  logic [22:0] row [6];

  assign exponent = d[30:23];
  assign index = d[22:17];
  assign step = d[16:9];
  assign slope = slope_table[index];
  assign recoder_input = {step, 1'b0};
  assign row[0] = base_table[index];

  // Radix-4 digits of the step read as a signed byte
  for (genvar i = 0; i < 4; i++) begin : g_digit
    logic [2:0] triplet;
    logic       pick_single;
    logic       pick_double;
    logic [9:0] multiple;

    assign triplet = recoder_input[2*i +: 3];
    assign pick_single = triplet[1] ^ triplet[0];
    assign pick_double = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[i] = ~triplet[2] & (triplet[1] | triplet[0]);
    assign multiple = ({10{pick_single}} & {1'b0, slope}) | ({10{pick_double}} & {slope, 1'b0});

    if (i == 0) begin : g_first
      assign row[1] = 23'({~negative[0], multiple ^ {10{negative[0]}}});
    end else begin : g_next
      assign row[i+1] = (23'({~negative[i], multiple ^ {10{negative[i]}}}) << (2 * i)) | (23'(negative[i-1]) << (2 * i - 2));
    end
  end

  // Step bit 7, which carries the weight 256 that the digits above leave out
  logic [8:0] top_row;

  assign top_row = ~slope | {9{~step[7]}};
  assign row[5] = (23'(top_row) << 8) | (23'(negative[3]) << 6);

  // Carry-save sum, six rows to two
  logic [22:0] level1 [4];
  logic [22:0] level2 [2];
  logic [22:0] level3 [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] total;
  logic [22:0] total_plus_one;
  /* verilator lint_on UNUSEDSIGNAL */

  marg_fma_csa #(.WIDTH(23)) u_level1_0 (.x(row[0]), .y(row[1]), .z(row[2]), .sum(level1[0]), .carry(level1[1]));
  marg_fma_csa #(.WIDTH(23)) u_level1_1 (.x(row[3]), .y(row[4]), .z(row[5]), .sum(level1[2]), .carry(level1[3]));
  marg_fma_csa #(.WIDTH(23)) u_level2 (.x(level1[0]), .y(level1[1]), .z(level1[2]), .sum(level2[0]), .carry(level2[1]));
  marg_fma_csa #(.WIDTH(23)) u_level3 (.x(level2[0]), .y(level2[1]), .z(level1[3]), .sum(level3[0]), .carry(level3[1]));

  marg_fma_adder #(.WIDTH(23)) u_adder (
    .x(level3[0]),
    .y(level3[1]),
    .sum(total),
    .sum_plus_one(total_plus_one)
  );

  // Only index 0 with step 0 reaches 2^14, and its low bits are then zero.
  logic        saturate;
  logic [13:0] seed;

  assign saturate = d[22:9] == 14'd0;
  assign seed = total[21:8] | {14{saturate}};

  always_comb begin
    if (d[22:0] == 23'd0) begin
      x0 = {1'b0, 8'(8'd254 - exponent), 23'd0};
    end else begin
      x0 = {1'b0, 8'(8'd253 - exponent), seed, 9'd0};
    end
  end

endmodule
