// Reset synchronizer, active-low asynchronous input to active-high synchronous reset
module marg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  marg_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
