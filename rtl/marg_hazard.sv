// Read hazard tracker of the bank interface. It keeps the words read by
// the update port over the last DEPTH cycles, whose write-backs are still
// on their way to the banks, and stalls a read that names one of them. It
// also stalls an HB read whose bank is being written by its channel write
// register in the same cycle, because the macros have a single port. The
// update port and the unloader are looked up separately, so that neither
// lookup waits for the request mux.
module marg_hazard #(
  parameter int DEPTH = 9
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [4:0]  bank_write,

  input  logic        update_valid,
  input  logic        update_gr,
  input  logic [10:0] update_word,
  input  logic [4:0]  update_bank,
  output logic        update_stall,

  input  logic        unload_valid,
  input  logic        unload_gr,
  input  logic [10:0] unload_word,
  input  logic [4:0]  unload_bank,
  output logic        unload_stall
);

  logic [DEPTH-1:0] flight_valid;
  logic [DEPTH-1:0] flight_gr;
  logic [10:0]      flight_word [DEPTH];
  logic [DEPTH-1:0] update_hit;
  logic [DEPTH-1:0] unload_hit;

  // words in flight, newest first
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[DEPTH-2:0], update_valid & ~update_stall};
    end
  end

  always_ff @(posedge clk) begin
    flight_gr <= {flight_gr[DEPTH-2:0], update_gr};
    flight_word[0] <= update_word;
    for (int age = 1; age < DEPTH; age++) begin
      flight_word[age] <= flight_word[age-1];
    end
  end

  // lookups
  always_comb begin
    for (int age = 0; age < DEPTH; age++) begin
      update_hit[age] = flight_valid[age] & (flight_gr[age] == update_gr) & (flight_word[age] == update_word);
      unload_hit[age] = flight_valid[age] & (flight_gr[age] == unload_gr) & (flight_word[age] == unload_word);
    end
  end

  assign update_stall = update_valid & ((~update_gr & |(update_bank & bank_write)) | |update_hit);
  assign unload_stall = unload_valid & ((~unload_gr & |(unload_bank & bank_write)) | |unload_hit);

endmodule
