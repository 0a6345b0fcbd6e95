// One clock gate ahead of a two-flop scan chain, for the shift path check
module shift_gate (clk, en, se, si, so);
  input clk;
  input en;
  input se;
  input si;
  output so;

  wire gclk;
  wire q1;
  wire q2;

  ICGx8DC_ASAP7_75t_L g (.CLK(clk), .ENA(en), .SE(se), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gclk), .D(1'b0), .SE(se), .SI(si), .QN(q1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(gclk), .D(q1), .SE(se), .SI(q1), .QN(q2));
  AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(q2), .B(se), .Y(so));
endmodule
