// Operand FIFO of the update array
module marg_update_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH_BITS = 2
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  output logic              ready,

  input  logic              pop,
  output logic [WIDTH-1:0]  head,
  output logic [DEPTH_BITS:0] count,
  output logic              empty
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]      slots [DEPTH];
  logic [DEPTH_BITS-1:0] write_pointer;
  logic [DEPTH_BITS-1:0] read_pointer;
  logic                  push_taken;

  assign ready = (count != (DEPTH_BITS + 1)'(DEPTH));
  assign empty = (count == '0);
  assign push_taken = push & ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_taken) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (DEPTH_BITS + 1)'(push_taken) - (DEPTH_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_taken) begin
      slots[write_pointer] <= push_data;
    end
  end

  assign head = slots[read_pointer];

endmodule
