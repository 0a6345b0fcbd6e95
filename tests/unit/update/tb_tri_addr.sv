// Self-checking unit test of marg_tri_addr over whole triangles of several sizes
module tri_addr_case #(
  parameter int ROWS = 96
) (
  input  logic clk,
  output logic finished,
  output int   errors,
  output int   checks
);

  localparam int BLOCKS = (ROWS + 3) / 4;
  localparam int PASSES = 8;

  logic        clear = 1'b1;
  logic        advance = 1'b0;
  logic [10:0] word;
  logic [6:0]  row;
  logic [4:0]  block;
  logic [3:0]  pad;
  logic        block_end;
  logic        last;

  marg_tri_addr #(
    .ROWS(ROWS)
  ) u_dut (
    .clk(clk),
    .clear(clear),
    .advance(advance),
    .word(word),
    .row(row),
    .block(block),
    .pad(pad),
    .block_end(block_end),
    .last(last)
  );

  // reference position, stepped in the same cycles as the counter
  int    model_word = 0;
  int    model_row = 0;
  int    model_block = 0;
  int    words = 0;
  int    passes = 0;
  string step_kind = "clear";

  function automatic logic [3:0] model_pad();
    logic [3:0] lanes;
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = 4 * model_block + lane > model_row;
    end
    return lanes;
  endfunction

  task automatic compare();
    logic model_block_end;
    logic model_last;
    model_block_end = model_row == ROWS - 1;
    model_last = model_block_end && model_block == BLOCKS - 1;
    checks++;
    if (word !== 11'(model_word) || row !== 7'(model_row) || block !== 5'(model_block) || pad !== model_pad()
        || block_end !== model_block_end || last !== model_last) begin
      if (errors < 5) begin
        $display("FAIL ROWS=%0d after %s: word %0d row %0d block %0d pad %b block_end %b last %b, expected %0d %0d %0d %b %b %b",
                 ROWS, step_kind, word, row, block, pad, block_end, last,
                 model_word, model_row, model_block, model_pad(), model_block_end, model_last);
      end
      errors++;
    end
  endtask

  task automatic step(input logic clear_next, input logic advance_next);
    clear = clear_next;
    advance = advance_next;
    @(posedge clk);
    if (clear_next) begin
      model_word = 0;
      model_row = 0;
      model_block = 0;
      step_kind = "a clear";
    end else if (!advance_next) begin
      step_kind = $sformatf("a hold at word %0d", model_word);
    end else if (model_row == ROWS - 1 && model_block == BLOCKS - 1) begin
      // the model must agree with the closed-form word count
      if (model_word != words - 1) begin
        $display("FAIL ROWS=%0d model: last word is %0d, the triangle has %0d", ROWS, model_word, words);
        errors++;
      end
      model_word = 0;
      model_row = 0;
      model_block = 0;
      passes++;
      step_kind = "an advance past the last word";
    end else if (model_row == ROWS - 1) begin
      model_word++;
      model_block++;
      model_row = 4 * model_block;
      step_kind = "an advance at a block end";
    end else begin
      model_word++;
      model_row++;
      step_kind = "an advance";
    end
    #1;
    compare();
  endtask

  initial begin
    int seed;
    int target;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed * 131 + ROWS));
    finished = 1'b0;
    errors = 0;
    checks = 0;
    for (int column_block = 0; column_block < BLOCKS; column_block++) begin
      words += ROWS - 4 * column_block;
    end

    // clear wins over advance
    step(1'b1, 1'b0);
    step(1'b1, 1'b1);
    repeat (3) step(1'b0, 1'b0);

    // three passes back to back, advancing in every cycle
    repeat (3 * words + 1) step(1'b0, 1'b1);

    // two passes advancing every other cycle, as with two lanes
    repeat (2 * words) begin
      step(1'b0, 1'b1);
      step(1'b0, 1'b0);
    end

    // two passes with random gaps
    target = passes + 2;
    while (passes < target) begin
      if ($urandom_range(2) == 0) begin
        repeat ($urandom_range(5, 1)) step(1'b0, 1'b0);
      end
      step(1'b0, 1'b1);
    end
    repeat (4) step(1'b0, 1'b0);

    // clears in mid-pass, then a whole pass from the clear and its wrap
    repeat ($urandom_range(words - 1, 1)) step(1'b0, 1'b1);
    step(1'b1, 1'b1);
    repeat ($urandom_range(words - 1, 1)) step(1'b0, 1'b1);
    repeat (3) step(1'b0, 1'b0);
    step(1'b1, 1'b0);
    repeat (4) step(1'b0, 1'b0);
    repeat (words + 1) step(1'b0, 1'b1);
    repeat (4) step(1'b0, 1'b0);

    if (passes != PASSES) begin
      $display("FAIL ROWS=%0d: the stimulus made %0d whole passes, expected %0d", ROWS, passes, PASSES);
      errors++;
    end
    $display("ROWS=%0d: %0d words a pass, %0d passes, %0d cycles checked, %0d errors", ROWS, words, passes, checks, errors);
    finished = 1'b1;
  end

endmodule

module tb_tri_addr;

  localparam int SIZES = 6;
  localparam int SIZE_ROWS [SIZES] = '{96, 4, 5, 14, 61, 124};

  logic             clk = 1'b0;
  logic [SIZES-1:0] finished;
  int               errors [SIZES];
  int               checks [SIZES];

  always #5 clk = ~clk;

  for (genvar index = 0; index < SIZES; index++) begin : g_size
    tri_addr_case #(
      .ROWS(SIZE_ROWS[index])
    ) u_case (
      .clk(clk),
      .finished(finished[index]),
      .errors(errors[index]),
      .checks(checks[index])
    );
  end

  initial begin
    int total_errors;
    int total_checks;
    #1;
    wait (&finished);
    total_errors = 0;
    total_checks = 0;
    for (int index = 0; index < SIZES; index++) begin
      total_errors += errors[index];
      total_checks += checks[index];
    end
    if (total_errors == 0) begin
      $display("PASS tb_tri_addr, %0d sizes, %0d cycles checked", SIZES, total_checks);
      $finish;
    end else begin
      $display("FAIL tb_tri_addr: %0d errors", total_errors);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #(2_000_000);
    $display("FAIL tb_tri_addr: time limit");
    $fatal(1);
  end

endmodule
