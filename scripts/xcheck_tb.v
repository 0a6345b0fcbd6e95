// Four-state reset check of marg: no control output unknown after reset
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CORE_HALF = 0.5555;
  localparam real APB_HALF = 5.0;
  localparam real RESET_NS = 80.0;
  localparam real WATCH_NS = 2000.0;

  reg core_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg apb_rst_n = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [31:0] apb_pwdata = 32'd0;

  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq_done;
  wire [16:0] scan_out;

  marg dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_done(irq_done),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  wire [22:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, irq_done, scan_out};
  integer samples = 0;
  integer unknown = 0;
  reg watching = 1'b0;

  // sample on every core_clk edge, the faster clock
  always @(posedge core_clk) begin
    if (watching) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("XCHECK unknown at %0.3f ns: s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b apb_pready=%b apb_pslverr=%b irq_done=%b scan_out=%b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, irq_done, scan_out);
      end
    end
  end

  task apb_read(input [11:0] address);
    begin
      @(posedge apb_clk);
      #1;
      apb_paddr = address;
      apb_pwrite = 1'b0;
      apb_psel = 1'b1;
      @(posedge apb_clk);
      #1;
      apb_penable = 1'b1;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1)
        @(posedge apb_clk);
      $display("XCHECK read 0x%03h: prdata=%h pslverr=%b at %0.1f ns", address, apb_prdata, apb_pslverr, $realtime);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Both resets are held for the shortest length allowed and released together.
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    watching = 1'b1;
    #(200.0);
    apb_read(12'h000);
    apb_read(12'h020);
    apb_read(12'h0fc);
    #(WATCH_NS - ($realtime - RESET_NS));
    $display("XCHECK samples %0d unknown %0d", samples, unknown);
    $finish;
  end

  initial begin
    #(RESET_NS + WATCH_NS + 1000.0);
    $display("XCHECK watchdog");
    $finish;
  end

endmodule
