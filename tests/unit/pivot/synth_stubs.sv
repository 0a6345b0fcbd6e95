// Blackboxes for the cells and units the pivot unit instantiates but does not own
(* blackbox *)
module marg_fma #(
  parameter int STAGES = 6
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);
endmodule

(* blackbox *)
module marg_recip_seed (
  input  logic [31:0] d,
  output logic [31:0] x0
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
