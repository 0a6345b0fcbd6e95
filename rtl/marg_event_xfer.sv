// Core to APB bridge for the job-done and BIST-done events.
// Each event has its own four-phase handshake, and the APB side reports an
// event on the rising edge of its synchronized req. Events that arrive
// during a handshake merge into one, which is all a status bit can hold.
// While either side sees a reset, events are dropped and rising edges are
// ignored, so a reset alone never reports one.
module marg_event_xfer #(
  parameter int WIDTH = 2
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             apb_rst_seen,
  input  logic [WIDTH-1:0] event_pulse,

  input  logic             apb_clk,
  input  logic             apb_rst,
  input  logic             core_rst_seen,
  output logic [WIDTH-1:0] event_set
);

  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] req;
  logic [WIDTH-1:0] ack_sync;
  logic [WIDTH-1:0] req_sync;
  logic [WIDTH-1:0] ack;

  // core side
  always_ff @(posedge core_clk) begin
    if (core_rst | apb_rst_seen) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~(~req & ~ack_sync)) | event_pulse;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req <= '0;
    end else begin
      req <= (req & ~ack_sync) | (pending & ~req & ~ack_sync & {WIDTH{~apb_rst_seen}});
    end
  end

  marg_sync #(
    .WIDTH(WIDTH)
  ) u_sync_ack (
    .clk(core_clk),
    .d(ack),
    .q(ack_sync)
  );

  // APB side
  marg_sync #(
    .WIDTH(WIDTH)
  ) u_sync_req (
    .clk(apb_clk),
    .d(req),
    .q(req_sync)
  );

  // ack follows the synchronized req in reset too, so that the edge
  // detector never sees a rise that happened while reset was applied.
  always_ff @(posedge apb_clk) begin
    ack <= req_sync;
  end

  assign event_set = (apb_rst | core_rst_seen) ? '0 : (req_sync & ~ack);

endmodule
