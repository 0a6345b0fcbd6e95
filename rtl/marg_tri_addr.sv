// Triangular address generator. Steps through the words of a lower
// triangle stored in column blocks of four: word (row, block) holds
// columns 4*block .. 4*block+3 of the row, for rows 4*block .. ROWS-1,
// in address order. pad marks the lanes above the diagonal.
module marg_tri_addr #(
  parameter int ROWS = 96
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        advance,
  output logic [10:0] word,
  output logic [6:0]  row,
  output logic [4:0]  block,
  output logic [3:0]  pad,
  output logic        block_end,
  output logic        last
);

  localparam int BLOCKS = (ROWS + 3) / 4;

  assign block_end = (row == 7'(ROWS - 1));
  assign last = block_end & (block == 5'(BLOCKS - 1));

  always_ff @(posedge clk) begin
    if (clear) begin
      word <= '0;
      row <= '0;
      block <= '0;
    end else if (advance) begin
      if (last) begin
        word <= '0;
        row <= '0;
        block <= '0;
      end else if (block_end) begin
        word <= word + 11'd1;
        row <= {block + 5'd1, 2'b00};
        block <= block + 5'd1;
      end else begin
        word <= word + 11'd1;
        row <= row + 7'd1;
      end
    end
  end

  // lane l is padding when its column 4*block + l lies above the row
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pad[lane] = ({block, 2'(lane)} > row);
    end
  end

endmodule
