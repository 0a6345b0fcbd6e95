// Self-checking testbench for marg_pivot with both DB macros
module tb_marg_pivot;

  import marg_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         factor_start = 1'b0;
  logic [3:0]   job_m = '0;
  logic         factor_done;
  logic [14:0]  step_valid;
  logic         pivot_error;
  logic [3:0]   pivot_index;
  logic         stream_start = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [2:0]   ld_region = '0;
  logic [10:0]  ld_index = '0;
  logic [127:0] ld_data = '0;
  logic         ld_busy;
  logic [1:0]   db_ce;
  logic [1:0]   db_we;
  logic [7:0]   db_addr [2];
  logic [127:0] db_wdata [2];
  logic [127:0] db_rdata [2];
  logic         vec_valid;
  logic         vec_ready = 1'b1;
  logic [127:0] vec_data;
  logic         vec_last;
  logic         scal_valid;
  logic         scal_ready = 1'b1;
  logic [127:0] scal_data;

  marg_pivot u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .factor_start(factor_start),
    .job_m(job_m),
    .factor_done(factor_done),
    .step_valid(step_valid),
    .pivot_error(pivot_error),
    .pivot_index(pivot_index),
    .stream_start(stream_start),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_region(ld_region),
    .ld_index(ld_index),
    .ld_data(ld_data),
    .ld_busy(ld_busy),
    .db_ce(db_ce),
    .db_we(db_we),
    .db_addr(db_addr),
    .db_wdata(db_wdata),
    .db_rdata(db_rdata),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_last(vec_last),
    .scal_valid(scal_valid),
    .scal_ready(scal_ready),
    .scal_data(scal_data)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_db
    logic bist_fail;

    marg_sram_sp u_db (
      .clk(clk),
      .test_mode(1'b0),
      .ce(db_ce[bank]),
      .we(db_we[bank]),
      .addr(db_addr[bank]),
      .wdata(db_wdata[bank]),
      .rdata(db_rdata[bank]),
      .bist_en(1'b0),
      .bist_ce(1'b0),
      .bist_we(1'b0),
      .bist_addr(8'd0),
      .bist_data(1'b0),
      .bist_cmp(1'b0),
      .bist_expect(1'b0),
      .bist_fail(bist_fail)
    );
  end

  always #5 clk = ~clk;

  // Consumer: always ready (mode 0), ready three cycles in four at random
  // (mode 1), or a model of the update array's FIFOs and pass schedule
  // (mode 2), which pops one vec word a block and one scal word every four
  // triangle cycles or every two tail cycles, and must never find a FIFO empty.
  localparam int VEC_DEPTH = 4;
  localparam int SCAL_DEPTH = 8;

  int ready_mode = 0;
  int passes_left = 0;
  int total_passes = 0;
  int vec_fill = 0;
  int scal_fill = 0;
  int pass_cycle = -1;
  int block = 0;
  int block_start = 0;
  int pass_waits = 0;
  int underruns = 0;
  int vec_low = 0;
  int scal_low = 0;

  always @(posedge clk) begin
    int vec_pops;
    int scal_pops;
    int vec_next;
    int scal_next;

    vec_pops = 0;
    scal_pops = 0;
    if (ready_mode == 2) begin
      // pass start needs two vec and four scal words
      if (pass_cycle < 0 && passes_left > 0) begin
        if (vec_fill >= 2 && scal_fill >= 4) begin
          pass_cycle = 0;
          block = 0;
          block_start = 0;
        end else if (passes_left != total_passes) begin
          pass_waits++;
        end
      end

      if (pass_cycle >= 0) begin
        if (pass_cycle < 1200) begin
          if (pass_cycle == block_start + 96 - 4 * block) begin
            block_start = pass_cycle;
            block++;
          end
          if (pass_cycle == block_start) begin
            vec_pops = 1;
          end
          if ((pass_cycle - block_start) % 4 == 0) begin
            scal_pops = 1;
          end
        end else begin
          if (pass_cycle == 1200) begin
            vec_pops = 1;
          end
          if ((pass_cycle - 1200) % 2 == 0) begin
            scal_pops = 1;
          end
        end
        pass_cycle++;
        if (pass_cycle == 1248) begin
          pass_cycle = -1;
          passes_left--;
        end
      end

      if (vec_pops > vec_fill || scal_pops > scal_fill) begin
        underruns++;
      end
      // the last pass drains the streams, so it is left out of the margin
      if (passes_left > 1 && vec_pops != 0 && vec_fill < vec_low) begin
        vec_low = vec_fill;
      end
      if (passes_left > 1 && scal_pops != 0 && scal_fill < scal_low) begin
        scal_low = scal_fill;
      end

      vec_next = vec_fill - vec_pops + ((vec_valid && vec_ready) ? 1 : 0);
      scal_next = scal_fill - scal_pops + ((scal_valid && scal_ready) ? 1 : 0);
      vec_fill = (vec_next < 0) ? 0 : vec_next;
      scal_fill = (scal_next < 0) ? 0 : scal_next;
    end

    if (ready_mode == 2) begin
      vec_ready <= (vec_fill < VEC_DEPTH);
      scal_ready <= (scal_fill < SCAL_DEPTH);
    end else if (ready_mode == 1) begin
      vec_ready <= ($urandom_range(3) != 0);
      scal_ready <= ($urandom_range(3) != 0);
    end else begin
      vec_ready <= 1'b1;
      scal_ready <= 1'b1;
    end
  end

  logic [127:0] vec_expect [$];
  logic         last_expect [$];
  logic [127:0] scal_expect [$];
  int           errors = 0;
  int           vec_seen = 0;
  int           scal_seen = 0;

  always @(posedge clk) begin
    if (!rst && vec_valid && vec_ready) begin
      if (vec_expect.size() == 0) begin
        $display("ERROR: unexpected vec word %h", vec_data);
        errors++;
      end else begin
        if (vec_data !== vec_expect[0] || vec_last !== last_expect[0]) begin
          if (errors < 20) begin
            $display("ERROR: vec word %0d got %h last %b, expected %h last %b", vec_seen, vec_data, vec_last, vec_expect[0], last_expect[0]);
          end
          errors++;
        end
        void'(vec_expect.pop_front());
        void'(last_expect.pop_front());
      end
      vec_seen++;
    end
    if (!rst && scal_valid && scal_ready) begin
      if (scal_expect.size() == 0) begin
        $display("ERROR: unexpected scal word %h", scal_data);
        errors++;
      end else begin
        if (scal_data !== scal_expect[0]) begin
          if (errors < 20) begin
            $display("ERROR: scal word %0d got %h, expected %h", scal_seen, scal_data, scal_expect[0]);
          end
          errors++;
        end
        void'(scal_expect.pop_front());
      end
      scal_seen++;
    end
  end

  // DB accesses, for the macros' activity
  int db_accesses [2];

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (db_ce[bank]) begin
        db_accesses[bank]++;
      end
    end
  end

  // The y words past m are never read, so an update of them shows only in
  // the write-back. Each DGRAD row is learned from the write that follows
  // its load beat. A lane at m or above that was loaded with a normal
  // number must be written back unchanged in FACTOR. Other values may be
  // flushed or quieted by the FMA on the way through.
  logic [127:0] dgrad_loaded [4];
  int           dgrad_bank [4] = '{-1, -1, -1, -1};
  int           dgrad_row [4];
  int           dgrad_pending = -1;
  int           dgrad_writes = 0;
  bit           factoring = 1'b0;

  function automatic bit normal(input logic [31:0] value);
    return value[30:23] != 8'h00 && value[30:23] != 8'hFF;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (dgrad_pending >= 0) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (db_we[bank]) begin
            dgrad_bank[dgrad_pending] = bank;
            dgrad_row[dgrad_pending] = int'(db_addr[bank]);
          end
        end
      end
      dgrad_pending = -1;
      if (ld_valid && ld_region == REGION_DGRAD) begin
        dgrad_pending = int'(ld_index[1:0]);
        dgrad_loaded[ld_index[1:0]] = ld_data;
      end

      if (factoring) begin
        for (int beat = 0; beat < 4; beat++) begin
          for (int bank = 0; bank < 2; bank++) begin
            if (db_we[bank] && bank == dgrad_bank[beat] && int'(db_addr[bank]) == dgrad_row[beat]) begin
              dgrad_writes++;
              for (int lane = 0; lane < 4; lane++) begin
                if (4 * beat + lane >= m && normal(dgrad_loaded[beat][32*lane +: 32])
                    && db_wdata[bank][32*lane +: 32] !== dgrad_loaded[beat][32*lane +: 32]) begin
                  $display("ERROR: job %0d m %0d: y[%0d] written back as %h, loaded as %h", jobs, m, 4 * beat + lane,
                           db_wdata[bank][32*lane +: 32], dgrad_loaded[beat][32*lane +: 32]);
                  errors++;
                end
              end
            end
          end
        end
      end
    end
  end

  // Job file
  int           handle;
  int           fields;
  string        kind;
  int           m;
  int           region;
  int           index;
  logic [127:0] data;
  int           steps;
  int           error_flag;
  int           error_index;
  int           last_flag;
  int           jobs = 0;
  int           factor_cycles;
  int           stream_cycles;
  int           total_words;
  int           reset_factor;
  logic [127:0] load_data [$];
  int           load_region [$];
  int           load_index [$];

  // Stimulus changes one time unit after the edge, away from the gated
  // clocks inside the unit.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // LOAD, with an idle cycle now and then
  task automatic load_job();
    for (int beat = 0; beat < load_data.size(); beat++) begin
      if ($urandom_range(7) == 0) begin
        ld_valid <= 1'b0;
        tick();
      end
      ld_valid <= 1'b1;
      ld_region <= 3'(load_region[beat]);
      ld_index <= 11'(load_index[beat]);
      ld_data <= load_data[beat];
      tick();
      if (!ld_ready) begin
        $fatal(1, "ld_ready low during LOAD");
      end
    end
    ld_valid <= 1'b0;
    tick();
    while (ld_busy) begin
      tick();
    end
  endtask

  initial begin
    string path;

    if (!$value$plusargs("jobs=%s", path)) begin
      $fatal(1, "no +jobs=<file>");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) tick();
    rst <= 1'b0;
    repeat (2) tick();

    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%s", kind);
      if (fields != 1) begin
        break;
      end
      if (kind != "job") begin
        $fatal(1, "job file out of step at '%s'", kind);
      end
      fields = $fscanf(handle, "%d %d %d", m, ready_mode, reset_factor);
      if (fields != 3) begin
        $fatal(1, "unreadable job line");
      end

      // load beats of the job
      load_data.delete();
      load_region.delete();
      load_index.delete();
      forever begin
        fields = $fscanf(handle, "%s", kind);
        if (kind != "L") begin
          break;
        end
        fields = $fscanf(handle, "%d %d %h", region, index, data);
        if (fields != 3) begin
          $fatal(1, "unreadable load line");
        end
        load_region.push_back(region);
        load_index.push_back(index);
        load_data.push_back(data);
      end

      // a first run cut short by a reset in the middle of FACTOR
      if (reset_factor != 0) begin
        load_job();
        factor_start <= 1'b1;
        job_m <= 4'(m);
        tick();
        factor_start <= 1'b0;
        repeat (300) tick();
        if (factor_done) begin
          $fatal(1, "FACTOR finished before the reset");
        end
        rst <= 1'b1;
        repeat (3) tick();
        rst <= 1'b0;
        tick();
        if (factor_done || pivot_error || step_valid != '0 || vec_valid || scal_valid || ld_busy || db_ce != '0) begin
          $display("ERROR: job %0d state left over after the reset", jobs);
          errors++;
        end
      end
      load_job();

      // expected results
      if (kind != "F") begin
        $fatal(1, "job file out of step at '%s'", kind);
      end
      fields = $fscanf(handle, "%d %d %d", steps, error_flag, error_index);
      if (fields != 3) begin
        $fatal(1, "unreadable FACTOR line");
      end
      forever begin
        fields = $fscanf(handle, "%s", kind);
        if (kind == "V") begin
          fields = $fscanf(handle, "%d %h", last_flag, data);
          if (fields != 2) begin
            $fatal(1, "unreadable vec line");
          end
          vec_expect.push_back(data);
          last_expect.push_back(last_flag != 0);
        end else if (kind == "S") begin
          fields = $fscanf(handle, "%h", data);
          if (fields != 1) begin
            $fatal(1, "unreadable scal line");
          end
          scal_expect.push_back(data);
        end else if (kind == "E") begin
          break;
        end else begin
          $fatal(1, "job file out of step at '%s'", kind);
        end
      end

      // FACTOR
      db_accesses[0] = 0;
      db_accesses[1] = 0;
      factor_start <= 1'b1;
      job_m <= 4'(m);
      factoring = 1'b1;
      tick();
      factor_start <= 1'b0;
      factor_cycles = 1;
      while (!factor_done) begin
        tick();
        factor_cycles++;
        if (factor_cycles > 40000) begin
          $fatal(1, "FACTOR did not finish");
        end
      end
      factoring = 1'b0;
      if (step_valid !== 15'(steps) || pivot_error !== 1'(error_flag) || pivot_index !== 4'(error_index)) begin
        $display("ERROR: job %0d steps %h error %b index %0d, expected %h %0d %0d", jobs, step_valid, pivot_error, pivot_index, steps, error_flag, error_index);
        errors++;
      end
      $display("job %0d m %0d: FACTOR %0d cycles, DB0 %0d and DB1 %0d accesses", jobs, m, factor_cycles, db_accesses[0], db_accesses[1]);

      // UPDATE streams
      total_words = vec_expect.size() + scal_expect.size();
      total_passes = vec_expect.size() / 25;
      passes_left = total_passes;
      pass_waits = 0;
      underruns = 0;
      vec_fill = 0;
      scal_fill = 0;
      vec_low = VEC_DEPTH;
      scal_low = SCAL_DEPTH;
      tick();
      stream_start <= 1'b1;
      db_accesses[0] = 0;
      db_accesses[1] = 0;
      tick();
      stream_start <= 1'b0;
      stream_cycles = 0;
      while (vec_expect.size() != 0 || scal_expect.size() != 0 || (ready_mode == 2 && passes_left != 0)) begin
        tick();
        stream_cycles++;
        if (stream_cycles > 100000) begin
          $display("ERROR: streams stalled with %0d vec and %0d scal words missing", vec_expect.size(), scal_expect.size());
          errors++;
          vec_expect.delete();
          last_expect.delete();
          scal_expect.delete();
          passes_left = 0;
          break;
        end
      end
      repeat (40) tick();
      if (vec_valid || scal_valid) begin
        $display("ERROR: words beyond the expected streams");
        errors++;
      end
      $display("job %0d m %0d: %0d stream words in %0d cycles, DB0 %0d and DB1 %0d accesses", jobs, m, total_words, stream_cycles, db_accesses[0], db_accesses[1]);
      if (ready_mode == 2) begin
        $display("job %0d m %0d: update model ran %0d passes, %0d wait cycles between passes, %0d underruns, lowest fill at a pop before the last pass: vec %0d, scal %0d", jobs, m, total_passes, pass_waits, underruns, vec_low, scal_low);
        if (underruns != 0 || pass_waits != 0) begin
          $display("ERROR: the streams fell behind the update array");
          errors++;
        end
      end
      jobs++;
    end

    if (jobs == 0) begin
      $fatal(1, "no job in %s", path);
    end
    if (dgrad_writes == 0) begin
      $display("ERROR: no DGRAD write-back seen in FACTOR");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors over %0d jobs", errors, jobs);
    end
    $display("PASS: %0d jobs", jobs);
    $finish;
  end

endmodule
