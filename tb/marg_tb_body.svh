// Testbench body of marg, included by each bench top after it sets LANES

  // Ports
  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq_done;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_JOB_STATUS = 12'h024;
  localparam logic [11:0] ADDR_JOB_STEPS = 12'h028;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h030;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h034;
  localparam logic [11:0] ADDR_PERF_LOAD = 12'h040;
  localparam logic [11:0] ADDR_PERF_FACTOR = 12'h044;
  localparam logic [11:0] ADDR_PERF_UPDATE = 12'h048;
  localparam logic [11:0] ADDR_PERF_UNLOAD = 12'h04C;
  localparam logic [11:0] ADDR_PERF_PASS = 12'h050;
  localparam logic [11:0] ADDR_PERF_PASSES = 12'h054;

  localparam logic [31:0] TAG = 32'h4D41_5247;
  localparam int PHASE_LOAD = 1;
  localparam int PHASE_UPDATE = 3;
  localparam int PHASE_BIST = 6;

  // Packet sizes
  localparam int TRIANGLE_WORDS = 1200;
  localparam int PRIOR_BEATS = 1225;
  localparam int PRIOR_VALUES = 4752;

  // A pass visits 1,200 words at LANES/4 words a cycle, plus fill
  localparam int PASS_FLOOR = TRIANGLE_WORDS * 4 / LANES;
  localparam int PASS_LIMIT = (LANES == 2) ? 2416 : 1216;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 80.0;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int BEAT_WAIT_LIMIT = 120000;

  // Run settings
  string       test_name = "";
  string       case_root = "tests/cases";
  int unsigned seed = 0;
  real         core_period_ns = 1.111;
  longint      core_high_ps = 555;
  longint      core_low_ps = 556;
  real         apb_offset_ns = 3.0;
  real         watchdog_ns = 200000.0;
  bit          clocks_go = 1'b0;
  string       test_step = "start";

  // Cycle counts
  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Random streams, one each for builder, solver and test
  int unsigned builder_rng = 32'h1234_5678;
  int unsigned solver_rng = 32'h2345_6789;
  int unsigned test_rng = 32'h3456_789A;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic void step(input string name);
    test_step = name;
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d)", reason, $realtime, core_cycle);
    $fatal(1, "bench check failed");
  endfunction

  // Clocks
  initial begin : core_clock
    wait (clocks_go);
    forever begin
      #(core_low_ps / 1000.0) core_clk = 1'b1;
      #(core_high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (clocks_go);
    #(apb_offset_ns);
    forever begin
      #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
    end
  end

  // Step off a rising core_clk edge by 100 ps, so that the bench and the
  // design see a reset or an input change on the same side of the edge.
  task automatic clear_core_edge();
    longint now_ps;
    longint phase_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    phase_ps = (now_ps + core_high_ps) % (core_low_ps + core_high_ps);
    if (phase_ps < 50 || phase_ps > core_low_ps + core_high_ps - 50)
      #0.1;
  endtask

  // Reset edge counts
  int core_fall_edges = 0;
  int core_rise_edges = 1000;
  int apb_fall_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_rise_edges <= 0;
      if (core_fall_edges < 1000)
        core_fall_edges <= core_fall_edges + 1;
    end else begin
      core_fall_edges <= 0;
      if (core_rise_edges < 1000)
        core_rise_edges <= core_rise_edges + 1;
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      if (apb_fall_edges < 1000)
        apb_fall_edges <= apb_fall_edges + 1;
    end else begin
      apb_fall_edges <= 0;
    end
  end

  // Vectors
  localparam int BEATS_MAX = 49152;
  localparam int PACKETS_MAX = 64;

  logic [131:0] in_mem [0:BEATS_MAX];
  logic [131:0] out_mem [0:BEATS_MAX];
  int           packets = 0;
  int           in_start [PACKETS_MAX];
  int           in_length [PACKETS_MAX];
  int           out_start [PACKETS_MAX];
  int           out_length [PACKETS_MAX];

  function automatic logic [131:0] vector_line(input bit is_input, input int index);
    return is_input ? in_mem[index] : out_mem[index];
  endfunction

  // Line 1 holds the beat count, then one beat a line with tlast on top
  task automatic read_vectors(input bit is_input, input string path, output int count);
    int beats;
    int length;
    logic [131:0] line;

    if (is_input) begin
      in_mem[0] = '1;
      $readmemh(path, in_mem);
    end else begin
      out_mem[0] = '1;
      $readmemh(path, out_mem);
    end
    line = vector_line(is_input, 0);
    if (line === '1 || line > 132'(BEATS_MAX) || line == 0)
      fail($sformatf("cannot read %s or its beat count", path));
    beats = int'(line);

    count = 0;
    length = 0;
    for (int beat = 1; beat <= beats; beat++) begin
      line = vector_line(is_input, beat);
      if (line[131:129] != 0)
        fail($sformatf("%s line %0d: tlast digit is not 0 or 1", path, beat + 1));
      if (length == 0 && count == PACKETS_MAX)
        fail($sformatf("%s holds more than %0d packets", path, PACKETS_MAX));
      length++;
      if (line[128]) begin
        if (is_input) begin
          in_start[count] = beat - length + 1;
          in_length[count] = length;
        end else begin
          out_start[count] = beat - length + 1;
          out_length[count] = length;
        end
        count++;
        length = 0;
      end
    end
    if (length != 0)
      fail($sformatf("%s ends without tlast", path));
    $display("%s: %0d beats in %0d packets", path, beats, count);
  endtask

  task automatic load_case(input string name);
    int in_count;
    int out_count;

    for (int packet = 0; packet < PACKETS_MAX; packet++) begin
      beats_accepted[packet] = 0;
      header_edge[packet] = 0;
      third_beat_edge[packet] = 0;
      last_beat_edge[packet] = 0;
      first_prior_edge[packet] = 0;
      triangle_end_edge[packet] = 0;
      status_edge[packet] = 0;
    end

    read_vectors(1'b1, {case_root, "/", name, "/in.hex"}, in_count);
    read_vectors(1'b0, {case_root, "/", name, "/out.hex"}, out_count);
    if (in_count != out_count)
      fail($sformatf("case %s: %0d load packets but %0d prior packets", name, in_count, out_count));
    packets = in_count;
    for (int packet = 0; packet < packets; packet++)
      if (out_length[packet] != 1 && out_length[packet] != PRIOR_BEATS)
        fail($sformatf("case %s: prior packet %0d has %0d beats", name, packet, out_length[packet]));
  endtask

  function automatic logic [127:0] header_of(input int packet);
    return in_mem[in_start[packet]][127:0];
  endfunction

  // Triangle layout: row and column block of each word, padding lanes
  int       word_row [TRIANGLE_WORDS];
  int       word_block [TRIANGLE_WORDS];
  bit [3:0] word_padding [TRIANGLE_WORDS];

  initial begin : triangle_layout
    int word;
    word = 0;
    for (int block = 0; block < 24; block++) begin
      for (int row = 4 * block; row < 96; row++) begin
        word_row[word] = row;
        word_block[word] = block;
        for (int lane = 0; lane < 4; lane++)
          word_padding[word][lane] = (4 * block + lane > row);
        word++;
      end
    end
  end

  function automatic string beat_name(input int beat, input int length);
    if (length == 1)
      return "status beat (alone)";
    if (beat < TRIANGLE_WORDS)
      return $sformatf("triangle word %0d (row %0d, block %0d)", beat, word_row[beat], word_block[beat]);
    if (beat < PRIOR_BEATS - 1)
      return $sformatf("gradient beat %0d", beat - TRIANGLE_WORDS);
    return "status beat";
  endfunction

  function automatic string pick(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic bit non_finite(input logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  // Solver: ready, monitor and prior stream rules, all at the falling edge
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;
  localparam int SINK_PATTERN = 3;

  int     sink_mode = SINK_ALWAYS;
  int     sink_percent = 100;
  int     sink_on = 1;
  int     sink_off = 1;
  int     sink_phase = 0;
  int     sink_status_stall = 0;
  int     sink_status_left = 0;
  bit     sink_status_seen = 1'b0;

  bit     monitor_on = 1'b0;
  bit     port_check_on = 1'b0;
  logic [128:0] got_beats [$];
  int     got_in_packet = 0;
  int     prior_packets_closed = 0;
  longint first_prior_edge [PACKETS_MAX];
  longint triangle_end_edge [PACKETS_MAX];
  longint status_edge [PACKETS_MAX];
  real    packet_first_valid_ns = -1.0;
  bit     packet_valid_seen = 1'b0;
  int     valid_cycles = 0;

  bit     held_pending = 1'b0;
  logic [127:0] held_data = '0;
  logic   held_last = 1'b0;

  longint in_ready_high_count = 0;

  always @(negedge core_clk) begin : solver
    bit ready;

    case (sink_mode)
      SINK_ALWAYS: ready = 1'b1;
      SINK_RANDOM: ready = chance(solver_rng, sink_percent);
      SINK_HOLD: ready = 1'b0;
      default: begin
        ready = sink_phase < sink_on;
        sink_phase = (sink_phase + 1) % (sink_on + sink_off);
      end
    endcase
    if (m_axis_tvalid && m_axis_tlast && sink_status_stall > 0 && !sink_status_seen) begin
      sink_status_seen = 1'b1;
      sink_status_left = sink_status_stall;
    end
    if (sink_status_left > 0) begin
      ready = 1'b0;
      sink_status_left--;
    end
    m_axis_tready = ready;

    // prior stream rules: tvalid held until the transfer, data stable meanwhile
    if (port_check_on && core_rst_n && core_rise_edges >= 3) begin
      if (held_pending && !m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat transferred");
      if (held_pending && (m_axis_tdata !== held_data || m_axis_tlast !== held_last))
        fail($sformatf("m_axis_tdata/tlast changed while stalled: %0d/%h, then %0d/%h",
                       held_last, held_data, m_axis_tlast, m_axis_tdata));
      held_pending = m_axis_tvalid && !ready;
    end else begin
      held_pending = 1'b0;
    end
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    // both streams idle from the third edge of a core reset to the third edge after it
    if (port_check_on && ((!core_rst_n && core_fall_edges >= 3) || (core_rst_n && core_rise_edges < 3))) begin
      if (m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high in core reset (edge %0d after %s)",
                       core_rst_n ? core_rise_edges : core_fall_edges, pick(core_rst_n, "release", "assertion")));
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high in core reset (edge %0d after %s)",
                       core_rst_n ? core_rise_edges : core_fall_edges, pick(core_rst_n, "release", "assertion")));
    end

    if (s_axis_tready)
      in_ready_high_count++;

    // monitor: a beat offered now transfers at the next rising edge
    if (monitor_on) begin
      if (m_axis_tvalid) begin
        valid_cycles++;
        if (!packet_valid_seen) begin
          packet_valid_seen = 1'b1;
          packet_first_valid_ns = $realtime - core_high_ps / 1000.0;
        end
      end
      if (m_axis_tvalid && ready) begin
        got_beats.push_back({m_axis_tlast, m_axis_tdata});
        if (got_in_packet == 0 && prior_packets_closed < PACKETS_MAX)
          first_prior_edge[prior_packets_closed] = core_cycle + 1;
        got_in_packet++;
        if (got_in_packet == TRIANGLE_WORDS && prior_packets_closed < PACKETS_MAX)
          triangle_end_edge[prior_packets_closed] = core_cycle + 1;
        if (m_axis_tlast) begin
          if (prior_packets_closed < PACKETS_MAX)
            status_edge[prior_packets_closed] = core_cycle + 1;
          prior_packets_closed++;
          got_in_packet = 0;
          packet_valid_seen = 1'b0;
          sink_status_seen = 1'b0;
        end
      end
    end
  end

  // Flush the solver after a core reset cut its packet
  task automatic solver_discard();
    got_beats.delete();
    got_in_packet = 0;
    packet_valid_seen = 1'b0;
    sink_status_seen = 1'b0;
    sink_status_left = 0;
  endtask

  task automatic wait_beat(output logic [128:0] beat);
    int waited;
    waited = 0;
    while (got_beats.size() == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > BEAT_WAIT_LIMIT)
        fail($sformatf("no prior beat for %0d cycles (%0d beats into a packet)", BEAT_WAIT_LIMIT, got_in_packet));
    end
    beat = got_beats.pop_front();
  endtask

  // Builder: one packet at a time, with optional tvalid gaps
  int     builder_gap_percent = 0;
  int     builder_gap_max = 1;
  int     builder_gap_after_header = 0;
  int     builder_gap_before_last = 0;
  bit     builder_abort = 1'b0;
  int     beats_accepted [PACKETS_MAX];
  longint header_edge [PACKETS_MAX];
  longint third_beat_edge [PACKETS_MAX];
  longint last_beat_edge [PACKETS_MAX];

  // May start at any instant away from a rising edge, for example just
  // after a reset release, and ends at a falling edge. An accepted beat
  // is held until the rising edge that takes it.
  task automatic send_beats(input int packet, input int first, input int count, output bit aborted);
    int gap;
    int index;
    aborted = 1'b0;
    clear_core_edge();
    for (int beat = first; beat < first + count; beat++) begin
      index = in_start[packet] + beat;
      gap = 0;
      if (beat == 1)
        gap = builder_gap_after_header;
      if (beat == in_length[packet] - 1 && beat > 0)
        gap = builder_gap_before_last;
      if (gap == 0 && builder_gap_percent > 0 && chance(builder_rng, builder_gap_percent))
        gap = 1 + next_random(builder_rng) % builder_gap_max;
      if (gap > 0) begin
        s_axis_tvalid = 1'b0;
        repeat (gap) @(negedge core_clk);
      end
      s_axis_tdata = in_mem[index][127:0];
      s_axis_tlast = in_mem[index][128];
      s_axis_tvalid = 1'b1;
      while (!s_axis_tready && !builder_abort)
        @(negedge core_clk);
      if (builder_abort) begin
        aborted = 1'b1;
        break;
      end
      if (beat == 0)
        header_edge[packet] = core_cycle + 1;
      if (beat == 2)
        third_beat_edge[packet] = core_cycle + 1;
      last_beat_edge[packet] = core_cycle + 1;
      beats_accepted[packet] = beat + 1;
      @(posedge core_clk);
      @(negedge core_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic send_packet(input int packet, output bit aborted);
    beats_accepted[packet] = 0;
    third_beat_edge[packet] = 0;
    send_beats(packet, 0, in_length[packet], aborted);
  endtask

  // APB master, driven and sampled at the falling edge
  bit apb_abort = 1'b0;
  int apb_last_cycles = 0;

  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit start_now = 1'b0);
    int waited;
    if (!start_now)
      @(negedge apb_clk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready && !apb_abort) begin
      @(negedge apb_clk);
      waited++;
      if (waited > APB_WAIT_LIMIT)
        fail($sformatf("APB %s of 0x%03h not answered in %0d cycles", pick(write, "write", "read"), address, APB_WAIT_LIMIT));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_last_cycles = waited + 2;
    if (!apb_abort)
      @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    apb_access(address, 1'b0, '0, rdata, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    apb_access(address, 1'b1, wdata, unused, error);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_read(address, value, error);
    if (error)
      fail($sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bit error;
    apb_write(address, value, error);
    if (error)
      fail($sformatf("write of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic reg_expect_error(input logic [11:0] address, input bit write, input string what);
    logic [31:0] value;
    bit error;
    apb_access(address, write, 32'hFFFF_FFFF, value, error);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h ended without PSLVERR", what, pick(write, "write", "read"), address));
    if (!write && value !== 32'h0)
      fail($sformatf("%s: erroring read of 0x%03h returned 0x%08h", what, address, value));
  endtask

  // Interrupt watch
  bit irq_must_be_low = 1'b0;

  always @(negedge apb_clk) begin : interrupt_watch
    if (irq_must_be_low && irq_done)
      fail("irq_done rose with no finished job");
    if (port_check_on && !apb_rst_n && apb_fall_edges >= 4 && irq_done)
      fail("irq_done high in APB reset");
  end

  // Resets
  task automatic both_resets_start();
    @(negedge apb_clk);
    clear_core_edge();
    builder_abort = 1'b1;
    apb_abort = 1'b1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
  endtask

  task automatic reset_core(input real length_ns);
    clear_core_edge();
    builder_abort = 1'b1;
    core_rst_n = 1'b0;
    #(length_ns);
    clear_core_edge();
    core_rst_n = 1'b1;
    builder_abort = 1'b0;
  endtask

  task automatic reset_apb(input real length_ns);
    @(negedge apb_clk);
    apb_abort = 1'b1;
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
    apb_abort = 1'b0;
  endtask

  task automatic wait_core_settled();
    while (core_rise_edges < 4)
      @(negedge core_clk);
  endtask

  // First reset of every run except the random start of the resets run
  task automatic power_on_reset();
    port_check_on = 1'b1;
    repeat (12) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    builder_abort = 1'b0;
    apb_abort = 1'b0;
    monitor_on = 1'b1;
    wait_core_settled();
    repeat (4) @(negedge apb_clk);
    @(negedge core_clk);
  endtask

  // Status beat and job registers
  function automatic bit header_bad(input logic [127:0] header);
    return header[3:0] == 0 || header[15:4] != 0 || header[63:32] != TAG || header[127:64] != 0;
  endfunction

  function automatic void check_status(input int packet, input logic [127:0] status, input int length);
    logic [127:0] header;
    string        where;
    header = header_of(packet);
    where = $sformatf("packet %0d status 0x%032h", packet, status);
    if (status[127:96] != TAG)
      fail($sformatf("%s: tag field", where));
    if (status[3:0] != header[3:0])
      fail($sformatf("%s: m is not the header's %0d", where, header[3:0]));
    if (status[31:16] != header[31:16])
      fail($sformatf("%s: job_id is not the header's 0x%04h", where, header[31:16]));
    if (status[7:4] != 0 || status[15:12] != 0 || status[47:36] != 0 || status[95:63] != 0)
      fail($sformatf("%s: reserved bits set", where));
    if (status[10] != header_bad(header))
      fail($sformatf("%s: header_error is %0d for header 0x%032h", where, status[10], header));
    if (length == 1) begin
      if (status[8] || !(status[10] || status[11]))
        fail($sformatf("%s: status-only packet without a packet error", where));
    end else begin
      if (!status[8] || status[10] || status[11])
        fail($sformatf("%s: full prior without prior_valid, or with a packet error", where));
      if ((status[62:48] >> header[3:0]) != 0)
        fail($sformatf("%s: steps at or above m", where));
      if (!status[9] && status[35:32] != 0)
        fail($sformatf("%s: pivot_index without pivot_error", where));
      if (status[9] && (status[35:32] >= header[3:0] || status[48 + int'(status[35:32])]))
        fail($sformatf("%s: first invalid pivot out of range or applied", where));
    end
  endfunction

  int last_nonfinite = 0;

  task automatic check_packet(input int packet, output logic [127:0] status);
    int           first;
    int           length;
    int           mismatches;
    logic [128:0] got;
    logic [128:0] expected;
    logic [31:0]  value;

    first = out_start[packet];
    length = out_length[packet];
    mismatches = 0;
    last_nonfinite = 0;
    for (int beat = 0; beat < length; beat++) begin
      wait_beat(got);
      expected = out_mem[first + beat][128:0];
      if (got !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          $display("MISMATCH packet %0d beat %0d, %s: expected tlast %0d data %h, seen tlast %0d data %h",
                   packet, beat, beat_name(beat, length), expected[128], expected[127:0], got[128], got[127:0]);
      end
      if (length == PRIOR_BEATS && beat < PRIOR_BEATS - 1) begin
        for (int lane = 0; lane < 4; lane++) begin
          value = got[32 * lane +: 32];
          if (beat < TRIANGLE_WORDS && word_padding[beat][lane]) begin
            if (value != 32'h0)
              fail($sformatf("packet %0d %s lane %0d is padding but reads 0x%08h", packet, beat_name(beat, length), lane, value));
          end else if (non_finite(value)) begin
            last_nonfinite++;
          end
        end
      end
      if (got[128] != (beat == length - 1))
        fail($sformatf("packet %0d beat %0d: tlast is %0d", packet, beat, got[128]));
      status = got[127:0];
    end
    if (mismatches > 0)
      fail($sformatf("packet %0d: %0d of %0d beats differ from the model", packet, mismatches, length));
    check_status(packet, status, length);
  endtask

  task automatic check_job_registers(input logic [127:0] status, input int jobs_finished);
    logic [31:0] value;
    reg_expect(ADDR_JOB_STATUS, status[31:0], "JOB_STATUS after a job");
    reg_expect(ADDR_JOB_STEPS, status[63:32], "JOB_STEPS after a job");
    reg_expect(ADDR_PERF_PASSES, $countones(status[62:48]), "PERF_PASSES after a job");
    check_update_registers(status);
    reg_read(ADDR_STATUS, value);
    if (jobs_finished >= 0 && value[31:16] != jobs_finished[15:0])
      fail($sformatf("STATUS.JOB_COUNT is %0d after %0d jobs", value[31:16], jobs_finished));
  endtask

  // Whole case, packets back to back or one at a time
  int packets_checked = 0;
  logic [127:0] last_status = '0;

  task automatic run_packets(input bit one_at_a_time, input bit check_registers, input int count_base);
    packets_checked = 0;
    prior_packets_closed = 0;
    fork
      begin : builder
        bit aborted;
        for (int packet = 0; packet < packets; packet++) begin
          if (one_at_a_time) begin
            while (packets_checked < packet)
              @(negedge core_clk);
          end
          send_packet(packet, aborted);
        end
      end
      begin : solver_check
        logic [127:0] status;
        for (int packet = 0; packet < packets; packet++) begin
          step($sformatf("prior packet %0d", packet));
          check_packet(packet, status);
          $display("packet %0d: %0d beats match, status 0x%032h, %0d non-finite values",
                   packet, out_length[packet], status, last_nonfinite);
          if (check_registers)
            check_job_registers(status, count_base + packet + 1);
          last_status = status;
          packets_checked++;
        end
      end
    join
  endtask

  // At most two beats of the next packet may be taken while a job is open
  task automatic check_early_beats();
    for (int packet = 1; packet < packets; packet++) begin
      if (in_length[packet] > 2 && third_beat_edge[packet] <= status_edge[packet - 1])
        fail($sformatf("beat 2 of packet %0d taken at edge %0d, before the status beat of packet %0d (edge %0d)",
                       packet, third_beat_edge[packet], packet - 1, status_edge[packet - 1]));
    end
  endtask

  task automatic check_no_stray_beats(input int cycles);
    repeat (cycles) @(negedge core_clk);
    if (got_beats.size() != 0)
      fail($sformatf("%0d prior beats with no packet expected, first 0x%033h", got_beats.size(), got_beats[0]));
  endtask

  task automatic read_perf(output logic [31:0] pass_cycles, output logic [31:0] passes, output logic [31:0] update_cycles);
    logic [31:0] value;
    reg_read(ADDR_PERF_PASS, pass_cycles);
    reg_read(ADDR_PERF_PASSES, passes);
    reg_read(ADDR_PERF_LOAD, value);
    $display("PERF_LOAD %0d", value);
    reg_read(ADDR_PERF_FACTOR, value);
    $display("PERF_FACTOR %0d", value);
    reg_read(ADDR_PERF_UPDATE, update_cycles);
    $display("PERF_UPDATE %0d", update_cycles);
    reg_read(ADDR_PERF_UNLOAD, value);
    $display("PERF_UNLOAD %0d", value);
    $display("PERF_PASS %0d", pass_cycles);
    $display("PERF_PASSES %0d", passes);
  endtask

  task automatic check_pass_cycles(input logic [31:0] pass_cycles);
    if (pass_cycles < PASS_FLOOR)
      fail($sformatf("PERF_PASS %0d is below the %0d cycles a pass needs", pass_cycles, PASS_FLOOR));
    if (pass_cycles > PASS_LIMIT)
      fail($sformatf("pass_cycles %0d above the limit of %0d", pass_cycles, PASS_LIMIT));
  endtask

  `include "marg_tb_tests.svh"

  // Run selection
  function automatic int unsigned name_hash(input string text);
    int unsigned hash;
    hash = 32'h811C_9DC5;
    for (int index = 0; index < text.len(); index++)
      hash = (hash ^ 32'(text.getc(index))) * 32'h0100_0193;
    return hash;
  endfunction

  initial begin : bench
    longint total_ps;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "keyframe";
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test_name);
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    total_ps = longint'(core_period_ns * 1000.0);
    core_high_ps = total_ps / 2;
    core_low_ps = total_ps - core_high_ps;
    apb_offset_ns = 2.0 + real'((seed * 32'h9E37_79B1) % 7919) / 7919.0 * 7.0;
    builder_rng = seed | 32'h1;
    solver_rng = (seed * 32'h9E37_79B9) | 32'h1;
    test_rng = (seed * 32'h85EB_CA6B) | 32'h1;
    $display("test %s, seed %0d, core_clk %0.3f ns, apb_clk 10 ns from %0.3f ns, lanes %0d",
             test_name, seed, core_period_ns, apb_offset_ns, LANES);

    case (test_name)
      "keyframe", "fullrange", "padding", "exact", "power_virus", "corners": watchdog_ns = 120000.0;
      "landmarks", "errors", "pivots", "backpressure": watchdog_ns = 250000.0;
      default: watchdog_ns = 200000.0;
    endcase
    if (test_name == "resets") begin
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end
    clocks_go = 1'b1;

    case (test_name)
      "keyframe": test_keyframe();
      "landmarks": test_landmarks();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "pivots": test_case_plain("pivots");
      "fullrange": test_case_plain("fullrange");
      "padding": test_case_plain("padding");
      "exact": test_case_plain("exact");
      "apb": test_apb();
      "resets": test_resets();
      "power_virus": test_power_virus();
      "corners": test_corners();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    check_no_stray_beats(100);
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    wait (clocks_go);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns, at step: %s", test_name, watchdog_ns, test_step));
  end
