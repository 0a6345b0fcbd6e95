// Self-checking unit test of the marg_job_ctrl performance counters over long and uneven update passes
module tb_job_ctrl;

  import marg_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         access = 1'b0;
  logic [4:0]   access_addr = '0;
  logic         access_write = 1'b0;
  logic         access_wdata = 1'b0;
  logic [31:0]  access_rdata;
  logic         in_hold;
  logic         job_accept;
  logic         job_open = 1'b0;
  logic         hdr_valid = 1'b0;
  logic         hdr_error = 1'b0;
  logic [3:0]   hdr_m = '0;
  logic [15:0]  hdr_id = '0;
  logic         frame_error = 1'b0;
  logic         pkt_end = 1'b0;
  logic         ld_busy = 1'b0;
  logic         factor_start;
  logic [3:0]   job_m;
  logic         factor_done = 1'b0;
  logic [14:0]  step_valid = '0;
  logic         pivot_error = 1'b0;
  logic [3:0]   pivot_index = '0;
  logic         stream_start;
  logic         update_start;
  logic         update_done = 1'b0;
  logic         pass_start = 1'b0;
  logic         pass_end = 1'b0;
  logic         unload_start;
  logic         unload_done = 1'b0;
  logic         st_valid;
  logic [127:0] st_data;
  logic         st_taken = 1'b0;
  logic         bist_start;
  logic         bist_done = 1'b0;
  logic [7:0]   bist_fail = '0;
  logic         job_done;
  logic         bist_finished;

  marg_job_ctrl u_dut (
    .clk(clk),
    .rst(rst),
    .access(access),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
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
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .job_done(job_done),
    .bist_finished(bist_finished)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int edge_count = 0;

  // Inputs change one time unit after the edge, so every edge counted here
  // is an edge at which the unit samples them.
  task automatic step(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      edge_count++;
    end
  endtask

  task automatic wait_for_high(ref logic signal, input string name);
    int waited;
    waited = 0;
    while (signal !== 1'b1) begin
      step(1);
      waited++;
      if (waited > 1000) begin
        $display("FAIL %s never came", name);
        $fatal(1);
      end
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    access_addr = address[6:2];
    #1;
    checks++;
    if (access_rdata !== expected) begin
      $display("FAIL %s reads %0d (0x%08h), expected %0d (0x%08h)", name, access_rdata, access_rdata, expected, expected);
      errors++;
    end
  endtask

  // One job through every phase, with the update passes at the lengths
  // given, counted from the pass_start edge to the pass_end edge.
  task automatic run_job(input logic [15:0] id, input int lengths [], input int gap);
    int first_start;
    int last_end;
    int longest;

    wait_for_high(job_accept, "job_accept");
    hdr_valid = 1'b1;
    hdr_m = 4'd15;
    hdr_id = id;
    job_open = 1'b1;
    step(1);
    hdr_valid = 1'b0;
    step(5);
    pkt_end = 1'b1;
    job_open = 1'b0;
    step(1);
    pkt_end = 1'b0;

    wait_for_high(factor_start, "factor_start");
    step(20);
    factor_done = 1'b1;
    step_valid = 15'h7FFF;
    step(1);
    factor_done = 1'b0;

    longest = 0;
    foreach (lengths[pass]) begin
      step(gap);
      if (pass == 0) first_start = edge_count + 1;
      pass_start = 1'b1;
      step(1);
      pass_start = 1'b0;
      step(lengths[pass] - 2);
      pass_end = 1'b1;
      step(1);
      last_end = edge_count;
      pass_end = 1'b0;
      if (lengths[pass] > longest) longest = lengths[pass];
    end
    step(gap);
    update_done = 1'b1;
    step(1);
    update_done = 1'b0;

    wait_for_high(unload_start, "unload_start");
    step(30);
    unload_done = 1'b1;
    step(1);
    unload_done = 1'b0;
    wait_for_high(st_valid, "st_valid");
    st_taken = 1'b1;
    step(1);
    st_taken = 1'b0;
    step(3);

    expect_register(REG_PERF_UPDATE, 32'(last_end - first_start + 1), $sformatf("job %04h PERF_UPDATE", id));
    expect_register(REG_PERF_PASS, 32'(longest), $sformatf("job %04h PERF_PASS", id));
    expect_register(REG_PERF_PASSES, 32'(lengths.size()), $sformatf("job %04h PERF_PASSES", id));
    $display("job %04h: %0d passes, longest %0d cycles, span %0d cycles", id, lengths.size(), longest, last_end - first_start + 1);
  endtask

  initial begin
    int short_passes [];
    int long_passes [];

    step(4);
    rst = 1'b0;
    step(2);

    // longest pass first, then shorter ones
    short_passes = '{40, 23, 7, 12};
    run_job(16'h0001, short_passes, 3);

    // a span past 2^20 cycles, with the longest pass in the middle
    long_passes = '{300, (1 << 20) + 500, 35};
    run_job(16'h0002, long_passes, 9);

    if (errors == 0) begin
      $display("PASS tb_job_ctrl, %0d register checks", checks);
      $finish;
    end else begin
      $display("FAIL tb_job_ctrl: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
