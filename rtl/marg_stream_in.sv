// Load-stream slave and packet parser. Beats land in a pin register that
// loads at every edge where s_axis_tready was high, and move on to a skid
// register when the parser cannot take them at once, so the buffer holds
// two beats. The parser checks the header, counts the payload beats into
// regions and indices for the ld_* registers, and drains a bad packet up
// to its tlast beat.
module marg_stream_in
  import marg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         hold,
  input  logic         job_accept,
  output logic         job_open,
  output logic         hdr_valid,
  output logic         hdr_error,
  output logic [3:0]   hdr_m,
  output logic [15:0]  hdr_id,
  output logic         frame_error,
  output logic         pkt_end,

  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [2:0]   ld_region,
  output logic [10:0]  ld_index,
  output logic [127:0] ld_data
);

  typedef enum logic [1:0] {
    MODE_IDLE = 2'd0,
    MODE_LOAD = 2'd1,
    MODE_DRAIN = 2'd2,
    MODE_FINISH = 2'd3
  } mode_t;

  logic         buffer_clk;
  logic         buffer_enable;

  // pin register
  logic [127:0] pin_data;
  logic         pin_last;
  logic         pin_tvalid;
  logic         pin_fresh;
  logic         pin_held;
  logic         pin_valid;
  logic         pin_pop;
  logic         pin_held_next;

  // skid register
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_valid;
  logic         skid_pop;
  logic         skid_load;
  logic         skid_valid_next;

  // buffer head
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         pop;

  // parser
  mode_t        mode;
  mode_t        mode_next;
  region_t      region;
  logic [10:0]  index;
  logic [5:0]   crow_last_upper;
  logic         header_ok;
  logic         final_beat;
  logic         region_end;
  logic         out_free;
  logic         ld_load;
  logic         take_header;
  logic         take_load;
  logic         take_drain;
  logic         finish;
  logic         packet_open;

  assign pin_valid = (pin_fresh & pin_tvalid) | pin_held;

  // Head of the buffer. The skid register always holds the older beat.
  assign head_valid = skid_valid | pin_valid;
  assign head_data = skid_valid ? skid_data : pin_data;
  assign head_last = skid_valid ? skid_last : pin_last;

  assign skid_pop = pop & skid_valid;
  assign pin_pop = pop & ~skid_valid;

  // The pin beat moves to the skid register whenever it is not taken and
  // the skid register is free by the end of the cycle.
  assign skid_load = pin_valid & ~pin_pop & (~skid_valid | skid_pop);
  assign skid_valid_next = skid_load | (skid_valid & ~skid_pop);
  assign pin_held_next = pin_valid & ~pin_pop & ~skid_load;

  // Ready does not look at s_axis_tvalid, so that the pin goes straight
  // into a flop. It counts the pin register as full whenever ready is high
  // now, which may cost one cycle of ready while the parser is stalled.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
      pin_fresh <= 1'b0;
      pin_held <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      s_axis_tready <= ~hold & ~(skid_valid_next & (s_axis_tready | pin_held_next));
      pin_fresh <= s_axis_tready;
      pin_held <= pin_held_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    pin_tvalid <= s_axis_tvalid;
  end

  // buffer data clock gate
  assign buffer_enable = s_axis_tready | skid_load | ld_load;

  marg_icg u_buffer_icg (
    .clk(clk),
    .enable(buffer_enable),
    .rst(rst),
    .test_enable(scan_en),
    .gclk(buffer_clk)
  );

  // Every opening of the gate reloads the pin register. Whenever the gate
  // opens while it holds a beat, that beat is taken or moved in the same
  // cycle.
  always_ff @(posedge buffer_clk) begin
    pin_data <= s_axis_tdata;
    pin_last <= s_axis_tlast;
  end

  always_ff @(posedge buffer_clk) begin
    if (skid_load) begin
      skid_data <= pin_data;
      skid_last <= pin_last;
    end
  end

  // header checks
  assign header_ok = (head_data[63:32] == BEAT_TAG) & (head_data[3:0] != 4'd0) & (head_data[15:4] == 12'd0) & (head_data[127:64] == 64'd0);

  // beat classification
  assign final_beat = (region == REGION_CROW) & (index[8:0] == {crow_last_upper, 3'b111});

  always_comb begin
    case (region)
      REGION_TRI: region_end = (index == 11'(TRI_WORDS - 1));
      REGION_GRAD: region_end = (index == 11'(GRAD_BEATS - 1));
      REGION_DROP: region_end = (index == 11'(DROP_WORDS - 1));
      REGION_DGRAD: region_end = (index == 11'(DGRAD_BEATS - 1));
      default: region_end = 1'b0;
    endcase
  end

  // Parser moves. No header is taken in the cycle of the previous header's
  // pulse, because a header with tlast leaves the parser idle while a
  // registered job_accept is still high for that cycle.
  assign out_free = ~ld_valid | ld_ready;
  assign take_header = (mode == MODE_IDLE) & head_valid & job_accept & ~hdr_valid & ~hdr_error;
  assign take_load = (mode == MODE_LOAD) & head_valid & out_free;
  assign take_drain = (mode == MODE_DRAIN) & head_valid;
  assign pop = take_header | take_load | take_drain;
  assign ld_load = take_load & (head_last == final_beat);
  assign finish = (mode == MODE_FINISH) & ld_valid & ld_ready;

  always_comb begin
    mode_next = mode;
    if (take_header & ~head_last & header_ok) begin
      mode_next = MODE_LOAD;
    end
    if (take_header & ~head_last & ~header_ok) begin
      mode_next = MODE_DRAIN;
    end
    if (take_load) begin
      if (head_last & final_beat) begin
        mode_next = MODE_FINISH;
      end else if (head_last) begin
        mode_next = MODE_IDLE;
      end else if (final_beat) begin
        mode_next = MODE_DRAIN;
      end
    end
    if (take_drain & head_last) begin
      mode_next = MODE_IDLE;
    end
    if (finish) begin
      mode_next = MODE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      packet_open <= 1'b0;
      hdr_valid <= 1'b0;
      hdr_error <= 1'b0;
      frame_error <= 1'b0;
      pkt_end <= 1'b0;
    end else begin
      mode <= mode_next;
      packet_open <= (mode_next != MODE_IDLE);
      hdr_valid <= take_header & header_ok;
      hdr_error <= take_header & ~header_ok;
      frame_error <= (take_header & head_last & header_ok) | (take_load & (head_last ^ final_beat));
      pkt_end <= (take_header & head_last) | (take_load & head_last & ~final_beat) | (take_drain & head_last) | finish;
    end
  end

  // job_open rises in the cycle the header is taken, a cycle ahead of
  // hdr_valid and hdr_error, so that a BIST request arbitrated in that same
  // cycle already sees the job and is refused.
  assign job_open = packet_open | take_header;

  // header fields, held
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_m <= 4'd0;
      hdr_id <= 16'd0;
    end else if (take_header) begin
      hdr_m <= head_data[3:0];
      hdr_id <= head_data[31:16];
    end
  end

  // The last coupling beat is 24m - 1, whose three low bits are always 1,
  // so only its upper six bits (3m - 1) are held.
  always_ff @(posedge clk) begin
    if (take_header) begin
      region <= REGION_TRI;
      index <= 11'd0;
      crow_last_upper <= {1'b0, head_data[3:0], 1'b0} + {2'b00, head_data[3:0]} - 6'd1;
    end else if (ld_load & region_end) begin
      region <= region_t'(region + 3'd1);
      index <= 11'd0;
    end else if (ld_load) begin
      index <= index + 11'd1;
    end
  end

  // load stream registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
      ld_region <= REGION_TRI;
    end else if (ld_load) begin
      ld_valid <= 1'b1;
      ld_region <= region;
    end else if (ld_ready) begin
      ld_valid <= 1'b0;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (ld_load) begin
      ld_index <= index;
      ld_data <= head_data;
    end
  end

  // The invariants hold only after a reset, so a random start state
  // (simulation without reset values) does not fire them.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // the pin register is reloaded whenever ready is high
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(s_axis_tready && pin_held_next)) else $error("stream_in: pin register overwritten while it holds a beat");
    end
  end

endmodule
