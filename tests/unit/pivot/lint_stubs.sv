// Port-only stand-ins for the FMA and reciprocal seed, for linting the pivot unit alone
module marg_fma #(
  parameter int STAGES = 6
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  assign result = '0;

endmodule

module marg_recip_seed (
  input  logic [31:0] d,
  output logic [31:0] x0
);

  assign x0 = '0;

endmodule
