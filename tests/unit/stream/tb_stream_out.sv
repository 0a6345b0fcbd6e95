// Self-checking unit test of marg_stream_out
module tb_stream_out;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } beat_t;

  localparam int DATA_BEATS = 1224;
  localparam int TRI_WORDS = 1200;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         ob_credit;
  logic         ob_issue = 1'b0;
  logic         ob_valid = 1'b0;
  logic [127:0] ob_data = '0;
  logic         st_valid = 1'b0;
  logic [127:0] st_data = '0;
  logic         st_taken;

  marg_stream_out u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ob_credit(ob_credit),
    .ob_issue(ob_issue),
    .ob_valid(ob_valid),
    .ob_data(ob_data),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_taken(st_taken)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int beats_checked = 0;
  int status_beats = 0;
  int stall_cycles = 0;
  int resets_done = 0;
  int resets_in_prior = 0;

  // stimulus knobs
  int ready_percent = 70;
  int issue_percent = 80;
  int status_delay = 5;
  bit isolate_last = 1'b0;
  int last_issue = 0;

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

  // Padding lanes of every triangle word, from the column-block layout:
  // word (i, k) runs over rows i = 4k .. 95, lane l is padding when 4k+l > i.
  logic [3:0] pad_table [TRI_WORDS];

  initial begin
    int word;
    word = 0;
    for (int k = 0; k < 24; k++) begin
      for (int i = 4 * k; i < 96; i++) begin
        for (int l = 0; l < 4; l++) begin
          pad_table[word][l] = (4 * k + l > i);
        end
        word++;
      end
    end
    if (word != TRI_WORDS) begin
      $fatal(1, "layout has %0d words", word);
    end
  end

  // producer side: data beats of the current prior, in order
  logic [127:0] prior_words [$];
  beat_t        expect_queue [$];
  int           words_issued = 0;
  bit           prior_busy = 1'b0;
  bit           status_only = 1'b0;
  bit           status_pending = 1'b0;
  int           status_at = 0;
  logic [127:0] status_word;
  logic [127:0] pipe_data [2];
  logic         pipe_valid [2];

  task automatic add_prior(input bit alone);
    logic [127:0] word;
    beat_t beat;
    prior_words.delete();
    if (!alone) begin
      for (int w = 0; w < DATA_BEATS; w++) begin
        word = random_word();
        prior_words.push_back(word);
        beat.data = word;
        beat.last = 1'b0;
        if (w < TRI_WORDS) begin
          for (int l = 0; l < 4; l++) begin
            if (pad_table[w][l]) begin
              beat.data[32 * l +: 32] = 32'd0;
            end
          end
        end
        expect_queue.push_back(beat);
      end
    end
    status_word = random_word();
    status_word[127:96] = 32'h4D41_5247;
    beat.data = status_word;
    beat.last = 1'b1;
    expect_queue.push_back(beat);
    words_issued = 0;
    status_only = alone;
    status_pending = alone;
    status_at = cycle + status_delay;
    prior_busy = 1'b1;
  endtask

  // cycle-level checks
  logic         previous_stall = 1'b0;
  logic         previous_rst = 1'b1;
  logic         previous_status_transfer = 1'b0;
  logic [127:0] previous_data;
  logic         previous_last;
  bit           fired;
  bit           taken;
  int           first_transfer = -1;
  int           last_transfer = -1;

  initial begin
    beat_t want;
    forever begin
      @(negedge clk);
      cycle++;
      fired = m_axis_tvalid & m_axis_tready;
      taken = 1'b0;

      if (previous_rst && m_axis_tvalid) begin
        fail("m_axis_tvalid high after reset");
      end
      if (previous_rst && ob_credit) begin
        fail("ob_credit high after reset");
      end

      if (!rst) begin
        // AXI rule: valid held and data stable until the transfer
        if (previous_stall && !previous_rst) begin
          if (!m_axis_tvalid || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last) begin
            fail("output beat changed before its transfer");
          end
        end
        if (m_axis_tvalid && m_axis_tready === 1'b0) begin
          stall_cycles++;
        end

        if (fired) begin
          if (expect_queue.size() == 0) begin
            fail("unexpected beat");
          end else begin
            want = expect_queue.pop_front();
            beats_checked++;
            if (first_transfer < 0) begin
              first_transfer = cycle;
            end
            last_transfer = cycle;
            if (m_axis_tdata !== want.data || m_axis_tlast !== want.last) begin
              fail($sformatf("beat %0d: data %032h last %0d, expected %032h last %0d", beats_checked, m_axis_tdata, m_axis_tlast, want.data, want.last));
            end
            if (m_axis_tlast) begin
              status_beats++;
            end
          end
        end

        // st_taken follows the status beat's transfer by one edge
        if (st_taken !== (previous_status_transfer && !previous_rst)) begin
          fail($sformatf("st_taken %0d, expected %0d", st_taken, previous_status_transfer));
        end
        if (st_taken) begin
          taken = 1'b1;
        end
      end

      previous_stall = m_axis_tvalid & ~m_axis_tready & ~rst;
      previous_rst = rst;
      previous_status_transfer = fired & m_axis_tlast & ~rst;
      previous_data = m_axis_tdata;
      previous_last = m_axis_tlast;

      @(posedge clk);
      #1;

      // Bank interface model: a beat issued in cycle c returns in c + 2.
      ob_valid = pipe_valid[1];
      ob_data = pipe_data[1];
      pipe_valid[1] = pipe_valid[0];
      pipe_data[1] = pipe_data[0];
      pipe_valid[0] = 1'b0;
      if (rst) begin
        ob_valid = 1'b0;
        pipe_valid[1] = 1'b0;
      end
      ob_issue = 1'b0;
      if (!rst && prior_busy && ob_credit && words_issued < prior_words.size() && $urandom_range(99) < issue_percent && !(isolate_last && words_issued == prior_words.size() - 1 && cycle - last_issue < 4)) begin
        last_issue = cycle;
        ob_issue = 1'b1;
        pipe_valid[0] = 1'b1;
        pipe_data[0] = prior_words[words_issued];
        words_issued++;
      end
      if (!rst && ob_valid && !status_only && words_issued == prior_words.size() && !pipe_valid[0] && !pipe_valid[1] && !status_pending && prior_busy) begin
        status_pending = 1'b1;
        status_at = cycle + 1 + status_delay;
      end

      // status beat, raised after the last data beat, dropped after st_taken
      if (taken) begin
        st_valid = 1'b0;
        status_pending = 1'b0;
        prior_busy = 1'b0;
      end else if (status_pending && cycle >= status_at && !rst) begin
        st_valid = 1'b1;
        st_data = status_word;
      end

      m_axis_tready = ($urandom_range(99) < ready_percent);
    end
  end

  initial begin
    pipe_valid[0] = 1'b0;
    pipe_valid[1] = 1'b0;
  end

  task automatic wait_done(input int limit);
    int start;
    start = cycle;
    while ((prior_busy || expect_queue.size() > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (prior_busy || expect_queue.size() > 0) begin
      fail($sformatf("time-out with %0d beats left", expect_queue.size()));
    end
  endtask

  // Reset in the middle of a prior. The bank interface and the sequencer
  // are reset too, so the packet is abandoned on both sides.
  task automatic reset_now(input int length);
    @(posedge clk);
    #2;
    rst = 1'b1;
    if (prior_busy && m_axis_tvalid) begin
      resets_in_prior++;
    end
    st_valid = 1'b0;
    prior_busy = 1'b0;
    status_pending = 1'b0;
    prior_words.delete();
    expect_queue.delete();
    repeat (length) @(posedge clk);
    #2;
    rst = 1'b0;
    resets_done++;
  endtask

  int seed;
  int start_cycle;
  int prior_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_stream_out seed %0d", seed);

    repeat (4) @(posedge clk);
    #2;
    rst = 1'b0;
    @(posedge clk);
    #2;

    // full rate
    ready_percent = 100;
    issue_percent = 100;
    status_delay = 0;
    start_cycle = cycle;
    add_prior(1'b0);
    wait_done(3000);
    prior_cycles = cycle - start_cycle;
    $display("full-rate prior (1,225 beats): %0d cycles from start, first to last transfer %0d cycles", prior_cycles, last_transfer - first_transfer + 1);
    if (last_transfer - first_transfer + 1 != 1225) begin
      fail("prior stream below one beat a cycle");
    end

    // status raised together with the last data beat, which must still go first
    status_delay = -1;
    isolate_last = 1'b1;
    add_prior(1'b0);
    wait_done(3000);
    isolate_last = 1'b0;

    // status alone, back to back
    add_prior(1'b1);
    wait_done(100);
    add_prior(1'b1);
    wait_done(100);

    // random back-pressure and read gaps
    for (int round = 0; round < 12; round++) begin
      ready_percent = 20 + $urandom_range(80);
      issue_percent = 20 + $urandom_range(80);
      status_delay = int'($urandom_range(20)) - 1;
      add_prior($urandom_range(3) == 0);
      if (round % 4 == 3) begin
        repeat ($urandom_range(2000)) @(posedge clk);
        reset_now(2 + $urandom_range(6));
      end
      wait_done(20000);
    end

    // reset under back-pressure with a beat waiting
    ready_percent = 0;
    issue_percent = 100;
    add_prior(1'b0);
    repeat (50) @(posedge clk);
    reset_now(3);
    ready_percent = 100;
    add_prior(1'b0);
    wait_done(3000);

    repeat (10) @(posedge clk);
    if (m_axis_tvalid) begin
      fail("output not idle at the end");
    end

    $display("beats checked %0d, status beats %0d, stalled cycles %0d, resets %0d, in a prior %0d", beats_checked, status_beats, stall_cycles, resets_done, resets_in_prior);
    if (resets_in_prior == 0) begin
      fail("no reset landed inside a prior");
    end
    if (errors > 0) begin
      $fatal(1, "tb_stream_out FAILED with %0d errors", errors);
    end
    $display("tb_stream_out PASSED");
    $finish;
  end

endmodule
