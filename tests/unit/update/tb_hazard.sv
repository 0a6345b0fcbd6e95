// Self-checking unit test of marg_hazard against a queue of words in flight
module tb_hazard;

  localparam int DEPTH = 9;
  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [4:0]  bank_write = '0;
  logic        update_valid = 1'b0;
  logic        update_gr = 1'b0;
  logic [10:0] update_word = '0;
  logic [4:0]  update_bank = 5'b00001;
  logic        update_stall;
  logic        unload_valid = 1'b0;
  logic        unload_gr = 1'b0;
  logic [10:0] unload_word = '0;
  logic [4:0]  unload_bank = 5'b00001;
  logic        unload_stall;

  marg_hazard #(
    .DEPTH(DEPTH)
  ) u_dut (
    .clk(clk),
    .rst(rst),
    .bank_write(bank_write),
    .update_valid(update_valid),
    .update_gr(update_gr),
    .update_word(update_word),
    .update_bank(update_bank),
    .update_stall(update_stall),
    .unload_valid(unload_valid),
    .unload_gr(unload_gr),
    .unload_word(unload_word),
    .unload_bank(unload_bank),
    .unload_stall(unload_stall)
  );

  always #5 clk = ~clk;

  // model: update reads taken in the last DEPTH cycles, newest first
  bit          model_valid [DEPTH];
  bit          model_gr [DEPTH];
  logic [10:0] model_word [DEPTH];
  int          errors = 0;
  int          word_hits = 0;
  int          bank_hits = 0;
  int          unload_hits = 0;

  function automatic bit in_flight(input bit gr, input logic [10:0] word);
    bit hit;
    hit = 1'b0;
    for (int age = 0; age < DEPTH; age++) begin
      if (model_valid[age] && model_gr[age] == gr && model_word[age] == word) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic bit bank_busy(input bit gr, input logic [4:0] bank);
    return !gr && (bank & bank_write) != 0;
  endfunction

  task automatic shift_model(input bit taken);
    for (int age = DEPTH - 1; age > 0; age--) begin
      model_valid[age] = model_valid[age-1];
      model_gr[age] = model_gr[age-1];
      model_word[age] = model_word[age-1];
    end
    model_valid[0] = taken;
    model_gr[0] = update_gr;
    model_word[0] = update_word;
  endtask

  // One lookup on each port against the words now in flight, with no bank
  // write. expected is what a correct tracker answers, and the model must
  // agree with it, so that a broken model cannot hide a broken tracker.
  int directed_checks = 0;
  int directed_errors = 0;

  task automatic probe(input bit gr, input logic [10:0] word, input bit expected, input string what);
    #1;
    bank_write = '0;
    update_valid = 1'b1;
    update_gr = gr;
    update_word = word;
    unload_valid = 1'b1;
    unload_gr = gr;
    unload_word = word;
    #1;
    if (in_flight(gr, word) != expected) begin
      $display("FAIL model: %s, word 0x%03h gr %0d", what, word, gr);
      errors++;
    end
    if (update_stall !== expected || unload_stall !== expected) begin
      if (directed_errors < 10) begin
        $display("FAIL %s: word 0x%03h gr %0d, update stall %b unload stall %b, expected %b", what, word, gr, update_stall, unload_stall, expected);
      end
      directed_errors++;
      errors++;
    end
    directed_checks++;
  endtask

  task automatic idle_cycle();
    #1;
    bank_write = '0;
    update_valid = 1'b0;
    unload_valid = 1'b0;
    @(posedge clk);
    shift_model(1'b0);
  endtask

  initial begin
    int seed;
    bit expected_update;
    bit expected_unload;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int age = 0; age < DEPTH; age++) begin
      model_valid[age] = 1'b0;
    end
    repeat (2) @(posedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // a small word range, so that repeats inside the window are common
      #1;
      bank_write = 5'($urandom_range(31)) & 5'($urandom_range(31));
      update_valid = ($urandom_range(3) != 0);
      update_gr = ($urandom_range(7) == 0);
      update_word = 11'($urandom_range(23));
      update_bank = 5'b00001 << $urandom_range(4);
      unload_valid = ($urandom_range(1) != 0);
      unload_gr = ($urandom_range(7) == 0);
      unload_word = 11'($urandom_range(23));
      unload_bank = 5'b00001 << $urandom_range(4);
      #1;
      expected_update = update_valid && (in_flight(update_gr, update_word) || bank_busy(update_gr, update_bank));
      expected_unload = unload_valid && (in_flight(unload_gr, unload_word) || bank_busy(unload_gr, unload_bank));
      if (update_stall !== expected_update || unload_stall !== expected_unload) begin
        if (errors < 10) begin
          $display("FAIL cycle %0d: stalls %b %b expected %b %b", cycle, update_stall, unload_stall, expected_update, expected_unload);
        end
        errors++;
      end
      if (update_stall && bank_busy(update_gr, update_bank)) begin
        bank_hits++;
      end else if (update_stall) begin
        word_hits++;
      end
      if (unload_stall && in_flight(unload_gr, unload_word)) begin
        unload_hits++;
      end
      @(posedge clk);
      shift_model(update_valid && !expected_update);
    end

    // Every age against every word bit, with the bit clear and set in the
    // word in flight. The random words above never set bits 5 to 10.
    for (int age = 0; age < DEPTH; age++) begin
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        for (int level = 0; level < 2; level++) begin
          logic [10:0] word;
          bit          gr;
          repeat (DEPTH) idle_cycle();
          word = 11'($urandom_range(2047));
          word[bit_index] = level[0];
          gr = 1'($urandom_range(1));

          #1;
          update_valid = 1'b1;
          update_gr = gr;
          update_word = word;
          #1;
          if (update_stall !== 1'b0) begin
            $display("FAIL update read of word 0x%03h stalled with nothing in flight", word);
            errors++;
          end
          @(posedge clk);
          shift_model(1'b1);
          repeat (age) idle_cycle();

          probe(gr, word, 1'b1, $sformatf("lookup of the word in flight at age %0d", age));
          probe(gr, word ^ (11'd1 << bit_index), 1'b0, $sformatf("lookup differing in bit %0d from the word at age %0d", bit_index, age));
          probe(!gr, word, 1'b0, $sformatf("lookup of the other array than the word at age %0d", age));
          idle_cycle();
        end
      end
    end

    // every stall cause must have been seen
    if (word_hits == 0 || bank_hits == 0 || unload_hits == 0) begin
      $display("FAIL stall causes not covered: %0d word, %0d bank, %0d unload", word_hits, bank_hits, unload_hits);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_hazard, %0d cycles, update stalls %0d on words in flight and %0d on bank writes, unload stalls %0d on words in flight, %0d directed lookups", CYCLES, word_hits, bank_hits, unload_hits, directed_checks);
      $finish;
    end else begin
      $display("FAIL tb_hazard: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
