// Unit testbench of marg_sequencer with the eight macro wrappers
`timescale 1ps/1ps

module tb_marg_sequencer;

  import marg_pkg::*;

  // +seed=N picks the clock phases and the phase lengths
  function automatic int run_seed();
    int value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    run_seed = value;
  endfunction

  localparam int CORE_HIGH = 556;
  localparam int CORE_LOW = 555;
  localparam int APB_HALF = 5000;
  localparam int RESET_PS = 80000;

  localparam int KIND_FULL = 0;
  localparam int KIND_NO_STEP = 1;
  localparam int KIND_HEADER_TLAST_ERROR = 2;
  localparam int KIND_HEADER_DRAIN_ERROR = 3;
  localparam int KIND_HEADER_TLAST = 4;
  localparam int KIND_EARLY_TLAST = 5;
  localparam int KIND_MISSING_TLAST = 6;

  integer seed;
  int errors;
  int checks;

  // DUT ports
  logic         core_clk;
  logic         apb_clk;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         scan_en;
  logic         core_rst;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq_done;
  logic         in_hold;
  logic         job_accept;
  logic         job_open;
  logic         hdr_valid;
  logic         hdr_error;
  logic [3:0]   hdr_m;
  logic [15:0]  hdr_id;
  logic         frame_error;
  logic         pkt_end;
  logic         ld_busy;
  logic         factor_start;
  logic [3:0]   job_m;
  logic         factor_done;
  logic [14:0]  step_valid;
  logic         pivot_error;
  logic [3:0]   pivot_index;
  logic         stream_start;
  logic         update_start;
  logic         update_done;
  logic         pass_start;
  logic         pass_end;
  logic         unload_start;
  logic         unload_done;
  logic         st_valid;
  logic [127:0] st_data;
  logic         st_taken;
  logic         bist_en;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_cmp;
  logic         bist_expect;
  logic         bist_rf_re;
  logic [5:0]   bist_rf_raddr;
  logic         bist_rf_we;
  logic [5:0]   bist_rf_waddr;
  logic         bist_rf_data;
  logic         bist_rf_cmp;
  logic         bist_rf_expect;
  logic [7:0]   bist_fail;

  // functional macro ports, idle in this test
  logic [127:0] sp_rdata [7];
  logic [63:0]  rf_rdata;

  marg_sequencer dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq_done(irq_done),
    .in_hold(in_hold),
    .job_accept(job_accept),
    .job_open(job_open),
    .hdr_valid(hdr_valid),
    .hdr_error(hdr_error),
    .hdr_m(hdr_m),
    .hdr_id(hdr_id),
    .frame_error(frame_error),
    .pkt_end(pkt_end),
    .ld_busy(ld_busy),
    .factor_start(factor_start),
    .job_m(job_m),
    .factor_done(factor_done),
    .step_valid(step_valid),
    .pivot_error(pivot_error),
    .pivot_index(pivot_index),
    .stream_start(stream_start),
    .update_start(update_start),
    .update_done(update_done),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .unload_start(unload_start),
    .unload_done(unload_done),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_taken(st_taken),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_rf_re(bist_rf_re),
    .bist_rf_raddr(bist_rf_raddr),
    .bist_rf_we(bist_rf_we),
    .bist_rf_waddr(bist_rf_waddr),
    .bist_rf_data(bist_rf_data),
    .bist_rf_cmp(bist_rf_cmp),
    .bist_rf_expect(bist_rf_expect),
    .bist_fail(bist_fail)
  );

  // macros: HB0 to HB4, DB0, DB1 and GR
  marg_sram_sp u_hb0 (
    .clk(core_clk), .test_mode(1'b0),
    .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(sp_rdata[0]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[0])
  );

  marg_sram_sp u_hb1 (
    .clk(core_clk), .test_mode(1'b0),
    .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(sp_rdata[1]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[1])
  );

  marg_sram_sp u_hb2 (
    .clk(core_clk), .test_mode(1'b0),
    .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(sp_rdata[2]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[2])
  );

  marg_sram_sp u_hb3 (
    .clk(core_clk), .test_mode(1'b0),
    .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(sp_rdata[3]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[3])
  );

  marg_sram_sp u_hb4 (
    .clk(core_clk), .test_mode(1'b0),
    .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(sp_rdata[4]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[4])
  );

  marg_sram_sp u_db0 (
    .clk(core_clk), .test_mode(1'b0),
    .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(sp_rdata[5]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[5])
  );

  marg_sram_sp u_db1 (
    .clk(core_clk), .test_mode(1'b0),
    .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(sp_rdata[6]),
    .bist_en(bist_en), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[6])
  );

  marg_sram_rf u_gr (
    .clk(core_clk), .test_mode(1'b0),
    .re(1'b0), .raddr(6'd0), .rdata(rf_rdata),
    .we(1'b0), .waddr(6'd0), .wdata(64'd0),
    .bist_en(bist_en), .bist_re(bist_rf_re), .bist_raddr(bist_rf_raddr),
    .bist_we(bist_rf_we), .bist_waddr(bist_rf_waddr), .bist_data(bist_rf_data),
    .bist_cmp(bist_rf_cmp), .bist_expect(bist_rf_expect), .bist_fail(bist_fail[7])
  );

  // clocks at their periods, random phase
  integer clock_seed;
  int core_offset;
  int apb_offset;
  int apb_jitter;

  initial begin
    clock_seed = run_seed() * 7919 + 13;
    core_offset = {$random(clock_seed)} % 1111;
    apb_offset = {$random(clock_seed)} % 10000;
    core_clk = 1'b0;
    #(core_offset);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(apb_offset + 1);
    forever begin
      // A few tens of ps of jitter keep the two clocks walking past each other.
      apb_jitter = $random(clock_seed) % 40;
      apb_clk = 1'b1;
      #(APB_HALF + apb_jitter);
      apb_clk = 1'b0;
      #(APB_HALF - apb_jitter);
    end
  end

  int core_cycle;
  int apb_cycle;

  initial begin
    core_cycle = 0;
    apb_cycle = 0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // checks
  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $display("%0t ps: FAIL %s", $time, message);
    end
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  task automatic apb_wait(input int cycles);
    repeat (cycles) begin
      @(posedge apb_clk);
      #1;
    end
  endtask

  function automatic int random_range(input int low, input int high);
    random_range = low + ({$random(seed)} % (high - low + 1));
  endfunction

  // pulse counters, for one-pulse-a-job checks
  int factor_starts;
  int update_starts;
  int stream_starts;
  int unload_starts;
  int bist_starts;

  always @(posedge core_clk) begin
    if (factor_start === 1'b1) factor_starts = factor_starts + 1;
    if (update_start === 1'b1) update_starts = update_starts + 1;
    if (stream_start === 1'b1) stream_starts = stream_starts + 1;
    if (unload_start === 1'b1) unload_starts = unload_starts + 1;
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_wait(1);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      apb_wait(1);
      waits = waits + 1;
      if (waits > 200) begin
        check(0, $sformatf("APB access to 0x%03h hangs", addr));
        $display("sequencer: %0d passed, %0d failed", checks - errors, errors);
        $finish;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_wait(1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic error);
    int waits;
    apb_access(1'b0, addr, 32'd0, rdata, error, waits);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, output logic error);
    int waits;
    logic [31:0] rdata;
    apb_access(1'b1, addr, wdata, rdata, error, waits);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    logic error;
    apb_read(addr, rdata, error);
    check(error === 1'b0, $sformatf("%s read ends with PSLVERR", name));
    check(rdata === expected, $sformatf("%s reads 0x%08h, expected 0x%08h", name, rdata, expected));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input string name);
    logic error;
    apb_write(addr, wdata, error);
    check(error === 1'b0, $sformatf("%s write ends with PSLVERR", name));
  endtask

  // white-box view of the interrupt register, for the W1C race
  int done_set_cycle;
  int done_clear_cycle;

  always @(posedge apb_clk) begin
    if (dut.u_apb.event_set[0] === 1'b1) done_set_cycle = apb_cycle;
    if ((apb_psel & apb_penable & apb_pready & apb_pwrite) === 1'b1 && apb_paddr == REG_IRQ_STATUS && apb_pwdata[0]) done_clear_cycle = apb_cycle;
    apb_cycle = apb_cycle + 1;
  end

  // irq_done is the registered OR of the enabled status bits
  always @(negedge apb_clk) begin
    if (apb_rst_n === 1'b1 && dut.apb_rst === 1'b0) begin
      check(irq_done === |(dut.u_apb.irq_status & dut.u_apb.irq_enable), "irq_done disagrees with IRQ_STATUS and IRQ_ENABLE");
    end
  end

  // BIST collar monitor: March C- order, compare timing and the input hold
  int bist_ops;
  int bist_rf_ops;
  int bist_runs_checked;
  bit bist_abort;
  bit bist_active;
  bit last_read;
  bit last_rf_read;
  bit last_value;

  task automatic march_op(input int index, output bit write, output logic [7:0] addr, output bit value);
    int element;
    int rest;
    int word;
    bit second;
    if (index < 256) begin
      write = 1'b1;
      addr = index[7:0];
      value = 1'b0;
    end else if (index < 256 + 4 * 512) begin
      rest = index - 256;
      element = 1 + rest / 512;
      word = (rest % 512) / 2;
      second = rest % 2;
      write = second;
      addr = (element == 3 || element == 4) ? 8'(255 - word) : 8'(word);
      value = (element == 1 || element == 3) ? second : ~second;
    end else begin
      write = 1'b0;
      addr = 8'(index - 256 - 4 * 512);
      value = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    bit write;
    logic [7:0] addr;
    bit value;
    if (core_rst === 1'b0) begin
      if (bist_en === 1'b1 && !bist_active) begin
        bist_active = 1'b1;
        bist_ops = 0;
        bist_rf_ops = 0;
      end
      if (bist_en === 1'b1) begin
        check(in_hold === 1'b1, "in_hold low during a BIST run");
        check(job_accept === 1'b0, "job_accept high during a BIST run");
      end
      check(bist_cmp === last_read, "bist_cmp is not one cycle after a read");
      check(bist_rf_cmp === last_rf_read, "bist_rf_cmp is not one cycle after a register-file read");
      if (last_read) begin
        check(bist_expect === last_value && bist_rf_expect === last_value, "bist_expect differs from the value read");
      end
      last_read = bist_ce === 1'b1 && bist_we === 1'b0;
      last_rf_read = bist_rf_re === 1'b1;
      last_value = bist_data;
      if (bist_ce === 1'b1) begin
        check(bist_en === 1'b1, "collar access without bist_en");
        march_op(bist_ops, write, addr, value);
        check(bist_we === write && bist_addr === addr && bist_data === value,
              $sformatf("BIST operation %0d is we=%b addr=%0d data=%b, expected we=%b addr=%0d data=%b",
                        bist_ops, bist_we, bist_addr, bist_data, write, addr, value));
        check(bist_rf_re === (addr < 64 && !write) && bist_rf_we === (addr < 64 && write), "register-file enables wrong");
        if (addr < 64) begin
          check(bist_rf_raddr === addr[5:0] && bist_rf_waddr === addr[5:0] && bist_rf_data === value, "register-file address or data wrong");
          bist_rf_ops = bist_rf_ops + 1;
        end
        bist_ops = bist_ops + 1;
      end else begin
        check(bist_rf_re !== 1'b1 && bist_rf_we !== 1'b1, "register-file access outside the broadcast");
      end
      if (bist_en === 1'b0 && bist_active) begin
        bist_active = 1'b0;
        if (!bist_abort) begin
          check(bist_ops == 2560, $sformatf("BIST ran %0d operations, expected 2560", bist_ops));
          check(bist_rf_ops == 640, $sformatf("BIST ran %0d register-file operations, expected 640", bist_rf_ops));
          bist_runs_checked = bist_runs_checked + 1;
        end
      end
    end else begin
      bist_active = 1'b0;
      last_read = 1'b0;
      last_rf_read = 1'b0;
    end
  end

  // stuck-at faults, applied between clock edges so that every read sees them
  bit fault_hb3;
  bit fault_gr;

  always @(negedge core_clk) begin
    if (fault_hb3) u_hb3.u_mem.mem[77][9] = 1'b1;
    if (fault_gr) u_gr.u_mem.mem[40][3] = 1'b0;
  end

  // the other units, as seen by the sequencer
  task automatic units_idle();
    job_open = 1'b0;
    hdr_valid = 1'b0;
    hdr_error = 1'b0;
    frame_error = 1'b0;
    pkt_end = 1'b0;
    ld_busy = 1'b0;
    factor_done = 1'b0;
    update_done = 1'b0;
    pass_start = 1'b0;
    pass_end = 1'b0;
    unload_done = 1'b0;
    st_taken = 1'b0;
  endtask

  // signals the job driver waits for
  localparam int WAIT_JOB_ACCEPT = 0;
  localparam int WAIT_FACTOR_START = 1;
  localparam int WAIT_ACCESS_START = 2;

  function automatic logic probe(input int which);
    case (which)
      WAIT_JOB_ACCEPT: probe = job_accept;
      WAIT_FACTOR_START: probe = factor_start;
      WAIT_ACCESS_START: probe = dut.u_reg_xfer.start;
      default: probe = 1'b0;
    endcase
  endfunction

  task automatic wait_for(input int which, input int limit, input string name);
    int cycles;
    cycles = 0;
    while (probe(which) !== 1'b1) begin
      core_wait(1);
      cycles = cycles + 1;
      if (cycles > limit) begin
        check(0, $sformatf("%s never came", name));
        $display("sequencer: %0d passed, %0d failed", checks - errors, errors);
        $finish;
      end
    end
  endtask

  // expected registers of the last job
  logic [31:0] expect_job_status;
  logic [31:0] expect_job_steps;
  logic [31:0] expect_perf [6];
  int jobs_done;
  bit in_unload;
  bit sync_header_to_access;

  task automatic run_job(input int kind, input logic [3:0] m, input logic [15:0] id,
                         input logic [14:0] steps, input logic error, input logic [3:0] index, input int passes);
    int t_header;
    int t_error;
    int t_factor_start;
    int t_factor_done;
    int t_unload_start;
    int t_taken;
    int t_first_pass;
    int t_last_pass_end;
    int t_pass;
    int longest;
    int length;
    bit full;
    bit status_only_now;
    logic [127:0] beat;
    logic [127:0] expected;

    factor_starts = 0;
    update_starts = 0;
    stream_starts = 0;
    unload_starts = 0;
    full = (kind == KIND_FULL) || (kind == KIND_NO_STEP);
    t_first_pass = 0;
    t_last_pass_end = 0;
    longest = 0;
    t_error = 0;
    t_factor_start = 0;
    t_factor_done = 0;
    t_unload_start = 0;

    // header
    wait_for(WAIT_JOB_ACCEPT, 20000, "job_accept");
    if (sync_header_to_access) begin
      wait_for(WAIT_ACCESS_START, 2000, "register access");
      core_wait(1);
      check(job_accept === 1'b1, "job_accept dropped before the header");
    end
    t_header = core_cycle;
    hdr_m = m;
    hdr_id = id;
    status_only_now = 1'b0;
    case (kind)
      KIND_HEADER_TLAST_ERROR: begin
        hdr_error = 1'b1;
        pkt_end = 1'b1;
        status_only_now = 1'b1;
      end
      KIND_HEADER_DRAIN_ERROR: begin
        hdr_error = 1'b1;
      end
      KIND_HEADER_TLAST: begin
        hdr_valid = 1'b1;
        frame_error = 1'b1;
        pkt_end = 1'b1;
        status_only_now = 1'b1;
      end
      default: begin
        hdr_valid = 1'b1;
      end
    endcase
    core_wait(1);
    // job_open follows the header pulse a cycle later, so that only the
    // header pulse itself can refuse a BIST request in that cycle
    job_open = !status_only_now;
    hdr_valid = 1'b0;
    hdr_error = 1'b0;
    frame_error = 1'b0;
    pkt_end = 1'b0;
    check(job_accept === 1'b0, "job_accept still high after the header");

    // load or drain
    if (kind == KIND_HEADER_DRAIN_ERROR) begin
      core_wait(random_range(1, 30));
      check(st_valid === 1'b0, "status beat before the drain ends");
      pkt_end = 1'b1;
      job_open = 1'b0;
      core_wait(1);
      pkt_end = 1'b0;
    end else if (kind == KIND_EARLY_TLAST) begin
      core_wait(random_range(1, 40));
      t_error = core_cycle;
      frame_error = 1'b1;
      pkt_end = 1'b1;
      job_open = 1'b0;
      core_wait(1);
      frame_error = 1'b0;
      pkt_end = 1'b0;
    end else if (kind == KIND_MISSING_TLAST) begin
      core_wait(random_range(1, 40));
      t_error = core_cycle;
      frame_error = 1'b1;
      core_wait(1);
      frame_error = 1'b0;
      core_wait(random_range(1, 30));
      check(st_valid === 1'b0, "status beat before the drain ends");
      pkt_end = 1'b1;
      job_open = 1'b0;
      core_wait(1);
      pkt_end = 1'b0;
    end else if (full) begin
      core_wait(random_range(1, 60));
      pkt_end = 1'b1;
      job_open = 1'b0;
      core_wait(1);
      pkt_end = 1'b0;
      ld_busy = 1'b1;
      core_wait(random_range(0, 12));
      ld_busy = 1'b0;
      wait_for(WAIT_FACTOR_START, 100, "factor_start");
      t_factor_start = core_cycle;
      check(job_m === m, "job_m differs from the header");
      core_wait(random_range(2, 80));
      check(factor_starts == 1 && update_starts == 0 && unload_starts == 0, "start pulses during factor");
      t_factor_done = core_cycle;
      factor_done = 1'b1;
      step_valid = (kind == KIND_NO_STEP) ? 15'd0 : steps;
      pivot_error = error;
      pivot_index = index;
      core_wait(1);
      factor_done = 1'b0;

      if (kind == KIND_FULL && steps != 15'd0) begin
        check(update_start === 1'b1 && stream_start === 1'b1 && unload_start === 1'b0, "update_start and stream_start do not follow factor_done");
        for (int pass = 0; pass < passes; pass++) begin
          core_wait(random_range(1, 10));
          t_pass = core_cycle;
          if (pass == 0) t_first_pass = t_pass;
          pass_start = 1'b1;
          core_wait(1);
          pass_start = 1'b0;
          length = random_range(3, 40);
          core_wait(length - 2);
          pass_end = 1'b1;
          t_last_pass_end = core_cycle;
          if (length > longest) longest = length;
          core_wait(1);
          pass_end = 1'b0;
        end
        core_wait(random_range(1, 10));
        check(unload_starts == 0, "unload_start during update");
        update_done = 1'b1;
        core_wait(1);
        update_done = 1'b0;
      end
      check(unload_start === 1'b1, "unload_start does not follow");
      t_unload_start = core_cycle;
      in_unload = 1'b1;
      core_wait(random_range(1, 40) + (sync_header_to_access ? 0 : 300));
      check(st_valid === 1'b0, "status beat before unload_done");
      unload_done = 1'b1;
      core_wait(1);
      unload_done = 1'b0;
    end

    // status beat
    if (status_only_now) begin
      check(st_valid === 1'b1, "status beat does not follow the header error");
    end else begin
      check(st_valid === 1'b1, "status beat does not follow");
    end
    beat = st_data;
    expected = 128'd0;
    expected[127:96] = BEAT_TAG;
    expected[3:0] = m;
    expected[31:16] = id;
    if (kind == KIND_FULL || kind == KIND_NO_STEP) begin
      expected[8] = 1'b1;
      expected[9] = error;
      expected[35:32] = error ? index : 4'd0;
      expected[62:48] = (kind == KIND_NO_STEP) ? 15'd0 : steps;
    end
    expected[10] = (kind == KIND_HEADER_TLAST_ERROR) || (kind == KIND_HEADER_DRAIN_ERROR);
    expected[11] = (kind == KIND_HEADER_TLAST) || (kind == KIND_EARLY_TLAST) || (kind == KIND_MISSING_TLAST);
    check(beat === expected, $sformatf("status beat %032h, expected %032h", beat, expected));
    repeat (random_range(0, 6)) begin
      core_wait(1);
      check(st_valid === 1'b1 && st_data === beat, "status beat changed before it was taken");
    end
    st_taken = 1'b1;
    t_taken = core_cycle;
    core_wait(1);
    st_taken = 1'b0;
    in_unload = 1'b0;
    check(st_valid === 1'b0, "st_valid still high after st_taken");
    check(factor_starts == (full ? 1 : 0), "factor_start count");
    check(unload_starts == (full ? 1 : 0), "unload_start count");
    check(update_starts == stream_starts, "update_start and stream_start differ");
    jobs_done = jobs_done + 1;

    // expected registers
    expect_job_status = expected[31:0];
    expect_job_steps = expected[63:32];
    expect_perf[0] = 32'd0;
    if (full) begin
      expect_perf[0] = t_factor_start - t_header - 1;
    end else if (kind == KIND_EARLY_TLAST || kind == KIND_MISSING_TLAST) begin
      expect_perf[0] = t_error - t_header;
    end
    expect_perf[1] = full ? (t_factor_done - t_factor_start + 1) : 0;
    expect_perf[2] = (t_first_pass != 0) ? (t_last_pass_end - t_first_pass + 1) : 0;
    expect_perf[3] = full ? (t_taken - t_unload_start + 1) : 0;
    expect_perf[4] = longest;
    expect_perf[5] = (t_first_pass != 0) ? passes : 0;
  endtask

  task automatic check_job_registers(input logic [15:0] job_count);
    expect_read(REG_JOB_STATUS, expect_job_status, "JOB_STATUS");
    expect_read(REG_JOB_STEPS, expect_job_steps, "JOB_STEPS");
    expect_read(REG_PERF_LOAD, expect_perf[0], "PERF_LOAD");
    expect_read(REG_PERF_FACTOR, expect_perf[1], "PERF_FACTOR");
    expect_read(REG_PERF_UPDATE, expect_perf[2], "PERF_UPDATE");
    expect_read(REG_PERF_UNLOAD, expect_perf[3], "PERF_UNLOAD");
    expect_read(REG_PERF_PASS, expect_perf[4], "PERF_PASS");
    expect_read(REG_PERF_PASSES, expect_perf[5], "PERF_PASSES");
    expect_read(REG_STATUS, {job_count, 16'd0}, "STATUS");
  endtask

  task automatic clear_irq();
    apb_wait(12);
    expect_write(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after clear");
  endtask

  // resets
  task automatic reset_both();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_PS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    units_idle();
    apb_wait(4);
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #(RESET_PS);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    apb_rst_n = 1'b0;
    #(RESET_PS);
    apb_rst_n = 1'b1;
  endtask

  task automatic watch_no_irq(input int cycles, input string name);
    repeat (cycles) begin
      apb_wait(1);
      check(irq_done === 1'b0, $sformatf("irq_done high after %s", name));
    end
  endtask

  //--------------------------------------------------------------------
  // register map
  task automatic test_register_map();
    logic [31:0] rdata;
    logic error;
    int waits;
    logic [11:0] bad [12];

    $display("register map");
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CONFIG, 32'h0000_0F64, "CONFIG");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    expect_read(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    expect_read(REG_STATUS, 32'd0, "STATUS");
    expect_read(REG_JOB_STATUS, 32'd0, "JOB_STATUS");
    expect_read(REG_JOB_STEPS, 32'd0, "JOB_STEPS");
    expect_read(REG_BIST_CTRL, 32'd0, "BIST_CTRL");
    expect_read(REG_BIST_STATUS, 32'd0, "BIST_STATUS");
    expect_read(REG_PERF_LOAD, 32'd0, "PERF_LOAD");
    expect_read(REG_PERF_FACTOR, 32'd0, "PERF_FACTOR");
    expect_read(REG_PERF_UPDATE, 32'd0, "PERF_UPDATE");
    expect_read(REG_PERF_UNLOAD, 32'd0, "PERF_UNLOAD");
    expect_read(REG_PERF_PASS, 32'd0, "PERF_PASS");
    expect_read(REG_PERF_PASSES, 32'd0, "PERF_PASSES");

    // wait states
    apb_access(1'b0, REG_ID, 32'd0, rdata, error, waits);
    check(waits == 0, "ID read has wait states");
    apb_access(1'b1, REG_IRQ_ENABLE, 32'd0, rdata, error, waits);
    check(waits == 0, "IRQ_ENABLE write has wait states");
    apb_access(1'b0, REG_PERF_LOAD, 32'd0, rdata, error, waits);
    check(waits >= 3 && waits <= 8, $sformatf("core register read took %0d wait states", waits));

    // read-only registers ignore writes
    expect_write(REG_ID, 32'hFFFF_FFFF, "ID");
    expect_write(REG_CONFIG, 32'hFFFF_FFFF, "CONFIG");
    expect_write(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
    expect_write(REG_JOB_STATUS, 32'hFFFF_FFFF, "JOB_STATUS");
    expect_write(REG_JOB_STEPS, 32'hFFFF_FFFF, "JOB_STEPS");
    expect_write(REG_BIST_STATUS, 32'hFFFF_FFFF, "BIST_STATUS");
    expect_write(REG_PERF_LOAD, 32'hFFFF_FFFF, "PERF_LOAD");
    expect_write(REG_PERF_FACTOR, 32'hFFFF_FFFF, "PERF_FACTOR");
    expect_write(REG_PERF_UPDATE, 32'hFFFF_FFFF, "PERF_UPDATE");
    expect_write(REG_PERF_UNLOAD, 32'hFFFF_FFFF, "PERF_UNLOAD");
    expect_write(REG_PERF_PASS, 32'hFFFF_FFFF, "PERF_PASS");
    expect_write(REG_PERF_PASSES, 32'hFFFF_FFFF, "PERF_PASSES");
    expect_write(REG_BIST_CTRL, 32'hFFFF_FFFE, "BIST_CTRL");
    expect_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_read(REG_ID, ID_VALUE, "ID after write");
    expect_read(REG_CONFIG, 32'h0000_0F64, "CONFIG after write");
    expect_read(REG_STATUS, 32'd0, "STATUS after write");
    expect_read(REG_JOB_STATUS, 32'd0, "JOB_STATUS after write");
    expect_read(REG_BIST_STATUS, 32'd0, "BIST_STATUS after write");
    expect_read(REG_PERF_PASSES, 32'd0, "PERF_PASSES after write");
    expect_read(REG_BIST_CTRL, 32'd0, "BIST_CTRL after write");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after write");
    check(bist_en === 1'b0, "BIST started by a write of zero");

    // IRQ_ENABLE
    expect_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, "IRQ_ENABLE");
    expect_read(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    expect_write(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    expect_read(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    expect_write(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");

    // unmapped and unaligned addresses
    bad[0] = 12'h008;
    bad[1] = 12'h00C;
    bad[2] = 12'h018;
    bad[3] = 12'h02C;
    bad[4] = 12'h038;
    bad[5] = 12'h058;
    bad[6] = 12'h0A0;
    bad[7] = 12'h114;
    bad[8] = 12'hFFC;
    bad[9] = 12'h001;
    bad[10] = 12'h016;
    bad[11] = 12'h023;
    foreach (bad[i]) begin
      apb_access(1'b0, bad[i], 32'd0, rdata, error, waits);
      check(error === 1'b1 && rdata === 32'd0 && waits == 0, $sformatf("read of 0x%03h: PSLVERR %b, data 0x%08h, %0d waits", bad[i], error, rdata, waits));
      apb_access(1'b1, bad[i], 32'hFFFF_FFFF, rdata, error, waits);
      check(error === 1'b1 && waits == 0, $sformatf("write of 0x%03h: PSLVERR %b", bad[i], error));
    end
    expect_read(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after bad writes");
    expect_read(REG_BIST_STATUS, 32'd0, "BIST_STATUS after bad writes");
    check(bist_en === 1'b0, "BIST started by a bad write");
  endtask

  //--------------------------------------------------------------------
  // jobs and the done interrupt
  task automatic test_jobs();
    logic [31:0] rdata;
    logic error;
    logic [31:0] previous_status;
    logic [31:0] previous_load;

    $display("jobs");
    jobs_done = 0;
    expect_write(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");

    run_job(KIND_FULL, 4'd15, 16'hBEEF, 15'h7FFF, 1'b0, 4'd0, 3);
    check_job_registers(16'd1);
    apb_wait(12);
    expect_read(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a job");
    check(irq_done === 1'b1, "irq_done low after a job");
    clear_irq();
    apb_wait(1);
    check(irq_done === 1'b0, "irq_done high after the clear");

    // registers change only when the status beat transfers
    previous_status = expect_job_status;
    previous_load = expect_perf[0];
    fork
      run_job(KIND_FULL, 4'd5, 16'h1234, 15'h0015, 1'b1, 4'd1, 2);
      begin
        wait (in_unload == 1'b1);
        expect_read(REG_JOB_STATUS, previous_status, "JOB_STATUS before the status beat");
        expect_read(REG_PERF_LOAD, previous_load, "PERF_LOAD before the status beat");
        apb_read(REG_STATUS, rdata, error);
        check(rdata[6:4] == 3'(PHASE_UNLOAD) && rdata[0] == 1'b1, $sformatf("STATUS in unload reads 0x%08h", rdata));
      end
    join
    check_job_registers(16'd2);
    clear_irq();

    run_job(KIND_NO_STEP, 4'd3, 16'h0003, 15'd0, 1'b1, 4'd0, 0);
    check_job_registers(16'd3);
    run_job(KIND_HEADER_TLAST_ERROR, 4'd0, 16'hE001, 15'd0, 1'b0, 4'd0, 0);
    check_job_registers(16'd4);
    run_job(KIND_HEADER_DRAIN_ERROR, 4'd9, 16'hE002, 15'd0, 1'b0, 4'd0, 0);
    check_job_registers(16'd5);
    run_job(KIND_HEADER_TLAST, 4'd2, 16'hE003, 15'd0, 1'b0, 4'd0, 0);
    check_job_registers(16'd6);
    run_job(KIND_EARLY_TLAST, 4'd7, 16'hE004, 15'd0, 1'b0, 4'd0, 0);
    check_job_registers(16'd7);
    run_job(KIND_MISSING_TLAST, 4'd1, 16'hE005, 15'd0, 1'b0, 4'd0, 0);
    check_job_registers(16'd8);
    run_job(KIND_FULL, 4'd1, 16'h0001, 15'h0001, 1'b0, 4'd0, 1);
    check_job_registers(16'd9);
    apb_wait(12);
    expect_read(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after several jobs");
    clear_irq();

    // a status bit with its enable off does not raise irq_done
    expect_write(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    run_job(KIND_HEADER_TLAST_ERROR, 4'd4, 16'h0004, 15'd0, 1'b0, 4'd0, 0);
    apb_wait(12);
    expect_read(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS with DONE masked");
    check(irq_done === 1'b0, "irq_done high with its enable off");
    expect_write(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    check(irq_done === 1'b1, "irq_done does not follow the new enable");
    clear_irq();
  endtask

  //--------------------------------------------------------------------
  // W1C clear in the same cycle as a set: the set wins
  task automatic test_irq_race();
    logic [31:0] rdata;
    logic error;
    int count_same;
    int count_before;
    int count_after;
    bit expect_set;

    $display("IRQ_STATUS set against clear");
    count_same = 0;
    count_before = 0;
    count_after = 0;
    for (int delay = 0; delay < 140; delay++) begin
      done_set_cycle = -1;
      done_clear_cycle = -2;
      fork
        begin
          core_wait(delay);
          run_job(KIND_HEADER_TLAST_ERROR, 4'd1, 16'h0100, 15'd0, 1'b0, 4'd0, 0);
        end
        begin
          apb_wait(3);
          expect_write(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS");
        end
      join
      apb_wait(14);
      apb_read(REG_IRQ_STATUS, rdata, error);
      if (done_set_cycle == done_clear_cycle) count_same = count_same + 1;
      else if (done_set_cycle < done_clear_cycle) count_before = count_before + 1;
      else count_after = count_after + 1;
      expect_set = done_set_cycle >= done_clear_cycle;
      check(rdata[0] === expect_set, $sformatf("IRQ_STATUS.DONE %b with set in apb cycle %0d and clear in %0d", rdata[0], done_set_cycle, done_clear_cycle));
      expect_write(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS");
    end
    $display("  set before clear %0d, same cycle %0d, after %0d", count_before, count_same, count_after);
    check(count_same > 0 && count_before > 0 && count_after > 0, "the sweep missed a case of set against clear");
  endtask

  //--------------------------------------------------------------------
  // BIST
  task automatic wait_bist_idle();
    logic [31:0] rdata;
    logic error;
    int polls;
    polls = 0;
    rdata = 32'h2;
    while (rdata[1]) begin
      apb_wait(20);
      apb_read(REG_STATUS, rdata, error);
      polls = polls + 1;
      check(polls < 100, "BIST does not end");
      if (polls >= 100) break;
    end
  endtask

  task automatic bist_run(input logic [7:0] expected_fail, input string name);
    logic [31:0] rdata;
    logic error;
    int runs_before;
    runs_before = bist_runs_checked;
    expect_write(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
    apb_read(REG_STATUS, rdata, error);
    check(rdata[1] === 1'b1 && rdata[6:4] == 3'(PHASE_BIST), $sformatf("%s: STATUS 0x%08h after the start", name, rdata));
    wait_bist_idle();
    check(bist_runs_checked == runs_before + 1, $sformatf("%s: the collar monitor saw no complete run", name));
    expect_read(REG_BIST_STATUS, {16'd0, expected_fail, 5'd0, 1'b0, expected_fail == 8'd0, 1'b1}, {name, " BIST_STATUS"});
    apb_wait(12);
    expect_read(REG_IRQ_STATUS, 32'h2, {name, " IRQ_STATUS"});
    clear_irq();
  endtask

  task automatic test_bist();
    logic [31:0] rdata;
    logic error;
    logic [31:0] status_before;

    $display("BIST");
    expect_write(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    bist_abort = 1'b0;
    bist_run(8'h00, "clean macros");
    fault_hb3 = 1'b1;
    bist_run(8'h08, "HB3 stuck-at-1");
    fault_hb3 = 1'b0;
    fault_gr = 1'b1;
    bist_run(8'h80, "GR stuck-at-0");
    fault_gr = 1'b0;

    // refused while a job is open
    apb_read(REG_BIST_STATUS, status_before, error);
    fork
      run_job(KIND_FULL, 4'd2, 16'h0B01, 15'h0003, 1'b0, 4'd0, 2);
      begin
        wait (job_open === 1'b1);
        expect_write(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
        expect_read(REG_BIST_STATUS, status_before | 32'h4, "BIST_STATUS refused during a job");
        check(bist_en === 1'b0 && in_hold === 1'b0, "BIST started during a job");
      end
    join
    apb_wait(12);
    clear_irq();

    // refused while a run goes on; the run completes
    expect_write(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
    apb_wait(30);
    expect_write(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
    apb_read(REG_BIST_STATUS, rdata, error);
    check(rdata[2] === 1'b1, "second request during a run not refused");
    wait_bist_idle();
    expect_read(REG_BIST_STATUS, 32'h7, "BIST_STATUS after a run with a refused request");
    clear_irq();

    // a header in the cycle the request is evaluated wins
    sync_header_to_access = 1'b1;
    fork
      run_job(KIND_FULL, 4'd3, 16'h0B02, 15'h0001, 1'b0, 4'd0, 1);
      begin
        apb_wait(2);
        expect_write(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
        check(bist_en === 1'b0, "BIST accepted against a header in the same cycle");
      end
    join
    sync_header_to_access = 1'b0;
    expect_read(REG_BIST_STATUS, 32'h7, "BIST_STATUS after losing to a header");
    apb_wait(12);
    clear_irq();

    // an accepted request clears REFUSED
    bist_run(8'h00, "after refusals");
  endtask

  //--------------------------------------------------------------------
  // BIST clock gate: shut while the engine is idle, open in a run and
  // whenever scan_en is high
  int bist_clock_edges;

  always @(posedge dut.u_bist.gclk) begin
    bist_clock_edges = bist_clock_edges + 1;
  end

  task automatic expect_bist_clock(input int cycles, input int expected, input string name);
    int first;
    first = bist_clock_edges;
    core_wait(cycles);
    check(bist_clock_edges - first == expected,
          $sformatf("BIST clock %s: %0d edges in %0d core cycles, expected %0d", name, bist_clock_edges - first, cycles, expected));
  endtask

  task automatic test_bist_clock();
    $display("BIST clock gate");
    expect_bist_clock(200, 0, "idle");

    expect_write(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
    wait (bist_en === 1'b1);
    #1;
    expect_bist_clock(2000, 2000, "in a run");
    wait_bist_idle();
    clear_irq();
    expect_bist_clock(200, 0, "idle after a run");

    scan_en = 1'b1;
    core_wait(2);
    expect_bist_clock(100, 100, "idle with scan_en high");
    scan_en = 1'b0;
    core_wait(2);
    expect_bist_clock(100, 0, "idle after scan_en falls");
  endtask

  // The drain count is read only in a run and every start clears it, so
  // its reset value never reaches a port and is read directly.
  task automatic check_bist_reset(input string name);
    check(dut.u_bist.issuing === 1'b0 && dut.u_bist.drain === 2'd0,
          $sformatf("BIST sequence after %s: issuing %b, drain %0d, expected 0 and 0", name, dut.u_bist.issuing, dut.u_bist.drain));
  endtask

  //--------------------------------------------------------------------
  // core reset in each cycle of a core-register handshake
  task automatic test_reset_in_handshake(input bit write);
    logic [31:0] rdata;
    logic error;
    int waits;
    int errored;
    int answered;

    $display("core reset during a %s handshake", write ? "write" : "read");
    errored = 0;
    answered = 0;
    bist_abort = 1'b1;
    for (int delay = 0; delay < 90000; delay += 1300) begin
      run_job(KIND_HEADER_TLAST_ERROR, 4'd1, 16'h0200, 15'd0, 1'b0, 4'd0, 0);
      apb_wait(12);
      expect_write(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS");
      fork
        apb_access(write, write ? REG_BIST_CTRL : REG_STATUS, 32'h1, rdata, error, waits);
        begin
          #(delay);
          core_rst_n = 1'b0;
          units_idle();
          #(RESET_PS);
          core_rst_n = 1'b1;
        end
      join
      if (error === 1'b1) begin
        errored = errored + 1;
        check(rdata === 32'd0, $sformatf("read with PSLVERR returns 0x%08h", rdata));
      end else begin
        answered = answered + 1;
        if (!write) begin
          check(rdata === 32'h0001_0000, $sformatf("read without PSLVERR returns 0x%08h (reset %0d ps into the access)", rdata, delay));
        end
      end
      check(error !== 1'bx && waits < 40, "access did not end cleanly");
      apb_wait(12);
      expect_read(REG_STATUS, 32'd0, "STATUS after the core reset");
      expect_read(REG_BIST_STATUS, 32'd0, "BIST_STATUS after the core reset");
      expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the core reset");
    end
    bist_abort = 1'b0;
    $display("  %0d ended with PSLVERR, %0d answered", errored, answered);
    check(errored > 0 && answered > 0, "the sweep did not reach both outcomes");
  endtask

  //--------------------------------------------------------------------
  // a reset of either domain alone raises no interrupt
  task automatic test_reset_alone();
    $display("each reset alone after odd and even job counts");
    expect_write(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    for (int jobs = 1; jobs <= 4; jobs++) begin
      repeat (jobs) run_job(KIND_HEADER_TLAST_ERROR, 4'd1, 16'h0300, 15'd0, 1'b0, 4'd0, 0);
      clear_irq();
      core_reset_pulse();
      watch_no_irq(40, "a core reset");
      expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after a core reset alone");
      expect_read(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE kept over a core reset");

      repeat (jobs) run_job(KIND_HEADER_TLAST_ERROR, 4'd1, 16'h0301, 15'd0, 1'b0, 4'd0, 0);
      clear_irq();
      apb_reset_pulse();
      apb_wait(3);
      expect_write(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
      watch_no_irq(40, "an APB reset");
      expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after an APB reset alone");
      expect_read(REG_STATUS, {16'(jobs), 16'd0}, "STATUS kept over an APB reset");
    end

    // a job and a BIST run that finish while the APB side is in reset
    apb_rst_n = 1'b0;
    run_job(KIND_HEADER_TLAST_ERROR, 4'd1, 16'h0302, 15'd0, 1'b0, 4'd0, 0);
    core_wait(100);
    apb_rst_n = 1'b1;
    apb_wait(3);
    expect_write(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    watch_no_irq(20, "a job in APB reset");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after a job in APB reset");

    expect_write(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
    apb_wait(2);
    apb_rst_n = 1'b0;
    #(3500000);
    apb_rst_n = 1'b1;
    apb_wait(3);
    expect_write(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    watch_no_irq(20, "a BIST run in APB reset");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after a BIST run in APB reset");
    expect_read(REG_BIST_STATUS, 32'h3, "BIST_STATUS after a BIST run in APB reset");
  endtask

  //--------------------------------------------------------------------
  // resets in mid-activity, and accesses right after a reset
  task automatic test_reset_activity();
    logic [31:0] rdata;
    logic error;
    int waits;
    int edges;

    $display("resets in mid-activity");
    expect_write(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");

    // core reset in the factor phase
    wait_for(WAIT_JOB_ACCEPT, 100, "job_accept");
    hdr_m = 4'd6;
    hdr_id = 16'h0400;
    hdr_valid = 1'b1;
    job_open = 1'b1;
    core_wait(1);
    hdr_valid = 1'b0;
    core_wait(20);
    pkt_end = 1'b1;
    job_open = 1'b0;
    core_wait(1);
    pkt_end = 1'b0;
    wait_for(WAIT_FACTOR_START, 100, "factor_start");
    core_wait(random_range(1, 20));
    #(random_range(2, 1100));
    // a longer reset than the minimum, to fit the accesses made during it
    core_rst_n = 1'b0;
    fork
      begin
        #(300000);
        core_rst_n = 1'b1;
      end
    join_none
    edges = 0;
    while (edges < 3) begin
      @(posedge core_clk);
      edges = edges + 1;
    end
    #1;
    units_idle();
    repeat (60) begin
      check(core_rst === 1'b1 && job_accept === 1'b0 && in_hold === 1'b0 && st_valid === 1'b0 && bist_en === 1'b0 && factor_start === 1'b0 && unload_start === 1'b0,
            "control outputs not idle in core reset");
      core_wait(1);
    end
    apb_read(REG_STATUS, rdata, error);
    check(error === 1'b1 && rdata === 32'd0, "core register read during core reset without PSLVERR");
    apb_access(1'b0, REG_PERF_LOAD, 32'd0, rdata, error, waits);
    check(error === 1'b1 && waits == 0, "core register access during core reset does not end at once with PSLVERR");
    apb_access(1'b0, REG_ID, 32'd0, rdata, error, waits);
    check(error === 1'b0 && rdata === ID_VALUE, "ID read during core reset");
    wait (core_rst_n === 1'b1);
    watch_no_irq(20, "a core reset in mid-job");
    expect_read(REG_STATUS, 32'd0, "STATUS after a core reset in mid-job");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after a core reset in mid-job");
    run_job(KIND_FULL, 4'd4, 16'h0401, 15'h000F, 1'b0, 4'd0, 4);
    check_job_registers(16'd1);
    clear_irq();

    // core reset in a BIST run
    bist_abort = 1'b1;
    expect_write(REG_BIST_CTRL, 32'h1, "BIST_CTRL");
    apb_wait(50);
    core_reset_pulse();
    check_bist_reset("a core reset in a run");
    apb_wait(400);
    check(bist_en === 1'b0, "BIST still running after a core reset");
    expect_read(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a core reset in a run");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after a core reset in a BIST run");
    bist_abort = 1'b0;

    // accesses in the first APB cycle after each reset
    apb_wait(1);
    fork
      core_reset_pulse();
    join_none
    apb_wait(9);
    wait (core_rst_n === 1'b1);
    apb_wait(1);
    apb_access(1'b0, REG_STATUS, 32'd0, rdata, error, waits);
    check(error === 1'b1 ? rdata === 32'd0 : rdata === 32'd0, "first read after a core reset");
    expect_read(REG_STATUS, 32'd0, "STATUS after a core reset");

    run_job(KIND_HEADER_TLAST_ERROR, 4'd1, 16'h0500, 15'd0, 1'b0, 4'd0, 0);
    apb_rst_n = 1'b0;
    #(RESET_PS);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    apb_access(1'b0, REG_ID, 32'd0, rdata, error, waits);
    check(error === 1'b0 && rdata === ID_VALUE, "first read after an APB reset");
    apb_rst_n = 1'b0;
    #(RESET_PS);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    apb_access(1'b0, REG_STATUS, 32'd0, rdata, error, waits);
    check(error === 1'b0 && rdata === 32'h0001_0000, "first core read after an APB reset");

    // both together at the minimum length
    reset_both();
    apb_wait(6);
    expect_read(REG_STATUS, 32'd0, "STATUS after both resets");
    expect_read(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after both resets");
    expect_read(REG_PERF_PASSES, 32'd0, "PERF_PASSES after both resets");
    watch_no_irq(10, "both resets");
  endtask

  //--------------------------------------------------------------------
  initial begin
    seed = run_seed();
    errors = 0;
    checks = 0;
    jobs_done = 0;
    in_unload = 1'b0;
    sync_header_to_access = 1'b0;
    bist_abort = 1'b0;
    bist_active = 1'b0;
    bist_runs_checked = 0;
    bist_clock_edges = 0;
    last_read = 1'b0;
    last_rf_read = 1'b0;
    last_value = 1'b0;
    fault_hb3 = 1'b0;
    fault_gr = 1'b0;
    scan_en = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    hdr_m = 4'd0;
    hdr_id = 16'd0;
    step_valid = 15'd0;
    pivot_error = 1'b0;
    pivot_index = 4'd0;
    units_idle();
    $display("seed %0d, core clock offset %0d ps, APB clock offset %0d ps", run_seed(), core_offset, apb_offset);

    reset_both();
    check(^{apb_prdata, apb_pready, apb_pslverr, irq_done, core_rst, in_hold, job_accept, factor_start, job_m,
            stream_start, update_start, unload_start, st_valid, st_data, bist_en, bist_ce, bist_we, bist_cmp,
            bist_rf_re, bist_rf_we, bist_rf_cmp} !== 1'bx, "a control output is unknown after reset");
    check_bist_reset("both resets");
    test_register_map();
    test_jobs();
    test_irq_race();
    test_bist();
    test_bist_clock();
    test_reset_in_handshake(1'b0);
    test_reset_in_handshake(1'b1);
    reset_both();
    test_reset_alone();
    test_reset_activity();

    $display("sequencer: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  // watchdog
  initial begin
    #(400_000_000);
    check(0, "simulation time limit");
    $display("sequencer: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
