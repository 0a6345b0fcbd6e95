// 64x64 register-file wrapper (one read and one write port) with clock
// gates and BIST collar. Each port clock runs only when that port is
// enabled; test_mode blocks both enables.
module marg_sram_rf (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,

  input  logic        bist_en,
  input  logic        bist_re,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_we,
  input  logic [5:0]  bist_waddr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic        bist_fail
);

  localparam logic [63:0] BACKGROUND = {16{4'h5}};

  logic        mem_re;
  logic        mem_we;
  logic [5:0]  mem_raddr;
  logic [5:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic        mem_rclk;
  logic        mem_wclk;

  // port select
  assign mem_re = (bist_en ? bist_re : re) & ~test_mode;
  assign mem_we = (bist_en ? bist_we : we) & ~test_mode;
  assign mem_raddr = bist_en ? bist_raddr : raddr;
  assign mem_waddr = bist_en ? bist_waddr : waddr;
  assign mem_wdata = bist_en ? (bist_data ? ~BACKGROUND : BACKGROUND) : wdata;

  marg_icg u_icg_read (
    .clk(clk),
    .enable(mem_re),
    .rst(1'b0),
    .test_enable(1'b0),
    .gclk(mem_rclk)
  );

  marg_icg u_icg_write (
    .clk(clk),
    .enable(mem_we),
    .rst(1'b0),
    .test_enable(1'b0),
    .gclk(mem_wclk)
  );

  fakeregfile_64x64 u_mem (
    .rclk(mem_rclk),
    .ren_in(mem_re),
    .raddr_in(mem_raddr),
    .rdata_out(rdata),
    .wclk(mem_wclk),
    .wen_in(mem_we),
    .waddr_in(mem_waddr),
    .wdata_in(mem_wdata),
    .wmask_in({64{1'b1}})
  );

  // BIST compare, one cycle after the read data returns
  logic [63:0] expected;

  assign expected = bist_expect ? ~BACKGROUND : BACKGROUND;

  always_ff @(posedge clk) begin
    bist_fail <= bist_cmp & (rdata != expected);
  end

endmodule
