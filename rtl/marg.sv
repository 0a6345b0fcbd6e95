// Alshain-MARG marginalization and prior-update unit.
// A job arrives as one packet on the load stream, is loaded into the
// macros, factored in the pivot unit, folded into the kept triangle by
// the update array one rank-1 pass per dropped state, and streamed out
// as the prior. The sequencer holds the APB registers, job control, the
// crossings, the done interrupt and memory BIST.
module marg #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq_done,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import marg_pkg::*;

  // Chains are stitched after synthesis; until then the outputs are low.
  assign scan_out = '0;

  logic core_rst;

  // load stream
  logic         in_hold;
  logic         job_accept;
  logic         job_open;
  logic         hdr_valid;
  logic         hdr_error;
  logic [3:0]   hdr_m;
  logic [15:0]  hdr_id;
  logic         frame_error;
  logic         pkt_end;
  logic         ld_valid;
  logic         ld_ready;
  logic [2:0]   ld_region;
  logic [10:0]  ld_index;
  logic [127:0] ld_data;
  logic         ld_to_pivot;
  logic         bank_ld_ready;
  logic         pivot_ld_ready;
  logic         bank_ld_busy;
  logic         pivot_ld_busy;

  // prior stream
  logic         ob_credit;
  logic         ob_issue;
  logic         ob_valid;
  logic [127:0] ob_data;
  logic         st_valid;
  logic [127:0] st_data;
  logic         st_taken;

  // job control
  logic         factor_start;
  logic [3:0]   job_m;
  logic         factor_done;
  logic [14:0]  step_valid;
  logic         pivot_error;
  logic [3:0]   pivot_index;
  logic         stream_start;
  logic         update_start;
  logic         update_done;
  logic         pass_start;
  logic         pass_end;
  logic         update_stall;
  logic         unload_start;
  logic         unload_done;

  // pass operands
  logic         vec_valid;
  logic         vec_ready;
  logic [127:0] vec_data;
  logic         vec_last;
  logic         scal_valid;
  logic         scal_ready;
  logic [127:0] scal_data;

  // update port of the banks
  logic         up_rd_valid;
  logic         up_rd_gr;
  logic [10:0]  up_rd_word;
  logic [127:0] rd_data;
  logic         up_wr_valid;
  logic [10:0]  up_wr_word;
  logic [127:0] up_wr_data;
  logic         up_gr_wr_valid;
  logic [5:0]   up_gr_wr_addr;
  logic [63:0]  up_gr_wr_data;

  // macro ports
  logic [4:0]   hb_ce;
  logic [4:0]   hb_we;
  logic [7:0]   hb_addr [5];
  logic [127:0] hb_wdata [5];
  logic [127:0] hb_rdata [5];
  logic [1:0]   db_ce;
  logic [1:0]   db_we;
  logic [7:0]   db_addr [2];
  logic [127:0] db_wdata [2];
  logic [127:0] db_rdata [2];
  logic         gr_re;
  logic [5:0]   gr_raddr;
  logic [63:0]  gr_rdata;
  logic         gr_we;
  logic [5:0]   gr_waddr;
  logic [63:0]  gr_wdata;

  // BIST collars
  logic         bist_en;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_cmp;
  logic         bist_expect;
  logic         bist_rf_re;
  logic [5:0]   bist_rf_raddr;
  logic         bist_rf_we;
  logic [5:0]   bist_rf_waddr;
  logic         bist_rf_data;
  logic         bist_rf_cmp;
  logic         bist_rf_expect;
  logic [7:0]   bist_fail;

  // sequencer: APB, job control, crossings, interrupt, BIST
  marg_sequencer #(
    .LANES(LANES),
    .STAGES(LANES == 4 ? 6 : 5)
  ) u_sequencer (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_done(irq_done),
    .in_hold(in_hold),
    .job_accept(job_accept),
    .job_open(job_open),
    .hdr_valid(hdr_valid),
    .hdr_error(hdr_error),
    .hdr_m(hdr_m),
    .hdr_id(hdr_id),
    .frame_error(frame_error),
    .pkt_end(pkt_end),
    .ld_busy(bank_ld_busy | pivot_ld_busy),
    .factor_start(factor_start),
    .job_m(job_m),
    .factor_done(factor_done),
    .step_valid(step_valid),
    .pivot_error(pivot_error),
    .pivot_index(pivot_index),
    .stream_start(stream_start),
    .update_start(update_start),
    .update_done(update_done),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .unload_start(unload_start),
    .unload_done(unload_done),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_taken(st_taken),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_rf_re(bist_rf_re),
    .bist_rf_raddr(bist_rf_raddr),
    .bist_rf_we(bist_rf_we),
    .bist_rf_waddr(bist_rf_waddr),
    .bist_rf_data(bist_rf_data),
    .bist_rf_cmp(bist_rf_cmp),
    .bist_rf_expect(bist_rf_expect),
    .bist_fail(bist_fail)
  );

  // input skid buffer and packet parser
  marg_stream_in u_stream_in (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .hold(in_hold),
    .job_accept(job_accept),
    .job_open(job_open),
    .hdr_valid(hdr_valid),
    .hdr_error(hdr_error),
    .hdr_m(hdr_m),
    .hdr_id(hdr_id),
    .frame_error(frame_error),
    .pkt_end(pkt_end),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_region(ld_region),
    .ld_index(ld_index),
    .ld_data(ld_data)
  );

  // dropped-block regions go to the pivot unit, the rest to the banks
  assign ld_to_pivot = (ld_region == REGION_DROP) | (ld_region == REGION_DGRAD) | (ld_region == REGION_CROW);
  assign ld_ready = ld_to_pivot ? pivot_ld_ready : bank_ld_ready;

  // output packer and skid buffer
  marg_stream_out u_stream_out (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ob_credit(ob_credit),
    .ob_issue(ob_issue),
    .ob_valid(ob_valid),
    .ob_data(ob_data),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_taken(st_taken)
  );

  // pivot unit: FACTOR on the dropped block, pass operands for UPDATE
  marg_pivot u_pivot (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .factor_start(factor_start),
    .job_m(job_m),
    .factor_done(factor_done),
    .step_valid(step_valid),
    .pivot_error(pivot_error),
    .pivot_index(pivot_index),
    .stream_start(stream_start),
    .ld_valid(ld_valid & ld_to_pivot),
    .ld_ready(pivot_ld_ready),
    .ld_region(ld_region),
    .ld_index(ld_index),
    .ld_data(ld_data),
    .ld_busy(pivot_ld_busy),
    .db_ce(db_ce),
    .db_we(db_we),
    .db_addr(db_addr),
    .db_wdata(db_wdata),
    .db_rdata(db_rdata),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_last(vec_last),
    .scal_valid(scal_valid),
    .scal_ready(scal_ready),
    .scal_data(scal_data)
  );

  // update array
  marg_update #(
    .LANES(LANES)
  ) u_update (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(update_start),
    .done(update_done),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .rd_stall(update_stall),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_last(vec_last),
    .scal_valid(scal_valid),
    .scal_ready(scal_ready),
    .scal_data(scal_data),
    .up_rd_valid(up_rd_valid),
    .up_rd_gr(up_rd_gr),
    .up_rd_word(up_rd_word),
    .rd_data(rd_data),
    .up_wr_valid(up_wr_valid),
    .up_wr_word(up_wr_word),
    .up_wr_data(up_wr_data),
    .up_gr_wr_valid(up_gr_wr_valid),
    .up_gr_wr_addr(up_gr_wr_addr),
    .up_gr_wr_data(up_gr_wr_data)
  );

  // bank interface for the kept triangle and gradient
  marg_bank_if u_bank_if (
    .clk(core_clk),
    .rst(core_rst),
    .ld_valid(ld_valid & ~ld_to_pivot),
    .ld_ready(bank_ld_ready),
    .ld_region(ld_region),
    .ld_index(ld_index),
    .ld_data(ld_data),
    .ld_busy(bank_ld_busy),
    .up_rd_valid(up_rd_valid),
    .up_rd_gr(up_rd_gr),
    .up_rd_word(up_rd_word),
    .rd_data(rd_data),
    .up_wr_valid(up_wr_valid),
    .up_wr_word(up_wr_word),
    .up_wr_data(up_wr_data),
    .up_gr_wr_valid(up_gr_wr_valid),
    .up_gr_wr_addr(up_gr_wr_addr),
    .up_gr_wr_data(up_gr_wr_data),
    .up_rd_stall(update_stall),
    .unload_start(unload_start),
    .unload_done(unload_done),
    .ob_credit(ob_credit),
    .ob_issue(ob_issue),
    .ob_valid(ob_valid),
    .ob_data(ob_data),
    .hb_ce(hb_ce),
    .hb_we(hb_we),
    .hb_addr(hb_addr),
    .hb_wdata(hb_wdata),
    .hb_rdata(hb_rdata),
    .gr_re(gr_re),
    .gr_raddr(gr_raddr),
    .gr_rdata(gr_rdata),
    .gr_we(gr_we),
    .gr_waddr(gr_waddr),
    .gr_wdata(gr_wdata)
  );

  // kept-triangle banks
  marg_sram_sp u_hb0 (
    .clk(core_clk), .test_mode(test_mode),
    .ce(hb_ce[0]), .we(hb_we[0]), .addr(hb_addr[0]), .wdata(hb_wdata[0]), .rdata(hb_rdata[0]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[0])
  );

  marg_sram_sp u_hb1 (
    .clk(core_clk), .test_mode(test_mode),
    .ce(hb_ce[1]), .we(hb_we[1]), .addr(hb_addr[1]), .wdata(hb_wdata[1]), .rdata(hb_rdata[1]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[1])
  );

  marg_sram_sp u_hb2 (
    .clk(core_clk), .test_mode(test_mode),
    .ce(hb_ce[2]), .we(hb_we[2]), .addr(hb_addr[2]), .wdata(hb_wdata[2]), .rdata(hb_rdata[2]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[2])
  );

  marg_sram_sp u_hb3 (
    .clk(core_clk), .test_mode(test_mode),
    .ce(hb_ce[3]), .we(hb_we[3]), .addr(hb_addr[3]), .wdata(hb_wdata[3]), .rdata(hb_rdata[3]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[3])
  );

  marg_sram_sp u_hb4 (
    .clk(core_clk), .test_mode(test_mode),
    .ce(hb_ce[4]), .we(hb_we[4]), .addr(hb_addr[4]), .wdata(hb_wdata[4]), .rdata(hb_rdata[4]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[4])
  );

  // dropped-block banks
  marg_sram_sp u_db0 (
    .clk(core_clk), .test_mode(test_mode),
    .ce(db_ce[0]), .we(db_we[0]), .addr(db_addr[0]), .wdata(db_wdata[0]), .rdata(db_rdata[0]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[5])
  );

  marg_sram_sp u_db1 (
    .clk(core_clk), .test_mode(test_mode),
    .ce(db_ce[1]), .we(db_we[1]), .addr(db_addr[1]), .wdata(db_wdata[1]), .rdata(db_rdata[1]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[6])
  );

  // kept-gradient register file
  marg_sram_rf u_gr (
    .clk(core_clk), .test_mode(test_mode),
    .re(gr_re), .raddr(gr_raddr), .rdata(gr_rdata),
    .we(gr_we), .waddr(gr_waddr), .wdata(gr_wdata),
    .bist_en(bist_en), .bist_re(bist_rf_re), .bist_raddr(bist_rf_raddr),
    .bist_we(bist_rf_we), .bist_waddr(bist_rf_waddr), .bist_data(bist_rf_data),
    .bist_cmp(bist_rf_cmp), .bist_expect(bist_rf_expect), .bist_fail(bist_fail[7])
  );

endmodule
