// Leading-zero count of the 75-bit sum magnitude
module marg_fma_lzc (
  input  logic [74:0] value,
  output logic [6:0]  count,
  output logic        zero
);

  localparam int LEVELS = 7;
  localparam int LEAVES = 1 << LEVELS;

  logic [LEAVES-1:0] padded;
  logic              node_valid [LEVELS+1][LEAVES];
  logic [6:0]        node_count [LEVELS+1][LEAVES];

  assign padded = {value, {(LEAVES - 75){1'b0}}};

  // Node 0 of each level covers the most significant bits. A node's count
  // comes from its upper child when that child holds a one.
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int n = 0; n < LEAVES; n++) begin
        node_valid[level][n] = 1'b0;
        node_count[level][n] = '0;
      end
    end
    for (int n = 0; n < LEAVES; n++) begin
      node_valid[0][n] = padded[LEAVES-1-n];
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int n = 0; n < (LEAVES >> level); n++) begin
        node_valid[level][n] = node_valid[level-1][2*n] | node_valid[level-1][2*n+1];
        if (node_valid[level-1][2*n]) begin
          node_count[level][n] = node_count[level-1][2*n];
        end else begin
          node_count[level][n] = node_count[level-1][2*n+1] | 7'(1 << (level - 1));
        end
      end
    end
  end

  assign count = node_count[LEVELS][0];
  assign zero = ~node_valid[LEVELS][0];

endmodule
