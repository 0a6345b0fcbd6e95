// Sequencer: APB registers, job control, clock-domain crossings, done
// interrupt and memory BIST.
// Each reset is synchronized in its own domain and passed to the other
// through a synchronizer, so that both sides can mask events and refuse
// accesses while the other is in reset. Register accesses and events cross
// through four-phase handshakes, and nothing else crosses.
module marg_sequencer #(
  parameter int LANES = 4,
  parameter int STAGES = 6
) (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  output logic         core_rst,

  // APB and interrupt
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq_done,

  // parser
  output logic         in_hold,
  output logic         job_accept,
  input  logic         job_open,
  input  logic         hdr_valid,
  input  logic         hdr_error,
  input  logic [3:0]   hdr_m,
  input  logic [15:0]  hdr_id,
  input  logic         frame_error,
  input  logic         pkt_end,
  input  logic         ld_busy,

  // pivot unit and update array
  output logic         factor_start,
  output logic [3:0]   job_m,
  input  logic         factor_done,
  input  logic [14:0]  step_valid,
  input  logic         pivot_error,
  input  logic [3:0]   pivot_index,
  output logic         stream_start,
  output logic         update_start,
  input  logic         update_done,
  input  logic         pass_start,
  input  logic         pass_end,

  // unload and status beat
  output logic         unload_start,
  input  logic         unload_done,
  output logic         st_valid,
  output logic [127:0] st_data,
  input  logic         st_taken,

  // BIST collars
  output logic         bist_en,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_data,
  output logic         bist_cmp,
  output logic         bist_expect,
  output logic         bist_rf_re,
  output logic [5:0]   bist_rf_raddr,
  output logic         bist_rf_we,
  output logic [5:0]   bist_rf_waddr,
  output logic         bist_rf_data,
  output logic         bist_rf_cmp,
  output logic         bist_rf_expect,
  input  logic [7:0]   bist_fail
);

  logic        apb_rst;
  logic        core_rst_seen;
  logic        apb_rst_seen;

  logic        xfer_request;
  logic [4:0]  xfer_addr;
  logic        xfer_write;
  logic        xfer_wdata;
  logic        xfer_response;
  logic [31:0] xfer_rdata;
  logic        xfer_error;

  logic        access;
  logic [4:0]  access_addr;
  logic        access_write;
  logic        access_wdata;
  logic [31:0] access_rdata;

  logic        job_done;
  logic        bist_finished;
  logic [1:0]  event_set;

  logic        bist_start;
  logic        bist_done;
  logic [7:0]  bist_result;

  // resets
  marg_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  marg_reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .rst(apb_rst)
  );

  marg_sync u_sync_core_rst (
    .clk(apb_clk),
    .d(core_rst),
    .q(core_rst_seen)
  );

  marg_sync u_sync_apb_rst (
    .clk(core_clk),
    .d(apb_rst),
    .q(apb_rst_seen)
  );

  // APB side
  marg_apb #(
    .LANES(LANES),
    .STAGES(STAGES)
  ) u_apb (
    .clk(apb_clk),
    .rst(apb_rst),
    .core_rst_seen(core_rst_seen),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_done(irq_done),
    .event_set(event_set),
    .xfer_request(xfer_request),
    .xfer_addr(xfer_addr),
    .xfer_write(xfer_write),
    .xfer_wdata(xfer_wdata),
    .xfer_response(xfer_response),
    .xfer_rdata(xfer_rdata),
    .xfer_error(xfer_error)
  );

  // crossings
  marg_reg_xfer u_reg_xfer (
    .apb_clk(apb_clk),
    .apb_rst(apb_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .request(xfer_request),
    .request_addr(xfer_addr),
    .request_write(xfer_write),
    .request_wdata(xfer_wdata),
    .response(xfer_response),
    .response_rdata(xfer_rdata),
    .response_error(xfer_error),
    .access(access),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  marg_event_xfer #(
    .WIDTH(2)
  ) u_event_xfer (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .apb_rst_seen(apb_rst_seen),
    .event_pulse({bist_finished, job_done}),
    .apb_clk(apb_clk),
    .apb_rst(apb_rst),
    .core_rst_seen(core_rst_seen),
    .event_set(event_set)
  );

  // core side
  marg_job_ctrl u_job_ctrl (
    .clk(core_clk),
    .rst(core_rst),
    .access(access),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .in_hold(in_hold),
    .job_accept(job_accept),
    .job_open(job_open),
    .hdr_valid(hdr_valid),
    .hdr_error(hdr_error),
    .hdr_m(hdr_m),
    .hdr_id(hdr_id),
    .frame_error(frame_error),
    .pkt_end(pkt_end),
    .ld_busy(ld_busy),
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
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_result),
    .job_done(job_done),
    .bist_finished(bist_finished)
  );

  marg_bist u_bist (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(bist_start),
    .done(bist_done),
    .fail(bist_result),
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

endmodule
