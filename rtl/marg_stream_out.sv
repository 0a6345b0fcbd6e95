// Prior-stream master. The bank interface issues a read for each data beat
// while ob_credit is high, and the beat lands two cycles later in a
// four-entry FIFO, which covers the reads in flight. The output registers
// take the FIFO head with its padding lanes cleared, or the status beat
// once every data beat has gone, and m_axis_tready opens them directly.
module marg_stream_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         ob_credit,
  input  logic         ob_issue,
  input  logic         ob_valid,
  input  logic [127:0] ob_data,

  input  logic         st_valid,
  input  logic [127:0] st_data,
  output logic         st_taken
);

  localparam int DEPTH = 4;

  logic         buffer_clk;
  logic         buffer_enable;

  // FIFO
  logic [127:0] fifo_data [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fill;
  logic [2:0]   in_flight;
  logic [3:0]   committed;
  logic         push;
  logic         pop;

  // output stage
  logic         out_free;
  logic         data_ready;
  logic         status_ready;
  logic         status_sent;
  logic         load_data;
  logic         load_status;
  logic         transfer;
  logic         restart;
  logic [127:0] head_data;

  // beat position
  logic         in_gradient;
  logic         tri_advance;
  logic [10:0]  tri_word;
  logic [3:0]   tri_pad;
  logic         tri_last;
  logic [3:0]   lane_clear;

  assign push = ob_valid;
  assign pop = load_data;

  // FIFO pointers and reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
      in_flight <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + 3'(push) - 3'(pop);
      in_flight <= in_flight + 3'(ob_issue) - 3'(ob_valid);
    end
  end

  // Credit for the next cycle. A returning beat only moves from in_flight
  // to fill, so the sum changes by the issue and the pop alone, which
  // arrive late and just pick one of four precomputed compares.
  assign committed = {1'b0, fill} + {1'b0, in_flight};

  always_ff @(posedge clk) begin
    if (rst) begin
      ob_credit <= 1'b0;
    end else begin
      case ({ob_issue, pop})
        2'b00: ob_credit <= (committed < 4'(DEPTH));
        2'b01: ob_credit <= (committed < 4'(DEPTH + 1));
        2'b10: ob_credit <= (committed < 4'(DEPTH - 1));
        default: ob_credit <= (committed < 4'(DEPTH));
      endcase
    end
  end

  // output stage control
  assign out_free = ~m_axis_tvalid | m_axis_tready;
  assign data_ready = (fill != 3'd0);
  assign status_ready = st_valid & ~status_sent & (in_flight == 3'd0);
  assign load_data = out_free & data_ready;
  assign load_status = out_free & ~data_ready & status_ready;
  assign transfer = m_axis_tvalid & m_axis_tready;
  assign restart = transfer & m_axis_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      st_taken <= 1'b0;
      status_sent <= 1'b0;
    end else begin
      if (out_free) begin
        m_axis_tvalid <= data_ready | status_ready;
        m_axis_tlast <= ~data_ready & status_ready;
      end
      st_taken <= restart;
      // st_valid is still high in the cycle of st_taken, so the status beat
      // is marked as sent until st_valid falls.
      status_sent <= st_valid & (status_sent | load_status);
    end
  end

  // Beat position within the prior. The gradient beats that follow the
  // triangle have no padding, so they need no count of their own.
  assign tri_advance = load_data & ~in_gradient;

  marg_tri_addr u_tri_addr (
    .clk(clk),
    .clear(rst | restart),
    .advance(tri_advance),
    .word(tri_word),
    .row(),
    .block(),
    .pad(tri_pad),
    .block_end(),
    .last(tri_last)
  );

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      in_gradient <= 1'b0;
    end else if (tri_advance & tri_last) begin
      in_gradient <= 1'b1;
    end
  end

  assign lane_clear = in_gradient ? 4'd0 : tri_pad;

  // Output buffer clock gate. m_axis_tready is kept out of the enable,
  // because the gate's latch closes earlier than the registers behind it.
  // The output registers hold through their own load enable instead.
  assign buffer_enable = push | data_ready | st_valid;

  marg_icg u_buffer_icg (
    .clk(clk),
    .enable(buffer_enable),
    .rst(rst),
    .test_enable(scan_en),
    .gclk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (push) begin
      fifo_data[write_pointer] <= ob_data;
    end
  end

  // padding lanes leave as +0.0
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_data[32*lane +: 32] = lane_clear[lane] ? 32'd0 : fifo_data[read_pointer][32*lane +: 32];
    end
  end

  // Only out_free selects between holding and loading, so that the late
  // m_axis_tready meets a single mux level in front of these registers.
  always_ff @(posedge buffer_clk) begin
    if (out_free) begin
      m_axis_tdata <= data_ready ? head_data : st_data;
    end
  end

  // The invariants hold only after a reset, so a random start state
  // (simulation without reset values) does not fire them.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(push && fill == 3'(DEPTH) && !pop)) else $error("stream_out: FIFO overrun");
      assert (!(ob_valid && in_flight == 3'd0)) else $error("stream_out: beat returned with no read in flight");
      assert (!(load_status && !in_gradient && tri_word != 11'd0)) else $error("stream_out: status beat inside the triangle beats");
    end
  end

endmodule
