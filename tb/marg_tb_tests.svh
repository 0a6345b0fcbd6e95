// Runs of the marg testbench, one task per +test value

  task automatic check_config();
    logic [31:0] value;
    reg_read(ADDR_CONFIG, value);
    if (int'(value[3:0]) != LANES || value[7:4] == 0 || value[11:8] != 15 || value[31:12] != 0)
      fail($sformatf("CONFIG reads 0x%08h, expected %0d lanes, nonzero FMA stages and largest m 15", value, LANES));
    $display("CONFIG 0x%08h: %0d lanes, %0d FMA stages, largest m %0d", value, value[3:0], value[7:4], value[11:8]);
  endtask

  // With the builder never stalling and the solver always ready, the load
  // stream takes a beat a cycle apart from the 24 gradient beats, and the
  // prior triangle leaves at a beat a cycle. The four phase counters then
  // cover the job as seen at the ports, less the hand-overs between phases.
  // The prior gradient beats are allowed two cycles each, because each
  // needs two reads of the 64-bit gradient macro, as on the load side.
  task automatic check_job_timing(input int packet);
    logic [31:0] load;
    logic [31:0] factor;
    logic [31:0] update;
    logic [31:0] unload;
    longint      load_span;
    longint      triangle_span;
    longint      unload_span;
    longint      job_span;
    longint      phase_sum;

    load_span = last_beat_edge[packet] - header_edge[packet] + 1;
    triangle_span = triangle_end_edge[packet] - first_prior_edge[packet] + 1;
    unload_span = status_edge[packet] - first_prior_edge[packet] + 1;
    job_span = status_edge[packet] - header_edge[packet] + 1;
    reg_read(ADDR_PERF_LOAD, load);
    reg_read(ADDR_PERF_FACTOR, factor);
    reg_read(ADDR_PERF_UPDATE, update);
    reg_read(ADDR_PERF_UNLOAD, unload);
    phase_sum = longint'(load) + longint'(factor) + longint'(update) + longint'(unload);
    $display("packet %0d: load %0d cycles for %0d beats, prior triangle %0d cycles, prior %0d cycles, job %0d cycles, PERF phases %0d",
             packet, load_span, in_length[packet], triangle_span, unload_span, job_span, phase_sum);
    if (load_span > in_length[packet] + 24 + 2)
      fail($sformatf("load of packet %0d took %0d cycles for %0d beats", packet, load_span, in_length[packet]));
    if (triangle_span != TRIANGLE_WORDS || unload_span > PRIOR_BEATS + 24)
      fail($sformatf("prior packet %0d took %0d cycles for its triangle and %0d in all with tready high",
                     packet, triangle_span, unload_span));
    if (load + 4 < load_span || unload + 4 < unload_span || phase_sum > job_span || phase_sum + 256 < job_span)
      fail($sformatf("PERF_LOAD %0d, PERF_UNLOAD %0d and the phase sum %0d disagree with the job seen at the ports",
                     load, unload, phase_sum));
  endtask

  task automatic wait_apb_cycles(input int cycles);
    repeat (cycles) @(negedge apb_clk);
  endtask

  // IRQ_STATUS follows its event after a crossing of a few apb_clk cycles
  task automatic expect_irq_status(input logic [31:0] expected, input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 16; attempt++) begin
      reg_read(ADDR_IRQ_STATUS, value);
      if (value === expected)
        return;
    end
    fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic expect_irq(input bit level, input string what);
    // irq_done follows a register change from the next apb_clk cycle
    wait_apb_cycles(1);
    if (irq_done !== level)
      fail($sformatf("%s: irq_done is %0d, expected %0d", what, irq_done, level));
  endtask

  task automatic wait_job_open(input string what);
    logic [31:0] value;
    real         started_ns;
    started_ns = $realtime;
    value = 0;
    while (!value[0]) begin
      reg_read(ADDR_STATUS, value);
      if ($realtime - started_ns > 10000.0)
        fail($sformatf("%s: no job open 10 us after its header was taken, STATUS 0x%08h", what, value));
    end
  endtask

  // One job: send, check the prior and the job registers
  task automatic run_job(input int packet, input int jobs_finished, output logic [127:0] status);
    fork
      begin
        bit aborted;
        @(negedge core_clk);
        send_packet(packet, aborted);
        if (aborted)
          fail($sformatf("packet %0d cut short", packet));
      end
      check_packet(packet, status);
    join
    check_job_registers(status, jobs_finished);
    $display("job from packet %0d correct, status 0x%032h", packet, status);
  endtask

  // Poll STATUS until BIST_BUSY falls. While a read still sees BIST_BUSY,
  // the run was going on when that read began, so the stream counters
  // taken at its start bound what happened during the run.
  task automatic wait_bist_end(output longint ready_count, output int accepted, input int packet);
    logic [31:0] value;
    longint      count_now;
    int          accepted_now;
    real         start_ns;
    start_ns = $realtime;
    ready_count = in_ready_high_count;
    accepted = (packet >= 0) ? beats_accepted[packet] : 0;
    forever begin
      count_now = in_ready_high_count;
      accepted_now = (packet >= 0) ? beats_accepted[packet] : 0;
      reg_read(ADDR_STATUS, value);
      if (!value[1])
        break;
      if (int'(value[6:4]) != PHASE_BIST)
        fail($sformatf("STATUS 0x%08h: BIST_BUSY with PHASE %0d", value, value[6:4]));
      ready_count = count_now;
      accepted = accepted_now;
      if ($realtime - start_ns > 20000.0)
        fail("BIST still busy after 20 us");
    end
  endtask

  task automatic run_bist_checked(input string what);
    logic [31:0] value;
    longint      ready_before;
    longint      ready_during;
    int          accepted;
    reg_write(ADDR_BIST_CTRL, 32'h1);
    ready_before = in_ready_high_count;
    reg_read(ADDR_STATUS, value);
    if (!value[1] || int'(value[6:4]) != PHASE_BIST || value[0])
      fail($sformatf("%s: STATUS reads 0x%08h just after BIST_CTRL.START", what, value));
    wait_bist_end(ready_during, accepted, -1);
    if (ready_during != ready_before)
      fail($sformatf("%s: s_axis_tready high in %0d cycles of the BIST run", what, ready_during - ready_before));
    reg_expect(ADDR_BIST_STATUS, 32'h3, {what, ": BIST_STATUS after the run"});
    reg_expect(ADDR_BIST_CTRL, 32'h0, {what, ": BIST_CTRL reads zero"});
  endtask

  // keyframe, m = 15, solver always ready
  task automatic test_keyframe();
    logic [31:0] pass_cycles;
    logic [31:0] passes;
    logic [31:0] update_cycles;
    load_case("keyframe");
    power_on_reset();
    run_packets(1'b1, 1'b1, 0);
    expect_irq_status(32'h1, "IRQ_STATUS after the job");
    read_perf(pass_cycles, passes, update_cycles);
    if (passes != $countones(last_status[62:48]) || passes != 15)
      fail($sformatf("PERF_PASSES %0d, expected 15", passes));
    check_job_timing(0);
    if (LANES == 4)
      check_keyframe_factor();
    $display("FIGURE pass_cycles %0d", pass_cycles);
    check_pass_cycles(pass_cycles);
    check_config();
  endtask

  // Any case, one job at a time, solver always ready
  task automatic test_case_plain(input string name);
    load_case(name);
    power_on_reset();
    run_packets(1'b1, 1'b1, 0);
  endtask

  // Bad packets one at a time, then all packets back to back, so that
  // short packets also wait in the input buffer behind an open job
  task automatic test_errors();
    load_case("errors");
    power_on_reset();
    run_packets(1'b1, 1'b1, 0);
    run_packets(1'b0, 1'b0, 0);
    check_early_beats();
    check_job_registers(last_status, 2 * packets);
    check_done_pair(6, 2 * packets);
  endtask

  // Small jobs back to back with random gaps and random ready
  task automatic test_landmarks();
    load_case("landmarks");
    power_on_reset();
    builder_gap_percent = 20;
    builder_gap_max = 8;
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    run_packets(1'b0, 1'b1, 0);
    check_early_beats();
  endtask

  // Long stalls at the phase edges on both streams
  task automatic test_backpressure();
    load_case("small");
    power_on_reset();
    builder_gap_percent = 10;
    builder_gap_max = 20;
    builder_gap_after_header = 200;
    builder_gap_before_last = 500;
    sink_status_stall = 300;
    fork
      run_packets(1'b0, 1'b1, 0);
      begin : solver_program
        for (int packet = 0; packet < packets; packet++) begin
          sink_mode = SINK_HOLD;
          while (!m_axis_tvalid)
            @(negedge core_clk);
          repeat (400) @(negedge core_clk);
          sink_mode = SINK_PATTERN;
          sink_on = 1;
          sink_off = 1;
          while (got_in_packet < 200)
            @(negedge core_clk);
          sink_off = 7;
          while (got_in_packet < 400)
            @(negedge core_clk);
          sink_mode = SINK_RANDOM;
          sink_percent = 50;
          while (got_in_packet < 600)
            @(negedge core_clk);
          sink_mode = SINK_HOLD;
          repeat (1500) @(negedge core_clk);
          sink_percent = 25;
          sink_mode = SINK_RANDOM;
          while (prior_packets_closed <= packet)
            @(negedge core_clk);
        end
        sink_mode = SINK_ALWAYS;
      end
    join
    check_early_beats();
  endtask

  // Power virus: throughput, non-finite fraction and the update window
  localparam int POLLS_MAX = 4096;
  real poll_start_ns [POLLS_MAX];
  real poll_end_ns [POLLS_MAX];
  int  poll_phase [POLLS_MAX];
  int  polls = 0;

  // PHASE runs load, factor, update, unload and back to idle, each seen
  task automatic check_phase_order();
    int seen [8];
    int last;
    for (int phase = 0; phase < 8; phase++)
      seen[phase] = 0;
    last = 0;
    for (int poll = 0; poll < polls; poll++) begin
      if (poll_phase[poll] > 4 || (poll_phase[poll] < last && poll_phase[poll] != 0))
        fail($sformatf("STATUS read at %0.1f ns shows PHASE %0d after PHASE %0d", poll_start_ns[poll], poll_phase[poll], last));
      if (poll_phase[poll] == 0 && last != 0 && last != 4)
        fail($sformatf("STATUS read at %0.1f ns shows PHASE 0 after PHASE %0d", poll_start_ns[poll], last));
      seen[poll_phase[poll]]++;
      last = poll_phase[poll];
    end
    for (int phase = 1; phase <= 4; phase++)
      if (seen[phase] == 0)
        fail($sformatf("no STATUS read during the job showed PHASE %0d", phase));
    $display("STATUS.PHASE reads: load %0d, factor %0d, update %0d, unload %0d", seen[1], seen[2], seen[3], seen[4]);
  endtask

  task automatic test_power_virus();
    logic [31:0] pass_cycles;
    logic [31:0] passes;
    logic [31:0] update_cycles;
    real         window_start_ns;
    real         window_end_ns;
    int          polls_inside;
    int          ppm;

    load_case("power_virus");
    power_on_reset();
    fork
      run_packets(1'b1, 1'b0, 0);
      begin : phase_poller
        logic [31:0] value;
        while (packets_checked == 0 && polls < POLLS_MAX) begin
          poll_start_ns[polls] = $realtime;
          reg_read(ADDR_STATUS, value);
          poll_end_ns[polls] = $realtime;
          poll_phase[polls] = int'(value[6:4]);
          polls++;
        end
      end
    join
    check_job_registers(last_status, 1);
    read_perf(pass_cycles, passes, update_cycles);
    if (passes != 15 || last_status[62:48] != 15'h7FFF || last_status[9])
      fail($sformatf("power virus ran %0d passes, steps 0x%04h, pivot_error %0d", passes, last_status[62:48], last_status[9]));
    if (update_cycles < passes * PASS_FLOOR)
      fail($sformatf("PERF_UPDATE %0d is shorter than %0d passes", update_cycles, passes));
    check_job_timing(0);

    // The update phase ends a few cycles before the first prior beat
    window_end_ns = packet_first_valid_ns - 50.0 * core_period_ns;
    window_start_ns = packet_first_valid_ns - (real'(update_cycles) - 50.0) * core_period_ns;
    polls_inside = 0;
    for (int poll = 0; poll < polls; poll++) begin
      if (poll_start_ns[poll] >= window_start_ns && poll_end_ns[poll] <= window_end_ns) begin
        polls_inside++;
        if (poll_phase[poll] != PHASE_UPDATE)
          fail($sformatf("STATUS read from %0.1f to %0.1f ns inside the update window shows PHASE %0d",
                         poll_start_ns[poll], poll_end_ns[poll], poll_phase[poll]));
      end
    end
    if (polls_inside == 0)
      fail("no STATUS read fell inside the update window");
    $display("%0d STATUS reads inside the update window show PHASE 3", polls_inside);
    check_phase_order();

    ppm = int'(real'(last_nonfinite) * 1.0e6 / PRIOR_VALUES);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE nonfinite_ppm %0d", ppm);
    $display("FIGURE update_start_ns %0.3f", window_start_ns);
    $display("FIGURE update_end_ns %0.3f", window_end_ns);
    check_pass_cycles(pass_cycles);
    if (ppm > 10000)
      fail($sformatf("non-finite fraction %0d ppm above 1%%", ppm));
    if (last_nonfinite != 0)
      fail($sformatf("%0d non-finite output values", last_nonfinite));
  endtask

  // Registers, interrupt and BIST
  task automatic test_apb();
    localparam int ZERO_REGISTERS = 13;
    localparam int READ_ONLY = 12;
    localparam int BAD_ADDRESSES = 24;
    logic [11:0] zero_registers [ZERO_REGISTERS] = '{ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_STATUS,
      ADDR_JOB_STATUS, ADDR_JOB_STEPS, ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_PERF_LOAD,
      ADDR_PERF_FACTOR, ADDR_PERF_UPDATE, ADDR_PERF_UNLOAD, ADDR_PERF_PASS, ADDR_PERF_PASSES};
    logic [11:0] read_only [READ_ONLY] = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_JOB_STATUS,
      ADDR_JOB_STEPS, ADDR_BIST_STATUS, ADDR_PERF_LOAD, ADDR_PERF_FACTOR, ADDR_PERF_UPDATE, ADDR_PERF_UNLOAD,
      ADDR_PERF_PASS, ADDR_PERF_PASSES};
    logic [11:0] bad_addresses [BAD_ADDRESSES] = '{12'h001, 12'h002, 12'h003, 12'h008, 12'h00C, 12'h011,
      12'h015, 12'h016, 12'h017, 12'h018, 12'h01C, 12'h022, 12'h02C, 12'h031, 12'h038, 12'h03C,
      12'h042, 12'h058, 12'h05C, 12'h080, 12'h100, 12'h414, 12'h814, 12'hFFC};
    logic [31:0]  value;
    logic [31:0]  previous;
    bit           error;
    logic [127:0] status;
    logic [127:0] previous_status;
    longint       ready_before;
    longint       ready_during;
    int           accepted;

    load_case("small");
    power_on_reset();

    step("reset values");
    reg_expect(ADDR_ID, TAG, "ID");
    check_config();
    for (int index = 0; index < ZERO_REGISTERS; index++)
      reg_expect(zero_registers[index], 32'h0, "reset value");

    step("read-only registers ignore writes");
    for (int index = 0; index < READ_ONLY; index++) begin
      reg_read(read_only[index], previous);
      reg_write(read_only[index], 32'hFFFF_FFFF);
      reg_expect(read_only[index], previous, "read-only register after a write");
    end
    check_bist_ctrl_zero();

    step("IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE with reserved bits written");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    reg_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reg_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");

    step("unmapped and unaligned addresses");
    for (int index = 0; index < BAD_ADDRESSES; index++) begin
      reg_expect_error(bad_addresses[index], 1'b0, "bad address");
      apb_write(bad_addresses[index], bad_addresses[index][11:2] == ADDR_IRQ_ENABLE[11:2] ? 32'h0 : 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write to bad address 0x%03h ended without PSLVERR", bad_addresses[index]));
    end
    reg_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after writes to bad addresses");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writes to bad addresses");
    reg_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after writes to bad addresses");

    step("DONE masked, then enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    run_job(0, 1, status);
    expect_irq_status(32'h1, "IRQ_STATUS after a job");
    expect_irq(1'b0, "DONE set but masked");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "DONE set and enabled");

    step("IRQ_STATUS write-one-to-clear");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 0");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing BIST_DONE only");
    apb_write(12'h011, 32'hFFFF_FFFF, error);
    if (!error)
      fail("unaligned write to IRQ_STATUS ended without PSLVERR");
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after an unaligned write");
    expect_irq(1'b1, "DONE still set");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    expect_irq(1'b0, "DONE set, only BIST_DONE enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "DONE enabled again");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "DONE cleared");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing DONE");

    step("BIST from APB");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    run_bist_checked("BIST from idle");
    expect_irq_status(32'h2, "IRQ_STATUS after BIST");
    expect_irq(1'b1, "BIST_DONE set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    expect_irq(1'b0, "BIST_DONE cleared");
    reg_expect(ADDR_STATUS, 32'h0001_0000, "STATUS after BIST");

    // test_mode blocks every macro enable and write, so every macro fails
    step("BIST with test_mode high");
    @(negedge core_clk);
    test_mode = 1'b1;
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_end(ready_during, accepted, -1);
    @(negedge core_clk);
    test_mode = 1'b0;
    reg_expect(ADDR_BIST_STATUS, 32'h0000_FF01, "BIST_STATUS after a run with test_mode high");
    expect_irq_status(32'h2, "IRQ_STATUS after a failing BIST");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    run_bist_checked("BIST after a failing run");
    reg_write(ADDR_IRQ_STATUS, 32'h2);

    step("BIST request during a job");
    previous_status = status;
    fork
      begin
        bit aborted;
        @(negedge core_clk);
        send_packet(1, aborted);
      end
      check_packet(1, status);
      begin
        wait_job_open("load of packet 1");
        reg_write(ADDR_BIST_CTRL, 32'h1);
        reg_expect(ADDR_BIST_STATUS, 32'h7, "BIST_STATUS after a request during a job");
        reg_read(ADDR_STATUS, value);
        if (value[1] || !value[0])
          fail($sformatf("STATUS 0x%08h after a refused BIST request", value));
        reg_expect(ADDR_JOB_STATUS, previous_status[31:0], "JOB_STATUS while the next job runs");
        reg_expect(ADDR_JOB_STEPS, previous_status[63:32], "JOB_STEPS while the next job runs");
      end
    join
    check_job_registers(status, 2);
    expect_irq_status(32'h1, "IRQ_STATUS after the job with a refused BIST");
    reg_write(ADDR_IRQ_STATUS, 32'h3);

    step("load packet during BIST");
    reg_write(ADDR_BIST_CTRL, 32'h1);
    ready_before = in_ready_high_count;
    fork
      begin
        bit aborted;
        @(negedge core_clk);
        send_packet(2, aborted);
      end
      check_packet(2, status);
      begin
        wait_bist_end(ready_during, accepted, 2);
        if (accepted != 0 || ready_during != ready_before)
          fail($sformatf("%0d beats taken and s_axis_tready high in %0d cycles during the BIST run",
                         accepted, ready_during - ready_before));
        reg_expect(ADDR_BIST_STATUS, 32'h3, "BIST_STATUS after a run that held a packet");
      end
    join
    check_job_registers(status, 3);
    expect_irq_status(32'h3, "IRQ_STATUS after BIST and job");
    reg_write(ADDR_IRQ_STATUS, 32'h3);

    race_sweep();
  endtask

  // A header and a BIST request reaching the core together. The header
  // is offered offset_ns after the falling apb_clk edge that starts the
  // request's setup cycle, and is held in LOAD by the builder until the
  // outcome is known.
  int race_trials = 0;

  task automatic race_trial(input real offset_ns, output bit outcome_refused);
    logic [31:0]  bist_status;
    logic [31:0]  irq_status;
    logic [31:0]  value;
    logic [128:0] beat;
    logic [127:0] header;
    real          started_ns;
    int           trial;

    trial = race_trials;
    race_trials++;
    step($sformatf("race trial %0d", trial));
    header = header_of(0);
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    reg_expect(ADDR_STATUS, {16'(3 + trial), 16'h0}, "STATUS before a race trial");
    fork
      begin : request
        @(negedge apb_clk);
        reg_write(ADDR_BIST_CTRL, 32'h1);
      end
      begin : offer
        bit aborted;
        @(negedge apb_clk);
        #(APB_PERIOD_NS + offset_ns);
        send_beats(0, 0, 1, aborted);
      end
    join

    // settle: the request is refused, or the run ends and the job opens
    started_ns = $realtime;
    forever begin
      reg_read(ADDR_BIST_STATUS, bist_status);
      reg_read(ADDR_IRQ_STATUS, irq_status);
      if (bist_status[2] || irq_status[1])
        break;
      if ($realtime - started_ns > 10000.0)
        fail($sformatf("race trial %0d: the BIST request was neither refused nor run", trial));
    end
    outcome_refused = bist_status[2];
    if (outcome_refused) begin
      if (bist_status != 32'h7 || irq_status[1])
        fail($sformatf("race trial %0d: refused, but BIST_STATUS 0x%08h IRQ_STATUS 0x%08h", trial, bist_status, irq_status));
      reg_read(ADDR_STATUS, value);
      if (!value[0] || value[1])
        fail($sformatf("race trial %0d: refused, but STATUS 0x%08h", trial, value));
    end else begin
      if (bist_status != 32'h3)
        fail($sformatf("race trial %0d: BIST ran, but BIST_STATUS 0x%08h", trial, bist_status));
      wait_job_open($sformatf("race trial %0d after the BIST run", trial));
    end

    // close the job with an early tlast, which gives the status beat alone
    @(negedge core_clk);
    s_axis_tdata = in_mem[in_start[0] + 1][127:0];
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready)
      @(negedge core_clk);
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    wait_beat(beat);
    if (!beat[128] || beat[127:96] != TAG || beat[3:0] != header[3:0] || beat[31:16] != header[31:16]
        || beat[11:8] != 4'b1000)
      fail($sformatf("race trial %0d: status beat %0d/%h for a packet cut after one beat", trial, beat[128], beat[127:0]));
    expect_irq_status(outcome_refused ? 32'h1 : 32'h3, $sformatf("race trial %0d: IRQ_STATUS at the end", trial));
    $display("race trial %0d: header offered %0.2f ns into the request's setup cycle, %s",
             trial, offset_ns, pick(outcome_refused, "job first, BIST refused", "BIST first, header waited"));
  endtask

  // Coarse steps find where the outcome changes, then steps of a third of
  // a core cycle cover every core_clk edge in between.
  task automatic race_sweep();
    real offset_ns;
    real refused_at;
    real ran_at;
    bit  refused;

    refused_at = -1000.0;
    ran_at = 1000.0;
    for (int step = 0; step < 16; step++) begin
      offset_ns = 3.0 * step - 10.0 + real'(next_random(test_rng) % 1000) / 1000.0;
      race_trial(offset_ns, refused);
      if (refused) begin
        refused_at = offset_ns;
      end else begin
        ran_at = offset_ns;
        break;
      end
    end
    if (refused_at < -999.0 || ran_at > 999.0)
      $display("race sweep: the outcome did not change between %0.2f and %0.2f ns", -10.0, offset_ns);
    else
      for (offset_ns = refused_at + core_period_ns / 3.0; offset_ns < ran_at; offset_ns += core_period_ns / 3.0)
        race_trial(offset_ns, refused);
    $display("race sweep: %0d trials", race_trials);
  endtask

  // Resets
  task automatic random_traffic(input int cycles);
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    fork
      begin : stream_noise
        for (int cycle = 0; cycle < cycles; cycle++) begin
          @(negedge core_clk);
          s_axis_tvalid = chance(test_rng, 50);
          s_axis_tlast = chance(test_rng, 5);
          s_axis_tdata = {next_random(test_rng), next_random(test_rng), next_random(test_rng), next_random(test_rng)};
        end
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
      begin : apb_noise
        for (int cycle = 0; cycle < cycles / 9; cycle++) begin
          @(negedge apb_clk);
          apb_psel = chance(test_rng, 50);
          apb_penable = chance(test_rng, 50);
          apb_pwrite = chance(test_rng, 50);
          apb_paddr = 12'(next_random(test_rng)) & 12'h07C;
          apb_pwdata = next_random(test_rng);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    sink_mode = SINK_ALWAYS;
  endtask

  task automatic expect_core_registers_zero(input string what);
    reg_expect(ADDR_STATUS, 32'h0, what);
    reg_expect(ADDR_JOB_STATUS, 32'h0, what);
    reg_expect(ADDR_JOB_STEPS, 32'h0, what);
    reg_expect(ADDR_BIST_STATUS, 32'h0, what);
    reg_expect(ADDR_PERF_LOAD, 32'h0, what);
    reg_expect(ADDR_PERF_PASS, 32'h0, what);
    reg_expect(ADDR_PERF_PASSES, 32'h0, what);
  endtask

  // An access in the first apb_clk cycle after apb_rst_n rises completes normally
  task automatic first_cycle_enable_write(input string what);
    logic [31:0] value;
    bit          error;
    apb_access(ADDR_IRQ_ENABLE, 1'b1, 32'h1, value, error, 1'b1);
    if (error)
      fail($sformatf("%s: write in the first apb_clk cycle ended with PSLVERR", what));
    reg_expect(ADDR_IRQ_ENABLE, 32'h1, {what, ": IRQ_ENABLE after a write in the first cycle"});
    $display("%s: write in the first apb_clk cycle ended with PSLVERR %0d", what, error);
  endtask

  // A reset of one domain alone raises no DONE
  task automatic reset_alone_quiet(input bit core_domain, input string what);
    logic [31:0] enable;
    logic [31:0] job_status;
    irq_must_be_low = 1'b1;
    if (core_domain) begin
      reg_read(ADDR_IRQ_ENABLE, enable);
      reset_core(RESET_MIN_NS);
      wait_core_settled();
      wait_apb_cycles(30);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after a core reset"});
      reg_expect(ADDR_IRQ_ENABLE, enable, {what, ": IRQ_ENABLE kept across a core reset"});
      expect_core_registers_zero({what, ": core register after a core reset"});
    end else begin
      reg_read(ADDR_JOB_STATUS, job_status);
      reset_apb(RESET_MIN_NS);
      first_cycle_enable_write(what);
      wait_apb_cycles(30);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after an APB reset"});
      reg_expect(ADDR_JOB_STATUS, job_status, {what, ": JOB_STATUS kept across an APB reset"});
    end
    irq_must_be_low = 1'b0;
    $display("%s: %s reset alone raised no DONE", what, pick(core_domain, "core", "APB"));
  endtask

  // Core reset in each apb_clk cycle of a core register access
  task automatic reset_during_access(input bit write);
    logic [31:0] baseline;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          handshake;

    handshake = 0;
    for (int cycle = 0; cycle <= handshake + 1 && cycle < 16; cycle++) begin
      @(negedge core_clk);
      send_beats(0, 0, 1, aborted);
      reg_read(ADDR_STATUS, baseline);
      handshake = apb_last_cycles;
      if (baseline[15:0] != 16'h0011)
        fail($sformatf("STATUS 0x%08h with a job held in LOAD", baseline));
      fork
        apb_access(write ? ADDR_BIST_CTRL : ADDR_STATUS, write, 32'h1, value, error);
        begin
          @(negedge apb_clk);
          #(10.0 * cycle + 2.5);
          reset_core(RESET_MIN_NS);
        end
      join
      if (!write && !error && value !== baseline)
        fail($sformatf("read of STATUS met a core reset in cycle %0d: 0x%08h without PSLVERR, expected 0x%08h",
                       cycle, value, baseline));
      wait_core_settled();
      wait_apb_cycles(3);
      reg_expect(ADDR_STATUS, 32'h0, $sformatf("STATUS after a core reset in cycle %0d of a %s", cycle, pick(write, "write", "read")));
      if (write)
        reg_expect(ADDR_BIST_STATUS, 32'h0, $sformatf("BIST_STATUS after a core reset in cycle %0d of a write", cycle));
      $display("core reset in cycle %0d of a %0d-cycle %s: PSLVERR %0d", cycle, handshake, pick(write, "write", "read"), error);
    end
  endtask

  task automatic test_resets();
    logic [127:0] status;
    logic [31:0]  value;
    bit           error;
    bit           aborted;
    int           valid_before;

    load_case("small");

    step("both resets from a random start");
    random_traffic(400);
    both_resets_start();
    port_check_on = 1'b1;
    monitor_on = 1'b1;
    #(RESET_MIN_NS);
    clear_core_edge();
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    builder_abort = 1'b0;
    apb_abort = 1'b0;
    solver_discard();
    fork
      begin
        send_packet(0, aborted);
      end
      begin
        apb_access(ADDR_ID, 1'b0, '0, value, error, 1'b1);
        if (error || value !== TAG)
          fail($sformatf("ID read in the first cycle after both resets: 0x%08h, PSLVERR %0d", value, error));
        $display("ID read in the first apb_clk cycle after both resets: PSLVERR %0d", error);
        reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
        reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
        reg_expect(ADDR_JOB_STATUS, 32'h0, "JOB_STATUS after both resets");
        reg_expect(ADDR_JOB_STEPS, 32'h0, "JOB_STEPS after both resets");
        reg_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after both resets");
        reg_expect(ADDR_PERF_PASS, 32'h0, "PERF_PASS after both resets");
        reg_read(ADDR_STATUS, value);
        if (value[31:16] != 0 || value[1])
          fail($sformatf("STATUS 0x%08h after both resets", value));
        reg_write(ADDR_IRQ_ENABLE, 32'h1);
      end
      check_packet(0, status);
    join
    check_job_registers(status, 1);
    expect_irq_status(32'h1, "IRQ_STATUS after the first job");
    expect_irq(1'b1, "DONE after the first job");
    $display("both resets at the minimum length from a random start: job and registers correct");

    step("each reset alone after one job");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "DONE cleared");
    reset_alone_quiet(1'b1, "after one job");
    reset_alone_quiet(1'b0, "after one job");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    step("each reset alone after two jobs");
    run_job(1, 1, status);
    run_job(2, 2, status);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "DONE cleared");
    reset_alone_quiet(1'b1, "after two jobs");
    reset_alone_quiet(1'b0, "after two jobs");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    step("APB reset in mid-load");
    fork
      begin
        @(negedge core_clk);
        send_packet(0, aborted);
      end
      check_packet(0, status);
      begin
        while (beats_accepted[0] < 300)
          @(negedge core_clk);
        fork
          apb_access(ADDR_STATUS, 1'b0, '0, value, error);
          begin
            wait_apb_cycles(2);
            reset_apb(RESET_MIN_NS);
          end
        join
        wait_apb_cycles(3);
        reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an APB reset in mid-load");
        reg_read(ADDR_STATUS, value);
        if (int'(value[6:4]) != PHASE_LOAD)
          fail($sformatf("STATUS 0x%08h after an APB reset in mid-load", value));
      end
    join
    check_job_registers(status, 1);
    expect_irq_status(32'h1, "IRQ_STATUS for a job that ended after an APB reset");
    expect_irq(1'b0, "DONE with the enable reset");
    $display("APB reset in mid-load: the job went on and finished correctly");

    step("core reset in mid-load");
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    fork
      begin
        @(negedge core_clk);
        send_packet(1, aborted);
        if (!aborted)
          fail("packet 1 finished before the core reset meant to cut it");
      end
      begin
        while (beats_accepted[1] < 500)
          @(negedge core_clk);
        clear_core_edge();
        builder_abort = 1'b1;
        core_rst_n = 1'b0;
        wait_apb_cycles(3);
        reg_expect_error(ADDR_STATUS, 1'b0, "core register read in core reset");
        reg_expect_error(ADDR_PERF_LOAD, 1'b0, "core register read in core reset");
        reg_expect_error(ADDR_BIST_CTRL, 1'b1, "core register write in core reset");
        reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE during a core reset");
        reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS during a core reset");
        wait_apb_cycles(4);
        @(negedge core_clk);
        solver_discard();
        #0.05;
        core_rst_n = 1'b1;
        builder_abort = 1'b0;
        fork
          begin
            bit cut;
            send_packet(2, cut);
          end
          check_packet(2, status);
          begin
            wait_core_settled();
            wait_apb_cycles(4);
            reg_read(ADDR_STATUS, value);
            if (value[1] || value[31:16] != 0)
              fail($sformatf("STATUS 0x%08h after a core reset with a write in it", value));
            reg_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a write during core reset");
          end
        join
      end
    join
    check_job_registers(status, 1);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE kept across a core reset");
    $display("core reset in mid-load, header in the first cycle after it: job correct");

    step("APB reset, then core reset");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    reset_alone_quiet(1'b0, "APB then core");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reset_alone_quiet(1'b1, "APB then core");

    step("core reset in mid-unload");
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    fork
      begin
        @(negedge core_clk);
        send_packet(0, aborted);
      end
      while (got_beats.size() < 300)
        @(negedge core_clk);
    join
    reset_core(RESET_MIN_NS);
    solver_discard();
    sink_mode = SINK_ALWAYS;
    wait_core_settled();
    check_no_stray_beats(200);
    run_job(1, 1, status);
    $display("core reset in mid-unload: next job correct");

    step("core reset under output back-pressure");
    sink_mode = SINK_HOLD;
    fork
      begin
        @(negedge core_clk);
        send_packet(2, aborted);
      end
      begin
        while (!m_axis_tvalid)
          @(negedge core_clk);
        repeat (50) @(negedge core_clk);
      end
    join
    reset_core(RESET_MIN_NS);
    solver_discard();
    valid_before = valid_cycles;
    sink_mode = SINK_ALWAYS;
    wait_core_settled();
    check_no_stray_beats(200);
    if (valid_cycles != valid_before)
      fail("m_axis_tvalid rose after a core reset with no job");
    run_job(0, 1, status);
    $display("core reset under output back-pressure: ports idle through it, next job correct");

    step("core reset during register accesses");
    reset_during_access(1'b0);
    reset_during_access(1'b1);

    step("core reset in factor");
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    irq_must_be_low = 1'b1;
    fork
      begin
        @(negedge core_clk);
        send_packet(1, aborted);
      end
      wait_phase(2, 200);
    join
    reset_core(RESET_MIN_NS);
    expect_abandoned("core reset in factor");

    step("core reset in update");
    fork
      begin
        @(negedge core_clk);
        send_packet(2, aborted);
      end
      wait_phase(3, 600);
    join
    reset_core(RESET_MIN_NS);
    expect_abandoned("core reset in update");

    step("core reset in a BIST run");
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_phase(6, 800);
    reset_core(RESET_MIN_NS);
    expect_abandoned("core reset in a BIST run");
    irq_must_be_low = 1'b0;
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after abandoned jobs and a BIST run");
    run_job(1, 1, status);
  endtask

  // Poll STATUS until PHASE reads phase, then wait some more core cycles
  task automatic wait_phase(input int phase, input int cycles);
    logic [31:0] value;
    real         started_ns;
    started_ns = $realtime;
    value = 0;
    while (int'(value[6:4]) != phase) begin
      reg_read(ADDR_STATUS, value);
      if ($realtime - started_ns > 40000.0)
        fail($sformatf("STATUS never showed PHASE %0d, last 0x%08h", phase, value));
    end
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic expect_abandoned(input string what);
    solver_discard();
    wait_core_settled();
    wait_apb_cycles(3);
    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"});
    reg_expect(ADDR_BIST_STATUS, 32'h0, {what, ": BIST_STATUS"});
    check_no_stray_beats(100);
  endtask

  // FACTOR cycles of the keyframe job
  localparam int KEYFRAME_FACTOR_CYCLES = 11844;

  task automatic check_keyframe_factor();
    reg_expect(ADDR_PERF_FACTOR, KEYFRAME_FACTOR_CYCLES, "PERF_FACTOR after the keyframe job");
  endtask

  // Numeric corners, then m = 2 jobs one at a time. Each header goes in on
  // its own residue of core_cycle modulo 4, so that step 0 of some job
  // starts on every phase of the FACTOR frame.
  task automatic test_corners();
    load_case("corners");
    power_on_reset();
    prior_packets_closed = 0;
    fork
      begin : corner_builder
        bit aborted;
        for (int packet = 0; packet < packets; packet++) begin
          while (prior_packets_closed < packet)
            @(negedge core_clk);
          repeat (16) @(negedge core_clk);
          while (core_cycle % 4 != longint'(packet % 4))
            @(negedge core_clk);
          send_packet(packet, aborted);
          if (aborted)
            fail($sformatf("packet %0d cut short", packet));
        end
      end
      begin : corner_solver
        logic [127:0] status;
        for (int packet = 0; packet < packets; packet++) begin
          step($sformatf("prior packet %0d", packet));
          check_packet(packet, status);
          $display("packet %0d: header at edge %0d, %0d beats match, status 0x%032h",
                   packet, header_edge[packet], out_length[packet], status);
          check_job_registers(status, packet + 1);
        end
      end
    join
  endtask

  // Control paths seen only in the job registers and the interrupt

  // Passes run back to back and never stall, so the update counters of a
  // job follow from its pass count alone.
  localparam int PASS_CYCLES = (LANES == 2) ? 2408 : 1209;
  localparam int PASS_PERIOD = (LANES == 2) ? 2448 : 1248;

  task automatic check_update_registers(input logic [127:0] status);
    int          passes;
    logic [31:0] update;
    logic [31:0] longest;
    passes = $countones(status[62:48]);
    update = (passes == 0) ? 0 : (passes - 1) * PASS_PERIOD + PASS_CYCLES;
    longest = (passes == 0) ? 0 : PASS_CYCLES;
    reg_expect(ADDR_PERF_UPDATE, update, $sformatf("PERF_UPDATE, passes %0d", passes));
    reg_expect(ADDR_PERF_PASS, longest, $sformatf("PERF_PASS, passes %0d", passes));
  endtask

  // Only bit 0 of a BIST_CTRL write crosses, and a 0 there requests nothing
  task automatic check_bist_ctrl_zero();
    step("BIST_CTRL written with 0");
    reg_write(ADDR_BIST_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing 0 to BIST_CTRL");
    reg_expect(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after writing 0 to BIST_CTRL");
  endtask

  // Two status-only jobs a few cycles apart. The second DONE event arrives
  // while the first is still crossing, and it must be sent once that
  // handshake ends. We clear DONE as soon as irq_done shows the first
  // event, because the second one lands only about four apb_clk cycles
  // after that write and a later clear would wipe both.
  task automatic check_done_pair(input int packet, input int jobs_before);
    logic [127:0] status;
    logic [31:0]  unused;
    bit           error;
    int           waited;

    step("two quick DONE events");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    expect_irq(1'b0, "DONE cleared before two quick jobs");
    fork
      begin
        bit aborted;
        @(negedge core_clk);
        send_packet(packet, aborted);
        send_packet(packet, aborted);
      end
      begin
        check_packet(packet, status);
        check_packet(packet, status);
      end
      begin
        waited = 0;
        while (!irq_done) begin
          @(negedge apb_clk);
          waited++;
          if (waited > 200)
            fail("irq_done did not rise for the first of two quick jobs");
        end
        apb_access(ADDR_IRQ_STATUS, 1'b1, 32'h1, unused, error, 1'b1);
        if (error)
          fail("clearing DONE ended with PSLVERR");
      end
    join
    wait_apb_cycles(40);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the first of two quick DONE events was cleared");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    wait_apb_cycles(40);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after both DONE events were cleared");
    expect_irq(1'b0, "DONE cleared after two quick jobs");
    check_job_registers(status, jobs_before + 2);
  endtask
