// The top-level testbench on a two-lane build of marg
module marg_tb_lanes2;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;

  `include "marg_tb_body.svh"

  marg #(.LANES(2)) dut (.*);

endmodule
