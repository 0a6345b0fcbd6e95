// March C- memory BIST over the seven 256x128 macros and the GR register file.
// One operation a cycle is broadcast to the seven single-port collars at
// addresses 0 to 255, and the same operation goes to the register-file
// collar whenever the address is below 64, so both run the six march
// elements in order. The collars compare read data one cycle after the
// read and return registered mismatch flags, which are gathered here
// until the last compare has come back.
module marg_bist (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       start,
  output logic       done,
  output logic [7:0] fail,

  output logic       bist_en,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_cmp,
  output logic       bist_expect,
  output logic       bist_rf_re,
  output logic [5:0] bist_rf_raddr,
  output logic       bist_rf_we,
  output logic [5:0] bist_rf_waddr,
  output logic       bist_rf_data,
  output logic       bist_rf_cmp,
  output logic       bist_rf_expect,
  input  logic [7:0] bist_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       busy;
  logic       gclk;
  logic       issuing;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [1:0] drain;
  logic       finish;

  logic       single;
  logic       down;
  logic       write;
  logic       value;
  logic       word_end;
  logic       element_end;
  logic       next_down;

  // run control
  assign finish = busy & ~issuing & (drain == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start | (busy & ~finish);
      done <= finish;
    end
  end

  marg_icg u_icg (
    .clk(clk),
    .enable(start | busy),
    .rst(rst),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // March C- elements:
  //   0 up (w0), 1 up (r0, w1), 2 up (r1, w0),
  //   3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  assign single = (element == 3'd0) | (element == LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign write = (element == 3'd0) | second;
  assign value = ((element == 3'd1) | (element == 3'd3)) ? second : (((element == 3'd2) | (element == 3'd4)) ? ~second : 1'b0);
  assign word_end = single | second;
  assign element_end = word_end & (down ? (address == 8'd0) : (address == 8'd255));
  assign next_down = (element == 3'd2) | (element == 3'd3);

  // operation sequence
  always_ff @(posedge gclk) begin
    if (rst) begin
      issuing <= 1'b0;
      drain <= 2'd0;
    end else if (start) begin
      issuing <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain <= 2'd0;
    end else if (issuing) begin
      second <= ~word_end;
      if (element_end) begin
        issuing <= element != LAST_ELEMENT;
        element <= element + 3'd1;
        address <= next_down ? 8'd255 : 8'd0;
      end else if (word_end) begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end
    end else begin
      drain <= drain + 2'd1;
    end
  end

  // collar pins, all from flops
  always_ff @(posedge gclk) begin
    if (rst) begin
      bist_en <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_rf_re <= 1'b0;
      bist_rf_we <= 1'b0;
      bist_cmp <= 1'b0;
      bist_rf_cmp <= 1'b0;
    end else begin
      bist_en <= start | (busy & ~finish);
      bist_ce <= issuing;
      bist_we <= issuing & write;
      bist_rf_re <= issuing & ~write & (address[7:6] == 2'd0);
      bist_rf_we <= issuing & write & (address[7:6] == 2'd0);
      bist_cmp <= bist_ce & ~bist_we;
      bist_rf_cmp <= bist_rf_re;
    end
  end

  always_ff @(posedge gclk) begin
    bist_addr <= address;
    bist_data <= value;
    bist_expect <= bist_data;
  end

  assign bist_rf_raddr = bist_addr[5:0];
  assign bist_rf_waddr = bist_addr[5:0];
  assign bist_rf_data = bist_data;
  assign bist_rf_expect = bist_expect;

  // mismatch flags
  always_ff @(posedge gclk) begin
    if (start) begin
      fail <= 8'd0;
    end else begin
      fail <= fail | bist_fail;
    end
  end

endmodule
