// APB slave with the APB-domain registers and the done interrupt.
// The address is decoded in the setup phase. APB-domain registers and
// errors answer in the first access cycle, and core-domain registers are
// handed to the register bridge and answer when it responds. PREADY,
// PRDATA, PSLVERR and irq_done come straight from flops.
module marg_apb
  import marg_pkg::*;
#(
  parameter int LANES = 4,
  parameter int STAGES = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_seen,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Only bits 1:0 are writable in this domain and bit 0 in the core.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_done,

  input  logic [1:0]  event_set,

  output logic        xfer_request,
  output logic [4:0]  xfer_addr,
  output logic        xfer_write,
  output logic        xfer_wdata,
  input  logic        xfer_response,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error
);

  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(MAX_DROP), 4'(STAGES), 4'(LANES)};

  logic        started;
  logic        begin_transfer;
  logic        complete;
  logic        local_hit;
  logic        core_hit;
  logic [31:0] local_rdata;
  logic        waiting;
  logic        write_status;
  logic        write_enable;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  status_next;
  logic [1:0]  enable_next;

  // A transfer is decoded in its first cycle with psel, normally the setup
  // phase. One whose setup phase fell in the reset is decoded in its access
  // phase instead, so that it still completes.
  assign begin_transfer = apb_psel & ~started;
  assign complete = apb_psel & apb_penable & apb_pready;

  // Address decode on the full byte address, so an unaligned address
  // matches nothing and ends with an error.
  always_comb begin
    local_hit = 1'b1;
    local_rdata = 32'd0;
    case (apb_paddr)
      REG_ID: local_rdata = ID_VALUE;
      REG_CONFIG: local_rdata = CONFIG_VALUE;
      REG_IRQ_STATUS: local_rdata = {30'd0, irq_status};
      REG_IRQ_ENABLE: local_rdata = {30'd0, irq_enable};
      default: local_hit = 1'b0;
    endcase
  end

  always_comb begin
    case (apb_paddr)
      REG_STATUS,
      REG_JOB_STATUS,
      REG_JOB_STEPS,
      REG_BIST_CTRL,
      REG_BIST_STATUS,
      REG_PERF_LOAD,
      REG_PERF_FACTOR,
      REG_PERF_UPDATE,
      REG_PERF_UNLOAD,
      REG_PERF_PASS,
      REG_PERF_PASSES: core_hit = 1'b1;
      default: core_hit = 1'b0;
    endcase
  end

  // core-domain accesses
  assign xfer_request = begin_transfer & core_hit & ~core_rst_seen & ~rst;
  assign xfer_addr = apb_paddr[6:2];
  assign xfer_write = apb_pwrite;
  assign xfer_wdata = apb_pwdata[0];

  // transfer response
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      started <= 1'b0;
      waiting <= 1'b0;
      write_status <= 1'b0;
      write_enable <= 1'b0;
    end else if (begin_transfer) begin
      started <= 1'b1;
      write_status <= apb_pwrite & (apb_paddr == REG_IRQ_STATUS);
      write_enable <= apb_pwrite & (apb_paddr == REG_IRQ_ENABLE);
      if (core_hit & ~core_rst_seen) begin
        waiting <= 1'b1;
      end else begin
        apb_pready <= 1'b1;
        apb_pslverr <= ~local_hit;
        apb_prdata <= apb_pwrite ? 32'd0 : local_rdata;
      end
    end else if (waiting & xfer_response) begin
      waiting <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= xfer_error;
      apb_prdata <= xfer_rdata;
    end else if (complete) begin
      started <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      write_status <= 1'b0;
      write_enable <= 1'b0;
    end
  end

  // interrupt registers
  always_comb begin
    status_next = irq_status | event_set;
    enable_next = irq_enable;
    if (complete & write_status) begin
      status_next = (irq_status & ~apb_pwdata[1:0]) | event_set;
    end
    if (complete & write_enable) begin
      enable_next = apb_pwdata[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq_done <= 1'b0;
    end else begin
      irq_status <= status_next;
      irq_enable <= enable_next;
      irq_done <= |(status_next & enable_next);
    end
  end

endmodule
