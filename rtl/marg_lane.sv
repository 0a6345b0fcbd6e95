// One update lane: operand registers in front of an FMA pipeline, all on
// the lane's own gated clock. The c operand comes straight from the read
// register of the bank interface, which is the third input rank.
module marg_lane #(
  parameter int STAGES = 6,
  parameter bit HOLD = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        a_load,
  input  logic [31:0] a_next,
  input  logic        b_load,
  input  logic [31:0] b_next,
  input  logic [31:0] c,

  output logic [31:0] result,
  output logic [31:0] held
);

  logic        gclk;
  logic [31:0] a;
  logic [31:0] b;

  marg_icg u_icg (
    .clk(clk),
    .enable(enable),
    .rst(rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // operand ranks
  always_ff @(posedge gclk) begin
    if (a_load) begin
      a <= a_next;
    end
    if (b_load) begin
      b <= b_next;
    end
  end

  marg_fma #(
    .STAGES(STAGES)
  ) u_fma (
    .clk(gclk),
    .a(a),
    .b(b),
    .c(c),
    .result(result)
  );

  // With two lanes the first half of a word is held a cycle, so that both
  // halves reach the write-back together.
  if (HOLD) begin : g_hold
    always_ff @(posedge gclk) begin
      held <= result;
    end
  end else begin : g_direct
    assign held = result;
  end

endmodule
