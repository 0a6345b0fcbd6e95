// 256x128 single-port SRAM wrapper with clock gate and BIST collar.
// The macro clock runs only in cycles with a chip enable, because the
// macro abstract charges clock-pin energy on every edge. test_mode blocks
// chip enable and write. In BIST the collar drives the port and compares
// read data against the expected background.
module marg_sram_sp (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_expect,
  output logic         bist_fail
);

  localparam logic [127:0] BACKGROUND = {32{4'h5}};

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         mem_clk;

  // port select
  assign mem_ce = (bist_en ? bist_ce : ce) & ~test_mode;
  assign mem_we = (bist_en ? bist_we : we) & ~test_mode;
  assign mem_addr = bist_en ? bist_addr : addr;
  assign mem_wdata = bist_en ? (bist_data ? ~BACKGROUND : BACKGROUND) : wdata;

  marg_icg u_icg (
    .clk(clk),
    .enable(mem_ce),
    .rst(1'b0),
    .test_enable(1'b0),
    .gclk(mem_clk)
  );

  fakeram_256x128 u_mem (
    .clk(mem_clk),
    .ce_in(mem_ce),
    .we_in(mem_we),
    .addr_in(mem_addr),
    .wd_in(mem_wdata),
    .rd_out(rdata)
  );

  // BIST compare, one cycle after the read data returns
  logic [127:0] expected;

  assign expected = bist_expect ? ~BACKGROUND : BACKGROUND;

  always_ff @(posedge clk) begin
    bist_fail <= bist_cmp & (rdata != expected);
  end

endmodule
