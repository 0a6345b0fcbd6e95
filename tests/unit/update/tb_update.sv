// Self-checking unit test of marg_update and marg_bank_if with the macros
module tb_update;

  parameter int LANES = 4;
  parameter int PASS_LIMIT = (LANES == 4) ? 1216 : 2416;

  localparam int TRI_WORDS = 1200;
  localparam int GRAD_BEATS = 24;
  localparam int OUT_BEATS = TRI_WORDS + GRAD_BEATS;
  localparam int MAX_PASSES = 15;
  localparam int PACKER_DEPTH = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // load stream
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [2:0]   ld_region = '0;
  logic [10:0]  ld_index = '0;
  logic [127:0] ld_data = '0;
  logic         ld_busy;

  // update control and operands
  logic         start = 1'b0;
  logic         done;
  logic         pass_start;
  logic         pass_end;
  logic         rd_stall;
  logic         vec_valid;
  logic         vec_ready;
  logic [127:0] vec_data;
  logic         vec_last;
  logic         scal_valid;
  logic         scal_ready;
  logic [127:0] scal_data;

  // update port
  logic         up_rd_valid;
  logic         up_rd_gr;
  logic [10:0]  up_rd_word;
  logic [127:0] rd_data;
  logic         up_wr_valid;
  logic [10:0]  up_wr_word;
  logic [127:0] up_wr_data;
  logic         up_gr_wr_valid;
  logic [5:0]   up_gr_wr_addr;
  logic [63:0]  up_gr_wr_data;

  // unload
  logic         unload_start = 1'b0;
  logic         unload_done;
  logic         ob_credit = 1'b0;
  logic         ob_issue;
  logic         ob_valid;
  logic [127:0] ob_data;

  // macros
  logic [4:0]   hb_ce;
  logic [4:0]   hb_we;
  logic [7:0]   hb_addr [5];
  logic [127:0] hb_wdata [5];
  logic [127:0] hb_rdata [5];
  logic         gr_re;
  logic [5:0]   gr_raddr;
  logic [63:0]  gr_rdata;
  logic         gr_we;
  logic [5:0]   gr_waddr;
  logic [63:0]  gr_wdata;
  logic [4:0]   bist_fail;
  logic         gr_bist_fail;

  marg_update #(
    .LANES(LANES)
  ) u_update (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(start),
    .done(done),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .rd_stall(rd_stall),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_last(vec_last),
    .scal_valid(scal_valid),
    .scal_ready(scal_ready),
    .scal_data(scal_data),
    .up_rd_valid(up_rd_valid),
    .up_rd_gr(up_rd_gr),
    .up_rd_word(up_rd_word),
    .rd_data(rd_data),
    .up_wr_valid(up_wr_valid),
    .up_wr_word(up_wr_word),
    .up_wr_data(up_wr_data),
    .up_gr_wr_valid(up_gr_wr_valid),
    .up_gr_wr_addr(up_gr_wr_addr),
    .up_gr_wr_data(up_gr_wr_data)
  );

  marg_bank_if u_bank_if (
    .clk(clk),
    .rst(rst),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_region(ld_region),
    .ld_index(ld_index),
    .ld_data(ld_data),
    .ld_busy(ld_busy),
    .up_rd_valid(up_rd_valid),
    .up_rd_gr(up_rd_gr),
    .up_rd_word(up_rd_word),
    .rd_data(rd_data),
    .up_wr_valid(up_wr_valid),
    .up_wr_word(up_wr_word),
    .up_wr_data(up_wr_data),
    .up_gr_wr_valid(up_gr_wr_valid),
    .up_gr_wr_addr(up_gr_wr_addr),
    .up_gr_wr_data(up_gr_wr_data),
    .up_rd_stall(rd_stall),
    .unload_start(unload_start),
    .unload_done(unload_done),
    .ob_credit(ob_credit),
    .ob_issue(ob_issue),
    .ob_valid(ob_valid),
    .ob_data(ob_data),
    .hb_ce(hb_ce),
    .hb_we(hb_we),
    .hb_addr(hb_addr),
    .hb_wdata(hb_wdata),
    .hb_rdata(hb_rdata),
    .gr_re(gr_re),
    .gr_raddr(gr_raddr),
    .gr_rdata(gr_rdata),
    .gr_we(gr_we),
    .gr_waddr(gr_waddr),
    .gr_wdata(gr_wdata)
  );

  for (genvar bank = 0; bank < 5; bank++) begin : g_hb
    marg_sram_sp u_hb (
      .clk(clk), .test_mode(1'b0),
      .ce(hb_ce[bank]), .we(hb_we[bank]), .addr(hb_addr[bank]), .wdata(hb_wdata[bank]), .rdata(hb_rdata[bank]),
      .bist_en(1'b0), .bist_ce(1'b0), .bist_we(1'b0), .bist_addr(8'd0),
      .bist_data(1'b0), .bist_cmp(1'b0), .bist_expect(1'b0), .bist_fail(bist_fail[bank])
    );
  end

  marg_sram_rf u_gr (
    .clk(clk), .test_mode(1'b0),
    .re(gr_re), .raddr(gr_raddr), .rdata(gr_rdata),
    .we(gr_we), .waddr(gr_waddr), .wdata(gr_wdata),
    .bist_en(1'b0), .bist_re(1'b0), .bist_raddr(6'd0),
    .bist_we(1'b0), .bist_waddr(6'd0), .bist_data(1'b0),
    .bist_cmp(1'b0), .bist_expect(1'b0), .bist_fail(gr_bist_fail)
  );

  // job data
  logic [127:0] tri_words [TRI_WORDS];
  logic [127:0] grad_beats [GRAD_BEATS];
  logic [128:0] vec_words [25 * MAX_PASSES];
  logic [127:0] scal_words [324 * MAX_PASSES];
  logic [127:0] expected [OUT_BEATS];
  int           job_passes;
  string        case_dir;
  int           producer_percent;
  int           credit_percent;
  int           drain_percent;
  int           errors = 0;

  // cycle count
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // operand producer
  int  vec_sent;
  int  scal_sent;
  bit  producing = 1'b0;
  bit  vec_gate;
  bit  scal_gate;

  assign vec_valid = producing & vec_gate & (vec_sent < 25 * job_passes);
  assign vec_data = vec_words[vec_sent][127:0];
  assign vec_last = vec_words[vec_sent][128];
  assign scal_valid = producing & scal_gate & (scal_sent < 324 * job_passes);
  assign scal_data = scal_words[scal_sent];

  always @(posedge clk) begin
    vec_gate <= ($urandom_range(99) < producer_percent);
    scal_gate <= ($urandom_range(99) < producer_percent);
    if (vec_valid && vec_ready) begin
      vec_sent <= vec_sent + 1;
    end
    if (scal_valid && scal_ready) begin
      scal_sent <= scal_sent + 1;
    end
  end

  // pass timing
  longint pass_start_cycle;
  int     passes_started;
  int     passes_ended;
  int     pass_cycles_max;
  int     stalls;

  logic         last_write = 1'b0;
  logic         any_write = 1'b0;

  always @(posedge clk) begin
    last_write <= up_wr_valid && up_wr_word == 11'(TRI_WORDS - 1);
    any_write <= up_wr_valid | up_gr_wr_valid;
    if (!rst) begin
      if (pass_start !== (up_rd_valid && !up_rd_gr && up_rd_word == 11'd0)) begin
        $display("FAIL cycle %0d: pass_start %b with the read of word %0d", cycle, pass_start, up_rd_word);
        errors++;
      end
      if (pass_end !== last_write) begin
        $display("FAIL cycle %0d: pass_end %b one cycle after the write of word 1199 %b", cycle, pass_end, last_write);
        errors++;
      end
      if (done && (any_write || up_wr_valid || up_gr_wr_valid)) begin
        $display("FAIL cycle %0d: done before the last write-back landed", cycle);
        errors++;
      end
      if (pass_start) begin
        pass_start_cycle <= cycle;
        passes_started <= passes_started + 1;
      end
      if (pass_end) begin
        passes_ended <= passes_ended + 1;
        if (int'(cycle - pass_start_cycle + 1) > pass_cycles_max) begin
          pass_cycles_max <= int'(cycle - pass_start_cycle + 1);
        end
      end
      if (rd_stall) begin
        stalls <= stalls + 1;
      end
    end
  end

  // output packer: registered credit, a small buffer drained at random
  int      in_flight;
  int      buffered;
  int      beats_seen;
  logic    issue_delay_1 = 1'b0;
  logic    issue_delay_2 = 1'b0;
  int      in_flight_next;
  int      buffered_next;

  always @(posedge clk) begin
    issue_delay_1 <= ob_issue;
    issue_delay_2 <= issue_delay_1;
    if (!rst) begin
      if (ob_valid !== issue_delay_2) begin
        $display("FAIL cycle %0d: ob_valid %b two cycles after ob_issue %b", cycle, ob_valid, issue_delay_2);
        errors++;
      end
      if (ob_valid) begin
        if (beats_seen >= OUT_BEATS) begin
          $display("FAIL cycle %0d: extra output beat", cycle);
          errors++;
        end else if (ob_data !== expected[beats_seen]) begin
          if (errors < 10) begin
            $display("FAIL beat %0d: got %h expected %h", beats_seen, ob_data, expected[beats_seen]);
          end
          errors++;
        end
        if (unload_done !== (beats_seen == OUT_BEATS - 1)) begin
          $display("FAIL beat %0d: unload_done %b", beats_seen, unload_done);
          errors++;
        end
        beats_seen <= beats_seen + 1;
      end else if (unload_done) begin
        $display("FAIL cycle %0d: unload_done without a beat", cycle);
        errors++;
      end
    end
  end

  always_comb begin
    in_flight_next = in_flight + int'(ob_issue) - int'(ob_valid);
    buffered_next = buffered + int'(ob_valid);
  end

  always @(posedge clk) begin
    if (rst) begin
      in_flight <= 0;
      buffered <= 0;
      ob_credit <= 1'b0;
    end else begin
      if (ob_issue && !ob_credit) begin
        $display("FAIL cycle %0d: ob_issue without credit", cycle);
        errors++;
      end
      if (buffered_next > 0 && $urandom_range(99) < drain_percent) begin
        buffered <= buffered_next - 1;
        ob_credit <= (in_flight_next + buffered_next - 1 < PACKER_DEPTH) && ($urandom_range(99) < credit_percent);
      end else begin
        buffered <= buffered_next;
        ob_credit <= (in_flight_next + buffered_next < PACKER_DEPTH) && ($urandom_range(99) < credit_percent);
      end
      in_flight <= in_flight_next;
      if (buffered_next > PACKER_DEPTH) begin
        $display("FAIL cycle %0d: packer overflow", cycle);
        errors++;
      end
    end
  end

  // GRAD beats take two cycles each
  logic grad_taken = 1'b0;

  always @(posedge clk) begin
    grad_taken <= ld_valid && ld_ready && ld_region == 3'd1;
    if (!rst && ld_ready !== !grad_taken) begin
      $display("FAIL cycle %0d: ld_ready %b after a GRAD beat %b", cycle, ld_ready, grad_taken);
      errors++;
    end
  end

  // Lane clock edges. A lane gate left open changes no result, so the
  // edges are counted to see it.
  int lane_edges [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial lane_edges[lane] = 0;

    always @(posedge u_update.g_lane[lane].u_lane.gclk) begin
      lane_edges[lane] = lane_edges[lane] + 1;
    end
  end

  // A place counter that wraps to the wrong place after word 1199 is
  // hidden at the ports by the restart at word 0, so the counters are
  // read directly.
  localparam logic [12:0] FIRST_PLACE = {5'b00001, 8'd0};

  task automatic check_place(input logic [12:0] place, input string name);
    if (place !== FIRST_PLACE) begin
      $display("FAIL cycle %0d: %s place is bank %b row %0d after the last word, expected bank 00001 row 0",
               cycle, name, place[12:8], place[7:0]);
      errors++;
    end
  endtask

  // A hang anywhere is a failure.
  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL tb_update: watchdog expired");
    $fatal(1);
  end

  // load one job
  task automatic load_job();
    int beat;
    beat = 0;
    while (beat < TRI_WORDS + GRAD_BEATS) begin
      if ($urandom_range(99) < 85) begin
        ld_valid <= 1'b1;
        if (beat < TRI_WORDS) begin
          ld_region <= 3'd0;
          ld_index <= 11'(beat);
          ld_data <= tri_words[beat];
        end else begin
          ld_region <= 3'd1;
          ld_index <= 11'(beat - TRI_WORDS);
          ld_data <= grad_beats[beat - TRI_WORDS];
        end
        @(posedge clk);
        while (!ld_ready) begin
          @(posedge clk);
        end
        beat++;
      end else begin
        ld_valid <= 1'b0;
        @(posedge clk);
      end
    end
    ld_valid <= 1'b0;
    @(posedge clk);
    while (ld_busy) begin
      @(posedge clk);
    end
  endtask

  task automatic read_job(input int job, input int passes);
    string prefix;
    prefix = $sformatf("%s/job%0d", case_dir, job);
    $readmemh({prefix, "_tri.hex"}, tri_words);
    $readmemh({prefix, "_grad.hex"}, grad_beats);
    $readmemh({prefix, "_vec.hex"}, vec_words, 0, 25 * passes - 1);
    $readmemh({prefix, "_scal.hex"}, scal_words, 0, 324 * passes - 1);
    $readmemh({prefix, "_expect.hex"}, expected);
  endtask

  task automatic run_job(input int job, input int passes);
    longint limit;
    int idle_edges [LANES];
    int pass_edges [LANES];
    read_job(job, passes);
    job_passes = passes;
    passes_started = 0;
    passes_ended = 0;
    pass_cycles_max = 0;
    stalls = 0;
    beats_seen = 0;
    vec_sent = 0;
    scal_sent = 0;

    // lane clocks stay shut while the array is idle
    idle_edges = lane_edges;
    load_job();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_edges[lane] != idle_edges[lane]) begin
        $display("FAIL job %0d: lane %0d clock made %0d edges during the load", job, lane, lane_edges[lane] - idle_edges[lane]);
        errors++;
      end
    end
    check_place(u_bank_if.load_next, "load");
    pass_edges = lane_edges;

    // The producer may run ahead of start; the first pass waits for it.
    producing = 1'b1;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    limit = cycle + 64'(passes) * 64'(PASS_LIMIT + 200) + 2000;
    while (!done && cycle < limit) begin
      @(posedge clk);
    end
    if (!done) begin
      $display("FAIL job %0d: update not done by cycle %0d", job, cycle);
      errors++;
    end
    producing = 1'b0;
    @(posedge clk);
    if (passes_started != passes || passes_ended != passes) begin
      $display("FAIL job %0d: %0d passes started, %0d ended, %0d expected", job, passes_started, passes_ended, passes);
      errors++;
    end
    if (stalls != 0) begin
      $display("FAIL job %0d: %0d update reads stalled", job, stalls);
      errors++;
    end
    if (pass_cycles_max > PASS_LIMIT) begin
      $display("FAIL job %0d: pass_cycles %0d over %0d", job, pass_cycles_max, PASS_LIMIT);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_edges[lane] == pass_edges[lane]) begin
        $display("FAIL job %0d: lane %0d clock made no edge in the update", job, lane);
        errors++;
      end
    end
    $display("job %0d lanes %0d passes %0d pass_cycles %0d", job, LANES, passes, pass_cycles_max);

    unload_start <= 1'b1;
    @(posedge clk);
    unload_start <= 1'b0;
    limit = cycle + 20 * OUT_BEATS;
    while (beats_seen < OUT_BEATS && cycle < limit) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    if (beats_seen != OUT_BEATS) begin
      $display("FAIL job %0d: %0d output beats, %0d expected", job, beats_seen, OUT_BEATS);
      errors++;
    end
    check_place(u_bank_if.read_next, "update read");
    check_place(u_bank_if.write_next, "update write");
    check_place(u_bank_if.unload_place, "unload");
  endtask

  // Core reset in the middle of a pass, after which the next job must run
  // as if nothing had happened.
  task automatic abort_job(input int job, input int passes);
    int wait_cycles;
    read_job(job, passes);
    job_passes = passes;
    vec_sent = 0;
    scal_sent = 0;
    load_job();
    producing = 1'b1;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    wait_cycles = 300 + $urandom_range(passes * 1200);
    repeat (wait_cycles) @(posedge clk);
    rst <= 1'b1;
    producing = 1'b0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (up_rd_valid || up_wr_valid || up_gr_wr_valid || ld_busy || ob_valid || done) begin
      $display("FAIL cycle %0d: activity after a reset in mid-pass", cycle);
      errors++;
    end
    $display("reset after %0d cycles of job %0d", wait_cycles, job);
  endtask

  int jobs;
  int job_list [8];

  initial begin
    int handle;
    int status;
    int seed;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL no +case=folder given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("producer=%d", producer_percent)) begin
      producer_percent = 70;
    end
    if (!$value$plusargs("credit=%d", credit_percent)) begin
      credit_percent = 60;
    end
    if (!$value$plusargs("drain=%d", drain_percent)) begin
      drain_percent = 70;
    end
    handle = $fopen({case_dir, "/jobs.txt"}, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s/jobs.txt", case_dir);
      $fatal(1);
    end
    status = $fscanf(handle, "%d", jobs);
    if (status != 1 || jobs < 1 || jobs > 8) begin
      $display("FAIL bad job count in %s/jobs.txt", case_dir);
      $fatal(1);
    end
    for (int job = 0; job < jobs; job++) begin
      status = $fscanf(handle, "%d", job_list[job]);
      if (status != 1 || job_list[job] < 1 || job_list[job] > MAX_PASSES) begin
        $display("FAIL bad pass count in %s/jobs.txt", case_dir);
        $fatal(1);
      end
    end
    $fclose(handle);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // control outputs must be known once the reset is over
    if ($isunknown({ld_ready, ld_busy, done, pass_start, pass_end, rd_stall, vec_ready, scal_ready, up_rd_valid,
                    up_wr_valid, up_gr_wr_valid, unload_done, ob_issue, ob_valid, hb_ce, hb_we, gr_re, gr_we})) begin
      $display("FAIL control output unknown after reset");
      errors++;
    end

    abort_job(jobs - 1, job_list[jobs - 1]);
    for (int job = 0; job < jobs; job++) begin
      run_job(job, job_list[job]);
    end

    if (errors == 0) begin
      $display("PASS tb_update lanes %0d, %0d jobs", LANES, jobs);
      $finish;
    end else begin
      $display("FAIL tb_update lanes %0d: %0d errors", LANES, errors);
      $fatal(1);
    end
  end

endmodule
