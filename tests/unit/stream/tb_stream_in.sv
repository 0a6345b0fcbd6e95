// Self-checking unit test of marg_stream_in
module tb_stream_in;

  import marg_pkg::*;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } beat_t;

  typedef struct {
    bit           header_valid;
    bit           header_error;
    bit           framing;
    bit           packet_end;
    bit           load;
    logic [2:0]   region;
    logic [10:0]  index;
    logic [127:0] data;
    logic [3:0]   m;
    logic [15:0]  id;
  } event_t;

  // packet kinds
  localparam int GOOD = 0;
  localparam int BAD_TAG = 1;
  localparam int BAD_M = 2;
  localparam int BAD_LOW = 3;
  localparam int BAD_HIGH = 4;
  localparam int BAD_SHORT = 5;
  localparam int GOOD_SHORT = 6;
  localparam int EARLY = 7;
  localparam int MISSING = 8;
  localparam int KINDS = 9;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         hold = 1'b0;
  logic         job_accept = 1'b0;
  logic         job_open;
  logic         hdr_valid;
  logic         hdr_error;
  logic [3:0]   hdr_m;
  logic [15:0]  hdr_id;
  logic         frame_error;
  logic         pkt_end;
  logic         ld_valid;
  logic         ld_ready = 1'b0;
  logic [2:0]   ld_region;
  logic [10:0]  ld_index;
  logic [127:0] ld_data;

  marg_stream_in u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .hold(hold),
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

  always #5 clk = ~clk;

  beat_t  send_queue [$];
  event_t expect_queue [$];

  int errors = 0;
  int cycle = 0;
  int packets_sent = 0;
  int loads_checked = 0;
  int pulses_checked = 0;
  int kind_count [KINDS];
  int hold_cycles = 0;
  int resets_done = 0;
  int resets_in_packet = 0;
  int holds_in_packet = 0;

  // stimulus knobs
  int gap_percent = 30;
  int ready_percent = 70;
  int accept_percent = 90;
  bit sequencer_wait = 1'b1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] header_word(input int m, input int id);
    logic [127:0] word;
    word = '0;
    word[3:0] = 4'(m);
    word[31:16] = 16'(id);
    word[63:32] = BEAT_TAG;
    return word;
  endfunction

  // region and index of payload beat b (1 is the first beat after the header)
  function automatic void classify(input int b, output int region, output int index);
    if (b <= 1200) begin
      region = 0;
      index = b - 1;
    end else if (b <= 1224) begin
      region = 1;
      index = b - 1201;
    end else if (b <= 1260) begin
      region = 2;
      index = b - 1225;
    end else if (b <= 1264) begin
      region = 3;
      index = b - 1261;
    end else begin
      region = 4;
      index = b - 1265;
    end
  endfunction

  function automatic event_t no_event();
    event_t e;
    e.header_valid = 1'b0;
    e.header_error = 1'b0;
    e.framing = 1'b0;
    e.packet_end = 1'b0;
    e.load = 1'b0;
    e.region = '0;
    e.index = '0;
    e.data = '0;
    e.m = '0;
    e.id = '0;
    return e;
  endfunction

  // One packet: its beats go to the driver, the outcome to the scoreboard.
  // extra is the tlast beat for EARLY, or the beats after the expected last
  // one for MISSING.
  task automatic add_packet(input int kind, input int m, input int extra);
    int last_beat;
    int total;
    int id;
    int region;
    int index;
    bit good_header;
    int bit_position;
    logic [127:0] header;
    beat_t beat;
    event_t e;

    id = $urandom_range(65535);
    last_beat = 1264 + 24 * m;
    header = header_word(m, id);
    total = last_beat;
    bit_position = 0;
    case (kind)
      BAD_TAG: bit_position = 32 + $urandom_range(31);
      BAD_LOW: bit_position = 4 + $urandom_range(11);
      BAD_HIGH: bit_position = 64 + $urandom_range(63);
      BAD_SHORT: bit_position = 127;
      default: ;
    endcase
    if (bit_position > 0) begin
      header[bit_position] = ~header[bit_position];
    end
    if (kind == BAD_M) begin
      header[3:0] = 4'd0;
    end
    if (kind == BAD_TAG || kind == BAD_LOW || kind == BAD_HIGH) begin
      total = $urandom_range(60);
    end
    if (kind == BAD_M) begin
      total = 1 + $urandom_range(1700);
    end
    if (kind == BAD_SHORT || kind == GOOD_SHORT) begin
      total = 0;
    end
    if (kind == EARLY) begin
      total = extra;
    end
    if (kind == MISSING) begin
      total = last_beat + extra;
    end

    beat.data = header;
    beat.last = (total == 0);
    send_queue.push_back(beat);

    e = no_event();
    e.m = header[3:0];
    e.id = header[31:16];
    good_header = (kind == GOOD || kind == GOOD_SHORT || kind == EARLY || kind == MISSING);
    e.header_valid = good_header;
    e.header_error = ~good_header;
    e.packet_end = (total == 0);
    e.framing = (kind == GOOD_SHORT);
    expect_queue.push_back(e);

    for (int b = 1; b <= total; b++) begin
      beat.data = random_word();
      beat.last = (b == total);
      send_queue.push_back(beat);
      if (good_header && b < last_beat && b < total) begin
        classify(b, region, index);
        e = no_event();
        e.load = 1'b1;
        e.region = 3'(region);
        e.index = 11'(index);
        e.data = beat.data;
        expect_queue.push_back(e);
      end
    end

    if (total > 0) begin
      e = no_event();
      if (kind == GOOD) begin
        classify(total, region, index);
        e.load = 1'b1;
        e.region = 3'(region);
        e.index = 11'(index);
        e.data = send_queue[send_queue.size() - 1].data;
        expect_queue.push_back(e);
        e = no_event();
        e.packet_end = 1'b1;
      end else if (kind == EARLY) begin
        e.framing = 1'b1;
        e.packet_end = 1'b1;
      end else if (kind == MISSING) begin
        e.framing = 1'b1;
        expect_queue.push_back(e);
        e = no_event();
        e.packet_end = 1'b1;
      end else begin
        e.packet_end = 1'b1;
      end
      expect_queue.push_back(e);
    end

    packets_sent++;
    kind_count[kind]++;
  endtask

  task automatic add_random_packet();
    int kind;
    int m;
    int roll;
    roll = $urandom_range(99);
    m = 1 + $urandom_range(14);
    if (roll < 40) begin
      add_packet(GOOD, m, 0);
    end else if (roll < 75) begin
      kind = 1 + $urandom_range(5);
      add_packet(kind, m, 0);
    end else if (roll < 90) begin
      add_packet(EARLY, m, 1 + $urandom_range(1263 + 24 * m - 1));
    end else begin
      add_packet(MISSING, m, 1 + $urandom_range(40));
    end
  endtask

  // cycle-level state of the checks
  bit     open_model = 1'b0;
  bit     busy = 1'b0;
  int     busy_release = 0;
  logic   previous_accept = 1'b0;
  logic   previous_open = 1'b0;
  logic   previous_early_open = 1'b0;
  logic   early_open = 1'b0;
  logic   previous_header = 1'b0;
  logic   previous_hold = 1'b0;
  logic   previous_rst = 1'b1;
  logic   previous_stall = 1'b0;
  logic [2:0]   previous_region;
  logic [10:0]  previous_index;
  logic [127:0] previous_data;
  bit     fired;
  bit     buffer_full;
  bit     previous_full = 1'b0;
  bit     previous_ready = 1'b0;
  bit     older_hold_or_rst = 1'b1;
  int     grad_phase = 0;
  int     first_load = -1;
  int     last_load = -1;

  // Sample at the falling edge, where every value of the cycle is settled,
  // and drive just after the rising edge.
  initial begin
    event_t seen;
    event_t want;
    forever begin
      @(negedge clk);
      cycle++;
      fired = s_axis_tvalid & s_axis_tready;
      if (hold) begin
        hold_cycles++;
      end

      // ready is low from the edge after hold or reset
      if ((previous_hold || previous_rst) && s_axis_tready) begin
        fail("s_axis_tready high after hold or reset");
      end

      // Ready rises within two cycles while the buffer has room. This peeks
      // at the two buffer entries.
      buffer_full = u_dut.skid_valid & u_dut.pin_valid;
      if (!rst && !hold && !previous_rst && !previous_hold && !older_hold_or_rst && !buffer_full && !previous_full && !s_axis_tready && !previous_ready) begin
        fail("s_axis_tready low for two cycles with room in the buffer");
      end
      older_hold_or_rst = previous_hold | previous_rst;
      previous_full = buffer_full;
      previous_ready = s_axis_tready;

      if (!rst) begin
        // a stalled ld beat stays put
        if (previous_stall && !previous_rst) begin
          if (!ld_valid || ld_region !== previous_region || ld_index !== previous_index || ld_data !== previous_data) begin
            fail("ld beat changed while stalled");
          end
        end

        seen = no_event();
        seen.header_valid = hdr_valid;
        seen.header_error = hdr_error;
        seen.framing = frame_error;
        seen.packet_end = pkt_end;
        seen.load = ld_valid & ld_ready;
        if (hdr_valid | hdr_error | frame_error | pkt_end | (ld_valid & ld_ready)) begin
          if (expect_queue.size() == 0) begin
            fail($sformatf("unexpected event hv=%0d he=%0d fe=%0d pe=%0d ld=%0d", hdr_valid, hdr_error, frame_error, pkt_end, ld_valid & ld_ready));
          end else begin
            want = expect_queue.pop_front();
            if (seen.header_valid != want.header_valid || seen.header_error != want.header_error || seen.framing != want.framing || seen.packet_end != want.packet_end || seen.load != want.load) begin
              fail($sformatf("event hv=%0d he=%0d fe=%0d pe=%0d ld=%0d, expected hv=%0d he=%0d fe=%0d pe=%0d ld=%0d", hdr_valid, hdr_error, frame_error, pkt_end, seen.load, want.header_valid, want.header_error, want.framing, want.packet_end, want.load));
            end else if (want.load) begin
              loads_checked++;
              if (first_load < 0) begin
                first_load = cycle;
              end
              last_load = cycle;
              if (ld_region !== want.region || ld_index !== want.index || ld_data !== want.data) begin
                fail($sformatf("ld beat region %0d index %0d, expected region %0d index %0d (data match %0d)", ld_region, ld_index, want.region, want.index, ld_data === want.data));
              end
            end else begin
              pulses_checked++;
            end
            if ((want.header_valid || want.header_error) && (hdr_m !== want.m || hdr_id !== want.id)) begin
              fail($sformatf("header fields m=%0d id=%04h, expected m=%0d id=%04h", hdr_m, hdr_id, want.m, want.id));
            end
          end
        end

        // A header is taken only in a cycle with job_accept, and never in
        // the cycle of the previous header's pulse, while a registered
        // job_accept cannot have fallen yet.
        if ((hdr_valid || hdr_error) && !previous_accept) begin
          fail("header taken without job_accept");
        end
        if ((hdr_valid || hdr_error) && previous_header) begin
          fail("header taken in the cycle of the previous header's pulse");
        end

        // job_open is high from the cycle a header is taken, one ahead of
        // its pulse, until pkt_end
        if ((hdr_valid || hdr_error) && !previous_open) begin
          fail("job_open low in the cycle a header was taken");
        end
        if (previous_early_open && !(hdr_valid || hdr_error)) begin
          fail("job_open high with no header taken");
        end
        if (hdr_valid || hdr_error) begin
          open_model = 1'b1;
        end
        if (pkt_end) begin
          open_model = 1'b0;
        end
        if (open_model && job_open !== 1'b1) begin
          fail("job_open low inside a packet");
        end
        early_open = !open_model && job_open;

        // sequencer model: busy from the header until some time after the end
        if (hdr_valid || hdr_error) begin
          busy = 1'b1;
          busy_release = -1;
        end
        if (pkt_end && sequencer_wait) begin
          busy_release = cycle + 2 + $urandom_range(30);
        end else if (pkt_end) begin
          busy_release = cycle;
        end
        if (busy && busy_release >= 0 && cycle >= busy_release) begin
          busy = 1'b0;
        end
      end else begin
        open_model = 1'b0;
        busy = 1'b0;
      end

      previous_open = job_open & ~rst;
      previous_early_open = early_open & ~rst;
      early_open = 1'b0;
      previous_accept = job_accept;
      previous_header = (hdr_valid | hdr_error) & ~rst;
      previous_hold = hold;
      previous_rst = rst;
      previous_stall = ld_valid & ~ld_ready & ~rst;
      previous_region = ld_region;
      previous_index = ld_index;
      previous_data = ld_data;

      @(posedge clk);
      #1;

      // source
      if (fired && !rst) begin
        void'(send_queue.pop_front());
      end
      if (rst) begin
        s_axis_tvalid = 1'b0;
      end else if (!(s_axis_tvalid && !fired)) begin
        s_axis_tvalid = (send_queue.size() > 0) && ($urandom_range(99) >= gap_percent);
      end
      if (s_axis_tvalid) begin
        s_axis_tdata = send_queue[0].data;
        s_axis_tlast = send_queue[0].last;
      end else begin
        s_axis_tdata = random_word();
        s_axis_tlast = 1'($urandom_range(1));
      end

      // Sink. The gradient region is taken every other cycle, as by the
      // register file.
      grad_phase = 1 - grad_phase;
      ld_ready = ($urandom_range(99) < ready_percent) && !(ld_region == REGION_GRAD && grad_phase == 0);

      job_accept = !busy && ($urandom_range(99) < accept_percent);
    end
  end

  // wait until the scoreboard is empty, with a time-out
  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while ((expect_queue.size() > 0 || send_queue.size() > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (expect_queue.size() > 0 || send_queue.size() > 0) begin
      fail($sformatf("time-out with %0d events and %0d beats left", expect_queue.size(), send_queue.size()));
    end
  endtask

  // Reset in the middle of traffic. The source drops its packet, as a
  // builder does under the same reset.
  task automatic reset_now(input int length);
    @(posedge clk);
    #2;
    rst = 1'b1;
    if (job_open) begin
      resets_in_packet++;
    end
    send_queue.delete();
    expect_queue.delete();
    repeat (length) @(posedge clk);
    #2;
    rst = 1'b0;
    resets_done++;
  endtask

  // Hold in the middle of traffic, as an accepted BIST request would.
  task automatic hold_now(input int length);
    @(posedge clk);
    #2;
    hold = 1'b1;
    if (job_open) begin
      holds_in_packet++;
    end
    repeat (length) @(posedge clk);
    #2;
    hold = 1'b0;
  endtask

  int seed;
  int start_cycle;
  int streaming_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_stream_in seed %0d", seed);

    repeat (4) @(posedge clk);
    #2;
    rst = 1'b0;

    // Full rate: no gaps, sink always ready but for the gradient beats.
    gap_percent = 0;
    ready_percent = 100;
    accept_percent = 100;
    sequencer_wait = 1'b0;
    start_cycle = cycle;
    add_packet(GOOD, 1, 0);
    wait_drained(4000);
    streaming_cycles = last_load - first_load + 1;
    $display("full-rate packet m=1: %0d cycles from start, %0d cycles for the 1,288 payload beats", cycle - start_cycle, streaming_cycles);
    if (streaming_cycles > 1288 + 24) begin
      fail("load stream below one beat a cycle outside the gradient beats");
    end

    // back to back, header waiting in the buffer
    add_packet(GOOD, 2, 0);
    add_packet(BAD_SHORT, 3, 0);
    add_packet(GOOD_SHORT, 4, 0);
    add_packet(GOOD, 1, 0);
    wait_drained(8000);

    // every case with random gaps, stalls and job_accept
    gap_percent = 30;
    ready_percent = 60;
    accept_percent = 80;
    sequencer_wait = 1'b1;
    add_packet(GOOD, 15, 0);
    add_packet(GOOD, 7, 0);
    add_packet(BAD_TAG, 5, 0);
    add_packet(BAD_M, 5, 0);
    add_packet(BAD_LOW, 5, 0);
    add_packet(BAD_HIGH, 5, 0);
    add_packet(BAD_SHORT, 5, 0);
    add_packet(GOOD_SHORT, 5, 0);
    add_packet(EARLY, 2, 1);
    add_packet(EARLY, 2, 1200);
    add_packet(EARLY, 2, 1263 + 48);
    add_packet(MISSING, 3, 1);
    add_packet(MISSING, 1, 7);
    add_packet(GOOD, 1, 0);
    wait_drained(200000);

    // random packets with hold and reset in mid-packet
    for (int round = 0; round < 24; round++) begin
      gap_percent = $urandom_range(60);
      ready_percent = 30 + $urandom_range(70);
      add_random_packet();
      add_random_packet();
      if (round % 3 == 1) begin
        repeat ($urandom_range(2500)) @(posedge clk);
        hold_now(1 + $urandom_range(40));
      end
      if (round % 4 == 2) begin
        repeat ($urandom_range(3000)) @(posedge clk);
        reset_now(2 + $urandom_range(6));
        add_packet(GOOD, 1 + $urandom_range(14), 0);
      end
      wait_drained(200000);
    end

    repeat (20) @(posedge clk);
    if (job_open || ld_valid) begin
      fail("parser not idle at the end");
    end

    $display("packets %0d, ld beats checked %0d, pulse events %0d, hold cycles %0d, holds in a packet %0d, resets %0d, in a packet %0d", packets_sent, loads_checked, pulses_checked, hold_cycles, holds_in_packet, resets_done, resets_in_packet);
    if (holds_in_packet == 0 || resets_in_packet == 0) begin
      fail("no hold or no reset landed inside a packet");
    end
    for (int k = 0; k < KINDS; k++) begin
      if (kind_count[k] == 0) begin
        fail($sformatf("packet kind %0d never sent", k));
      end
    end
    if (errors > 0) begin
      $fatal(1, "tb_stream_in FAILED with %0d errors", errors);
    end
    $display("tb_stream_in PASSED");
    $finish;
  end

endmodule
