// Self-checking top-level testbench of marg
module marg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;

  `include "marg_tb_body.svh"

  marg dut (.*);

endmodule
