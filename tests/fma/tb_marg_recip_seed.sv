// Self-checking testbench for marg_recip_seed against vectors from the model
module tb_marg_recip_seed;

  logic [31:0] d;
  logic [31:0] x0;

  marg_recip_seed u_dut (
    .d(d),
    .x0(x0)
  );

  string       path;
  string       line;
  int          handle;
  int          total;
  int          mismatches;
  logic [31:0] pivot;
  logic [31:0] expected;

  initial begin

    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL no +cases= file given");
      $fatal(1);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end

    total = 0;
    mismatches = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        if ($sscanf(line, "%h %h", pivot, expected) != 2) begin
          $display("FAIL unparsed line in %s: %s", path, line);
          $fatal(1);
        end
        d = pivot;
        #1;
        total = total + 1;
        if (x0 !== expected) begin
          mismatches = mismatches + 1;
          if (mismatches <= 10) begin
            $display("MISMATCH %s: d %08h gave %08h, expected %08h", path, pivot, x0, expected);
          end
        end
      end
    end
    $fclose(handle);

    if (total == 0) begin
      $display("FAIL no vectors in %s", path);
      $fatal(1);
    end
    if (mismatches != 0) begin
      $display("FAIL %s: %0d of %0d seeds wrong", path, mismatches, total);
      $fatal(1);
    end
    $display("PASS %s: %0d seeds", path, total);
    $finish;
  end

endmodule
