// Integrated clock gate
module marg_icg (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_enable,
  output logic gclk
);

  // The domain's reset opens the gate, so that every register behind it
  // sees the synchronous reset.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable | rst),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
