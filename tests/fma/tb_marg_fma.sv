// Self-checking testbench for marg_fma against vectors from the exact model
module tb_marg_fma;

  parameter int STAGES = 6;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic [31:0] result;

  marg_fma #(.STAGES(STAGES)) u_dut (
    .clk(clk),
    .a(a),
    .b(b),
    .c(c),
    .result(result)
  );

  always #5 clk = ~clk;

  logic [31:0] a_list [$];
  logic [31:0] b_list [$];
  logic [31:0] c_list [$];
  logic [31:0] expected_list [$];

  // Vector file
  task automatic load_cases(input string path);
    int     handle;
    int     fields;
    string  line;
    logic [31:0] fields_read [4];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        fields = $sscanf(line, "%h %h %h %h", fields_read[0], fields_read[1], fields_read[2], fields_read[3]);
        if (fields != 4) begin
          $display("FAIL unparsed line in %s: %s", path, line);
          $fatal(1);
        end
        a_list.push_back(fields_read[0]);
        b_list.push_back(fields_read[1]);
        c_list.push_back(fields_read[2]);
        expected_list.push_back(fields_read[3]);
      end
    end
    $fclose(handle);
  endtask

  initial begin
    string path;
    int    total;
    int    mismatches;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL no +cases= file given");
      $fatal(1);
    end
    load_cases(path);
    total = a_list.size();
    if (total == 0) begin
      $display("FAIL no vectors in %s", path);
      $fatal(1);
    end

    // Operands change on the falling edge, so the first rank samples them
    // cleanly, and the result of set n is read STAGES falling edges later.
    mismatches = 0;
    for (int cycle = 0; cycle < total + STAGES; cycle++) begin
      @(negedge clk);
      if (cycle >= STAGES) begin
        int index;
        index = cycle - STAGES;
        if (result !== expected_list[index]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("MISMATCH %s vector %0d: %08h * %08h + %08h gave %08h, expected %08h", path, index,
                     a_list[index], b_list[index], c_list[index], result, expected_list[index]);
          end
        end
      end
      if (cycle < total) begin
        a = a_list[cycle];
        b = b_list[cycle];
        c = c_list[cycle];
      end
    end

    if (mismatches != 0) begin
      $display("FAIL %s STAGES=%0d: %0d of %0d vectors wrong", path, STAGES, mismatches, total);
      $fatal(1);
    end
    $display("PASS %s STAGES=%0d: %0d vectors", path, STAGES, total);
    $finish;
  end

endmodule
