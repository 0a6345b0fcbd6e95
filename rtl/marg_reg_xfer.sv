// APB to core register bridge.
// An APB access to a core register crosses as a four-phase request and
// acknowledge. The APB side holds address, write flag and write data while
// req is high, and the core side holds read data and an error bit while
// ack is high, each sampled only behind the other side's synchronized
// handshake. The core half keeps answering during a core reset, with the
// error bit, so an access never hangs and PSLVERR always matches PRDATA.
module marg_reg_xfer (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  // APB side
  input  logic        request,
  input  logic [4:0]  request_addr,
  input  logic        request_write,
  input  logic        request_wdata,
  output logic        response,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // core side
  output logic        access,
  output logic [4:0]  access_addr,
  output logic        access_write,
  output logic        access_wdata,
  input  logic [31:0] access_rdata
);

  logic        req;
  logic        pending;
  logic        ack_sync;
  logic [4:0]  xfer_hold_addr;
  logic        xfer_hold_write;
  // Only BIST_CTRL.START is writable in the core domain.
  logic        xfer_hold_wdata;

  logic        ack;
  logic        req_sync;
  logic        start;
  logic        answer;
  logic [31:0] xfer_hold_rdata;
  logic        xfer_hold_error;

  // APB half
  always_ff @(posedge apb_clk) begin
    if (request) begin
      xfer_hold_addr <= request_addr;
      xfer_hold_write <= request_write;
      xfer_hold_wdata <= request_wdata;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      pending <= 1'b0;
      req <= 1'b0;
    end else begin
      if (request) begin
        pending <= 1'b1;
      end else if (response) begin
        pending <= 1'b0;
      end

      // a new req waits for the last ack to fall
      if (pending & ~req & ~ack_sync) begin
        req <= 1'b1;
      end else if (req & ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // The invariants hold only after a reset, so a random start state
  // (simulation without reset values) does not fire them.
  bit reset_seen = 1'b0;
  always_ff @(posedge apb_clk) begin
    if (apb_rst) reset_seen <= 1'b1;
  end

  always_ff @(posedge apb_clk) begin
    if (~apb_rst && reset_seen) begin
      assert (~(request & pending)) else $error("register request while one is pending");
    end
  end

  assign response = req & ack_sync;
  assign response_rdata = xfer_hold_rdata;
  assign response_error = xfer_hold_error;

  marg_sync u_sync_ack (
    .clk(apb_clk),
    .d(ack),
    .q(ack_sync)
  );

  // core half
  marg_sync u_sync_req (
    .clk(core_clk),
    .d(req),
    .q(req_sync)
  );

  assign start = req_sync & ~ack & ~access & ~core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access <= 1'b0;
    end else begin
      access <= start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      access_addr <= xfer_hold_addr;
      access_write <= xfer_hold_write;
      access_wdata <= xfer_hold_wdata;
    end
  end

  // A request that meets a core reset is answered at once with the error
  // bit. ack and the held answer are deliberately left out of the reset,
  // because clearing them under a pending request would hand the APB side
  // a cleared answer without the error bit.
  assign answer = access | (core_rst & req_sync & ~ack);

  always_ff @(posedge core_clk) begin
    if (answer) begin
      ack <= 1'b1;
    end else if (~req_sync) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer) begin
      xfer_hold_error <= core_rst;
      xfer_hold_rdata <= (core_rst | access_write) ? 32'd0 : access_rdata;
    end
  end

endmodule
