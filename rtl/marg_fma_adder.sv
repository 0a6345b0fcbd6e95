// Sklansky prefix adder giving x + y and x + y + 1 from one carry tree
module marg_fma_adder #(
  parameter int WIDTH = 76
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] carry_plus_one;

  assign half_sum = x ^ y;

  // Bit i of level l covers bits i down to the start of its 2^l block.
  always_comb begin
    group_generate[0] = x & y;
    group_propagate[0] = half_sum;
    for (int level = 1; level <= LEVELS; level++) begin
      group_generate[level] = group_generate[level-1];
      group_propagate[level] = group_propagate[level-1];
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> (level - 1)) & 1) == 1) begin
          group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][((i >> (level - 1)) << (level - 1)) - 1]);
          group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][((i >> (level - 1)) << (level - 1)) - 1];
        end
      end
    end
  end

  assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_plus_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};
  assign sum = half_sum ^ carry;
  assign sum_plus_one = half_sum ^ carry_plus_one;

endmodule
