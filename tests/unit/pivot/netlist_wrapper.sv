// The synthesized pivot unit behind the RTL port list, for the gate-level run.
// The netlist carries each unpacked port array flat, element 0 in the upper bits.
module marg_pivot (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         factor_start,
  input  logic [3:0]   job_m,
  output logic         factor_done,
  output logic [14:0]  step_valid,
  output logic         pivot_error,
  output logic [3:0]   pivot_index,
  input  logic         stream_start,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [2:0]   ld_region,
  input  logic [10:0]  ld_index,
  input  logic [127:0] ld_data,
  output logic         ld_busy,
  output logic [1:0]   db_ce,
  output logic [1:0]   db_we,
  output logic [7:0]   db_addr [2],
  output logic [127:0] db_wdata [2],
  input  logic [127:0] db_rdata [2],
  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [127:0] vec_data,
  output logic         vec_last,
  output logic         scal_valid,
  input  logic         scal_ready,
  output logic [127:0] scal_data
);
  logic [15:0]  addr_flat;
  logic [255:0] wdata_flat;
  logic [255:0] rdata_flat;

  assign db_addr[0] = addr_flat[15:8];
  assign db_addr[1] = addr_flat[7:0];
  assign db_wdata[0] = wdata_flat[255:128];
  assign db_wdata[1] = wdata_flat[127:0];
  assign rdata_flat = {db_rdata[0], db_rdata[1]};

  marg_pivot_net u_net (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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
    .db_addr(addr_flat),
    .db_wdata(wdata_flat),
    .db_rdata(rdata_flat),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .vec_last(vec_last),
    .scal_valid(scal_valid),
    .scal_ready(scal_ready),
    .scal_data(scal_data)
  );
endmodule
